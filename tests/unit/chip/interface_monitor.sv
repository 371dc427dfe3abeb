// Chip interface monitor
`timescale 1ps/1ps

`define CORE gaura_wpmr_tb.dut.u_core

module interface_monitor;

  localparam int CHECKS = 5;
  localparam int SRAM_PORTS = 0;
  localparam int TAP_WRITEBACK = 1;
  localparam int CONFIG_AT_SYMBOL = 2;
  localparam int RESET_STOP = 3;
  localparam int TRAIN_WRITE = 4;
  localparam int MAX_LINES = 20;

  // Clocks from the clk edge that sets CTRL.DP_RESET (or CAP_RESET) in the
  // core to the last clk edge that may still leave out_valid high. dp_rst is
  // registered one edge after the bit, and the formatter's stage registers
  // clear on the edge after that. out_valid takes the stage on every second
  // clk edge (clk_div2 falling). If the clearing edge is one of them, the
  // output flop still takes the old stage there, as it does in silicon, so
  // the cleared stage reaches out_valid two edges later: 1 + 1 + 2 = 4.
  localparam int STOP_CLOCKS = 4;

  // Clocks from the edge that hands a TRAIN_DATA word to the slicer to the
  // edge at which TRAIN writes it. Without a slicer read in the way the
  // request is registered at the next edge and written at the one after.
  localparam int TRAIN_WAIT_CLOCKS = 4;
  localparam int TRAIN_DIRECT_CLOCKS = 2;

  string check_name [CHECKS] = '{"sram_ports", "tap_writeback", "config_at_symbol", "reset_stop", "train_write"};
  int unsigned events [CHECKS];
  int unsigned errors [CHECKS];
  int unsigned clock;

  function automatic void flag(int check, string name, string message);
    errors[check]++;
    if (errors[check] <= MAX_LINES)
      $display("ERROR %s %s at %0.3f ns (clock %0d): %s", check_name[check], name, $realtime / 1000.0, clock,
               message);
    else if (errors[check] == MAX_LINES + 1)
      $display("ERROR %s: further errors are counted but not printed", check_name[check]);
  endfunction

  // Name a port access. A ternary of two string literals comes out padded
  // to the longer one in Verilator.
  function automatic string access(logic write);
    if (write === 1'b1)
      return "writes";
    return "reads";
  endfunction

  // Core
  wire        clk = `CORE.clk;
  wire        rst_n = `CORE.rst_clk_n;
  wire        dp_rst = `CORE.dp_rst;
  wire        sweep = `CORE.sweep;
  wire        running = `CORE.running;
  wire        ctrl_dp_reset = `CORE.ctrl_dp_reset;
  wire        ctrl_cap_reset = `CORE.ctrl_cap_reset;

  // Chip ports
  wire        out_clk = gaura_wpmr_tb.out_clk;
  wire        out_valid = gaura_wpmr_tb.out_valid;
  wire        out_sos = gaura_wpmr_tb.out_sos;

  // Two-port macros
  localparam int MACROS = 7;
  localparam int TAPE = 4;
  localparam int TAPO = 5;

  string macro_name [MACROS] = '{"u_core.u_tree.u_l3.u_ram", "u_core.u_tree.u_l4.u_ram", "u_core.u_tree.u_l5.u_ram",
                                 "u_core.u_eq.u_hist", "u_core.u_eq.u_tape", "u_core.u_eq.u_tapo",
                                 "u_core.u_fmt.u_outbuf"};

  logic       a_en [MACROS];
  logic       a_write [MACROS];
  logic [7:0] a_addr [MACROS];
  logic       b_en [MACROS];
  logic       b_write [MACROS];
  logic [7:0] b_addr [MACROS];

`define WATCH(index, path) \
  assign a_en[index] = path.a_en; \
  assign a_write[index] = path.a_write; \
  assign a_addr[index] = path.a_addr; \
  assign b_en[index] = path.b_en; \
  assign b_write[index] = path.b_write; \
  assign b_addr[index] = path.b_addr;

  `WATCH(0, gaura_wpmr_tb.dut.u_core.u_tree.u_l3.u_ram)
  `WATCH(1, gaura_wpmr_tb.dut.u_core.u_tree.u_l4.u_ram)
  `WATCH(2, gaura_wpmr_tb.dut.u_core.u_tree.u_l5.u_ram)
  `WATCH(3, gaura_wpmr_tb.dut.u_core.u_eq.u_hist)
  `WATCH(4, gaura_wpmr_tb.dut.u_core.u_eq.u_tape)
  `WATCH(5, gaura_wpmr_tb.dut.u_core.u_eq.u_tapo)
  `WATCH(6, gaura_wpmr_tb.dut.u_core.u_fmt.u_outbuf)

`undef WATCH

  int unsigned reads [MACROS];
  int unsigned writes [MACROS];
  int unsigned both_ports [MACROS];

  // TRAIN and its users
  wire        train_en = `CORE.u_eq.u_slicer.u_train.en;
  wire        train_write = `CORE.u_eq.u_slicer.u_train.write;
  wire [7:0]  train_addr = `CORE.u_eq.u_slicer.u_train.addr;
  wire [15:0] train_din = `CORE.u_eq.u_slicer.u_train.din;
  wire        slicer_read = `CORE.u_eq.u_slicer.train_read;
  wire [4:0]  slicer_symbol = `CORE.u_eq.u_slicer.train_symbol;
  wire [4:0]  slicer_subchannel = `CORE.u_eq.u_slicer.subchannel;
  wire        host_write = `CORE.u_regs.write_act;
  wire [6:0]  host_addr = `CORE.u_regs.req_addr;
  wire [15:0] host_data = `CORE.u_regs.req_data;
  wire [7:0]  host_train_addr = `CORE.u_regs.train_addr;

  // Configuration registers and the datapath's copies
  wire [3:0]  mu_train = `CORE.mu_train;
  wire [3:0]  mu_track = `CORE.mu_track;
  wire [3:0]  step_shift = `CORE.step_shift;
  wire [3:0]  soft_shift = `CORE.soft_shift;
  wire [63:0] constellation = `CORE.constellation;
  wire        slice_start = `CORE.u_eq.u_slicer.start;
  wire        slicer_running = `CORE.u_eq.u_slicer.running;
  wire [6:0]  slicer_count = `CORE.u_eq.u_slicer.count;
  wire        training = `CORE.u_eq.u_slicer.training;
  wire [3:0]  mu = `CORE.u_eq.u_slicer.mu;
  wire [3:0]  step_held = `CORE.u_eq.u_slicer.step_held;
  wire [3:0]  soft_held = `CORE.u_eq.u_slicer.soft_held;
  wire [63:0] const_held = `CORE.u_eq.u_slicer.const_held;
  wire [6:0]  slot_clock = `CORE.u_eq.slot_clock;
  wire        symbol_end = `CORE.u_eq.symbol_end;
  wire [3:0]  mu_held = `CORE.u_eq.mu_held;

  // Each check runs on the values before the clk edge. Values marked last_
  // were taken at the edge before.
  bit         started;
  logic       last_rst_n;
  logic       last_dp_rst;

  // Two-port macros
  logic       last_read [2][MACROS];
  logic [7:0] last_read_addr [2][MACROS];

  function automatic void check_sram_ports();
    for (int m = 0; m < MACROS; m++) begin
      if (a_en[m] === 1'b1) begin
        if (a_write[m] === 1'b1)
          writes[m]++;
        else
          reads[m]++;
      end
      if (b_en[m] === 1'b1) begin
        if (b_write[m] === 1'b1)
          writes[m]++;
        else
          reads[m]++;
      end
      if (a_en[m] === 1'b1 && b_en[m] === 1'b1) begin
        both_ports[m]++;
        events[SRAM_PORTS]++;
        if (a_addr[m] === b_addr[m] && (a_write[m] !== 1'b0 || b_write[m] !== 1'b0))
          flag(SRAM_PORTS, macro_name[m],
               $sformatf("port A %s and port B %s address %0d in one clock", access(a_write[m]),
                         access(b_write[m]), a_addr[m]));
      end
    end
  endfunction

  // Tap write-back: B at edge t+2 writes the address that A read at edge t
  function automatic void check_tap_writeback();
    for (int m = TAPE; m <= TAPO; m++) begin
      if (b_en[m] === 1'b1 && b_write[m] === 1'b1 && sweep === 1'b0) begin
        events[TAP_WRITEBACK]++;
        if (last_read[1][m] !== 1'b1)
          flag(TAP_WRITEBACK, macro_name[m], $sformatf("write of address %0d, but port A read nothing two clocks before",
                                                       b_addr[m]));
        else if (b_addr[m] !== last_read_addr[1][m])
          flag(TAP_WRITEBACK, macro_name[m], $sformatf("write of address %0d, but port A read %0d two clocks before",
                                                       b_addr[m], last_read_addr[1][m]));
      end
      last_read[1][m] = last_read[0][m];
      last_read_addr[1][m] = last_read_addr[0][m];
      last_read[0][m] = a_en[m] === 1'b1 && a_write[m] === 1'b0;
      last_read_addr[0][m] = a_addr[m];
    end
  endfunction

  // MU, SLICE and CONST
  // The slicer takes SLICE, CONST and the MU field of the symbol's phase at
  // its symbol start (start, count wrapping from 127 to 0). The equalizer
  // takes the slicer's mu into mu_held when slot_clock is 2, the clock in
  // which tap address 0 is read, so the update of symbol s uses mu(s-1).
  logic        last_start;
  logic        last_eq_take;
  logic [3:0]  last_mu;
  logic [3:0]  last_step_held;
  logic [3:0]  last_soft_held;
  logic [63:0] last_const_held;
  logic [3:0]  last_mu_held;
  logic [3:0]  last_mu_train;
  logic [3:0]  last_mu_track;
  logic [3:0]  last_step_shift;
  logic [3:0]  last_soft_shift;
  logic [63:0] last_constellation;
  int unsigned slicer_takes;
  int unsigned eq_takes;
  int unsigned slicer_symbols;
  int unsigned eq_symbols;
  int unsigned register_changes;
  int unsigned symbol_end_clock;
  int unsigned take_offset_min;
  int unsigned take_offset_max;
  logic [3:0]  symbol_soft;
  logic [3:0]  symbol_step;
  logic [63:0] symbol_const;
  logic [3:0]  burst_mu;
  bit          burst_open;

  function automatic void check_config();
    string slicer = "u_core.u_eq.u_slicer";
    string phase;
    bit cleared;
    cleared = last_dp_rst !== 1'b0 || last_rst_n !== 1'b1 || rst_n !== 1'b1;

    // Move the copies only at their own take
    if (started && last_start !== 1'b1) begin
      if (step_held !== last_step_held)
        flag(CONFIG_AT_SYMBOL, {slicer, ".step_held"}, "changed outside a symbol start");
      if (soft_held !== last_soft_held)
        flag(CONFIG_AT_SYMBOL, {slicer, ".soft_held"}, "changed outside a symbol start");
      if (const_held !== last_const_held)
        flag(CONFIG_AT_SYMBOL, {slicer, ".const_held"}, "changed outside a symbol start");
      if (mu !== last_mu && !cleared)
        flag(CONFIG_AT_SYMBOL, {slicer, ".mu"}, "changed outside a symbol start");
    end
    if (started && last_start === 1'b1 && !cleared) begin
      slicer_takes++;
      if (slicer_takes == 1 || clock - 1 - symbol_end_clock < take_offset_min)
        take_offset_min = clock - 1 - symbol_end_clock;
      if (clock - 1 - symbol_end_clock > take_offset_max)
        take_offset_max = clock - 1 - symbol_end_clock;
      if (step_held !== last_step_shift || soft_held !== last_soft_shift)
        flag(CONFIG_AT_SYMBOL, slicer, $sformatf("took SLICE step %0d soft %0d, the register held %0d and %0d",
                                                 step_held, soft_held, last_step_shift, last_soft_shift));
      if (const_held !== last_constellation)
        flag(CONFIG_AT_SYMBOL, slicer, $sformatf("took CONST 0x%016h, the registers held 0x%016h", const_held,
                                                 last_constellation));
      phase = "non-training";
      if (training === 1'b1)
        phase = "training";
      if (mu !== (training ? last_mu_train : last_mu_track))
        flag(CONFIG_AT_SYMBOL, slicer, $sformatf("took mu %0d for a %s symbol, MU held train %0d track %0d", mu, phase,
                                                 last_mu_train, last_mu_track));
    end
    if (started && last_eq_take !== 1'b1 && mu_held !== last_mu_held)
      flag(CONFIG_AT_SYMBOL, "u_core.u_eq.mu_held", "changed outside the clock before tap address 0");
    if (started && last_eq_take === 1'b1) begin
      eq_takes++;
      if (mu_held !== last_mu)
        flag(CONFIG_AT_SYMBOL, "u_core.u_eq.mu_held", $sformatf("took %0d, the slicer's mu was %0d", mu_held,
                                                                last_mu));
    end

    // Take at the symbol boundary, after the last step of subchannel 31
    if (slice_start === 1'b1 && slicer_running === 1'b1 && slicer_count !== 7'd127)
      flag(CONFIG_AT_SYMBOL, slicer, $sformatf("symbol start at count %0d of the symbol before", slicer_count));

    // Hold the values that the slicer uses through each symbol
    if (slicer_running === 1'b1 && slicer_count[1:0] == 2'd1) begin
      if (slicer_count[6:2] == 5'd0)
        symbol_soft = soft_held;
      else if (soft_held !== symbol_soft)
        flag(CONFIG_AT_SYMBOL, slicer, $sformatf("soft value of subchannel %0d shifted by %0d, subchannel 0 by %0d",
                                                 slicer_count[6:2], soft_held, symbol_soft));
    end
    if (slicer_running === 1'b1 && slicer_count[1:0] == 2'd3) begin
      if (slicer_count[6:2] == 5'd0) begin
        symbol_step = step_held;
        symbol_const = const_held;
      end else if (step_held !== symbol_step || const_held !== symbol_const) begin
        flag(CONFIG_AT_SYMBOL, slicer, $sformatf("level of subchannel %0d formed with other SLICE or CONST values than subchannel 0",
                                                 slicer_count[6:2]));
      end
      if (slicer_count[6:2] == 5'd31)
        slicer_symbols++;
    end

    // Hold mu through each symbol's tap updates. The sum written at edge t
    // was registered at t-1 with the mu_held of the clock before.
    if (b_en[TAPE] === 1'b1 && b_write[TAPE] === 1'b1 && sweep === 1'b0) begin
      if (b_addr[TAPE] == 8'd0) begin
        burst_mu = last_mu_held;
        burst_open = 1;
      end else if (burst_open && last_mu_held !== burst_mu) begin
        flag(CONFIG_AT_SYMBOL, "u_core.u_eq.mu_held", $sformatf("tap %0d updated with mu %0d, tap 0 of the symbol with %0d",
                                                                b_addr[TAPE], last_mu_held, burst_mu));
      end
      if (b_addr[TAPE] == 8'd127 && burst_open) begin
        eq_symbols++;
        burst_open = 0;
      end
    end
    if (dp_rst === 1'b1)
      burst_open = 0;

    // Note host writes to the registers while a symbol runs
    if (slicer_running === 1'b1 && rst_n === 1'b1
        && {mu_train, mu_track, step_shift, soft_shift, constellation}
           !== {last_mu_train, last_mu_track, last_step_shift, last_soft_shift, last_constellation})
      register_changes++;

    if (symbol_end === 1'b1)
      symbol_end_clock = clock;
    last_start = slice_start;
    last_eq_take = slot_clock == 7'd2;
    last_mu = mu;
    last_step_held = step_held;
    last_soft_held = soft_held;
    last_const_held = const_held;
    last_mu_held = mu_held;
    last_mu_train = mu_train;
    last_mu_track = mu_track;
    last_step_shift = step_shift;
    last_soft_shift = soft_shift;
    last_constellation = constellation;
  endfunction

  // Datapath restart by CTRL while a symbol is in flight
  logic        last_restart;
  logic        last_running;
  bit          stopping;
  bit          awaiting_first;
  int unsigned restart_clock;
  int unsigned last_high;
  bit          seen_high;
  int unsigned longest_stop;
  int unsigned restarts_by [3];
  int unsigned port_values;
  int unsigned values_sent;
  int unsigned symbol_values;
  int unsigned cut_symbol_values;
  bit          late_reported;
  string       restart_label;

  function automatic void check_reset_stop();
    bit restart;
    restart = ctrl_dp_reset === 1'b1 || ctrl_cap_reset === 1'b1;

    // The CTRL bit was set at the edge before
    if (restart && last_restart === 1'b0 && rst_n === 1'b1 && last_rst_n === 1'b1 && last_running === 1'b1
        && port_values > 0) begin
      events[RESET_STOP]++;
      if (ctrl_dp_reset && ctrl_cap_reset) begin
        restart_label = "DP_RESET and CAP_RESET";
        restarts_by[2]++;
      end else if (ctrl_dp_reset) begin
        restart_label = "DP_RESET";
        restarts_by[0]++;
      end else begin
        restart_label = "CAP_RESET";
        restarts_by[1]++;
      end
      stopping = 1;
      awaiting_first = 1;
      late_reported = 0;
      restart_clock = clock - 1;
      seen_high = 0;
      cut_symbol_values = symbol_values;
    end

    // out_valid as left by the edge before
    if (stopping) begin
      if (out_valid === 1'b1) begin
        last_high = clock - 1;
        seen_high = 1;
        if (clock - 1 >= restart_clock + STOP_CLOCKS && !late_reported) begin
          flag(RESET_STOP, "out_valid", $sformatf("left high by the clock edge %0d clocks after %s was set, bound %0d",
                                                  clock - 1 - restart_clock, restart_label, STOP_CLOCKS));
          late_reported = 1;
        end
      end
      if (clock - 1 == restart_clock + 1 && dp_rst !== 1'b1)
        flag(RESET_STOP, "u_core.dp_rst", $sformatf("not set one clock after %s", restart_label));
      if (dp_rst === 1'b0 && last_dp_rst === 1'b1) begin
        stopping = 0;
        if (seen_high && last_high + 1 - restart_clock > longest_stop)
          longest_stop = last_high + 1 - restart_clock;
      end
    end
    if (rst_n !== 1'b1 || dp_rst === 1'b1)
      port_values = 0;

    last_restart = restart;
    last_running = running;
  endfunction

  // Values that the host takes, on the rising edge of out_clk
  always @(posedge out_clk) begin
    if (out_valid === 1'b1) begin
      port_values++;
      values_sent++;
      symbol_values = (out_sos === 1'b1) ? 1 : symbol_values + 1;
      if (awaiting_first && clock - 1 >= restart_clock + STOP_CLOCKS) begin
        if (out_sos !== 1'b1)
          flag(RESET_STOP, "out_data",
               $sformatf("value after %s, %0d clocks after the bit, is not subchannel 0 of a new symbol (%0d of the cut symbol were sent)",
                         restart_label, clock - 1 - restart_clock, cut_symbol_values));
        awaiting_first = 0;
      end
    end
  end

  // TRAIN_DATA words
  bit          word_waits;
  int unsigned word_clock;
  logic [7:0]  word_addr;
  logic [15:0] word_data;
  bit          wait_reported;
  logic        last_slicer_read;
  logic [7:0]  last_slicer_addr;
  int unsigned slicer_reads;
  int unsigned longest_wait;
  int unsigned written_in_training;
  int unsigned held_by_read;
  int unsigned lost_in_reset;

  function automatic void check_train();
    string macro = "u_core.u_eq.u_slicer.u_train";
    bit macro_write;
    bit macro_read;
    macro_write = train_en === 1'b1 && train_write === 1'b1;
    macro_read = train_en === 1'b1 && train_write === 1'b0;

    // rst_n may lose a waiting word
    if (rst_n !== 1'b1) begin
      if (word_waits)
        lost_in_reset++;
      word_waits = 0;
    end

    if (macro_write) begin
      if (!word_waits) begin
        flag(TRAIN_WRITE, macro, $sformatf("write of address %0d with no TRAIN_DATA word waiting", train_addr));
      end else begin
        events[TRAIN_WRITE]++;
        if (clock - word_clock > longest_wait)
          longest_wait = clock - word_clock;
        if (clock - word_clock > TRAIN_DIRECT_CLOCKS)
          held_by_read++;
        if (clock - word_clock > TRAIN_WAIT_CLOCKS && !wait_reported)
          flag(TRAIN_WRITE, macro, $sformatf("word for address %0d written %0d clocks after TRAIN_DATA, bound %0d",
                                             word_addr, clock - word_clock, TRAIN_WAIT_CLOCKS));
        if (train_addr !== word_addr || train_din !== word_data)
          flag(TRAIN_WRITE, macro, $sformatf("wrote 0x%04h at %0d, the host wrote 0x%04h for address %0d", train_din,
                                             train_addr, word_data, word_addr));
        if (training === 1'b1 && slicer_running === 1'b1)
          written_in_training++;
        word_waits = 0;
      end
      if (last_slicer_read === 1'b1)
        flag(TRAIN_WRITE, macro, "host word written in a clock in which the slicer reads TRAIN");
    end

    // The slicer's read reaches the macro at the next edge, at its own address
    if (last_slicer_read === 1'b1) begin
      slicer_reads++;
      if (!macro_read || train_addr !== last_slicer_addr)
        flag(TRAIN_WRITE, macro, $sformatf("slicer read of address %0d displaced", last_slicer_addr));
    end

    if (word_waits && clock - word_clock > TRAIN_WAIT_CLOCKS && !wait_reported) begin
      flag(TRAIN_WRITE, macro, $sformatf("word for address %0d still waits %0d clocks after TRAIN_DATA", word_addr,
                                         clock - word_clock));
      wait_reported = 1;
    end

    if (host_write === 1'b1 && host_addr === 7'h0d && rst_n === 1'b1) begin
      if (word_waits)
        flag(TRAIN_WRITE, "u_core.u_regs", $sformatf("TRAIN_DATA write while the word for address %0d still waits",
                                                     word_addr));
      word_waits = 1;
      wait_reported = 0;
      word_clock = clock;
      word_addr = host_train_addr;
      word_data = host_data;
    end

    last_slicer_read = slicer_read;
    last_slicer_addr = {slicer_symbol, slicer_subchannel[4:2]};
  endfunction

  always @(posedge clk) begin
    clock++;
    check_sram_ports();
    check_tap_writeback();
    check_config();
    check_reset_stop();
    check_train();
    last_rst_n = rst_n;
    last_dp_rst = dp_rst;
    started = 1;
  end

  // Report
  final begin
    int unsigned total;
    total = 0;
    for (int m = 0; m < MACROS; m++) begin
      $display("macro %s: %0d reads, %0d writes, %0d clocks with both ports enabled", macro_name[m], reads[m],
               writes[m], both_ports[m]);
      if (values_sent > 0 && (reads[m] == 0 || writes[m] == 0))
        flag(SRAM_PORTS, macro_name[m], "soft values were sent, but the macro was not both read and written");
    end
    $display("port: %0d soft values sent", values_sent);
    $display("macro u_core.u_eq.u_slicer.u_train: %0d slicer reads, %0d host writes", slicer_reads,
             events[TRAIN_WRITE]);
    $display("detail tap_writeback: %0d tap bank writes outside the sweep", events[TAP_WRITEBACK]);
    $display("detail config_at_symbol: %0d slicer takes, %0d equalizer takes, %0d slicer symbols and %0d tap update symbols held, %0d register changes while a symbol ran",
             slicer_takes, eq_takes, slicer_symbols, eq_symbols, register_changes);
    if (slicer_takes > 0)
      $display("detail config_at_symbol: the slicer takes the registers %0d to %0d clocks after the equalizer takes hist_last",
               take_offset_min, take_offset_max);
    $display("detail reset_stop: %0d by DP_RESET, %0d by CAP_RESET, %0d by both, out_valid low at most %0d clocks after the bit (bound %0d)",
             restarts_by[0], restarts_by[1], restarts_by[2], longest_stop, STOP_CLOCKS);
    $display("detail train_write: %0d words, %0d while the slicer trained, %0d held back by a slicer read, longest wait %0d clocks (bound %0d), %0d lost in rst_n",
             events[TRAIN_WRITE], written_in_training, held_by_read, longest_wait, TRAIN_WAIT_CLOCKS,
             lost_in_reset);
    events[CONFIG_AT_SYMBOL] = slicer_symbols + eq_symbols;
    for (int c = 0; c < CHECKS; c++) begin
      if (events[c] == 0)
        $display("check %s: 0 events, %0d errors, no events in this run", check_name[c], errors[c]);
      else
        $display("check %s: %0d events, %0d errors", check_name[c], events[c], errors[c]);
      total += errors[c];
    end
    $display("interface_monitor: %s", total == 0 ? "PASS" : "FAIL");
  end

endmodule

`undef CORE
