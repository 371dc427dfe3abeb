// Gaura-WPMR top-level testbench
`timescale 1ps/1ps

module gaura_wpmr_tb;

  // Register map
  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_IRQ_EN      = 7'h03;
  localparam logic [6:0] ADDR_MU          = 7'h04;
  localparam logic [6:0] ADDR_SLICE       = 7'h05;
  localparam logic [6:0] ADDR_TRAIN_START = 7'h06;
  localparam logic [6:0] ADDR_TRAIN_LEN   = 7'h07;
  localparam logic [6:0] ADDR_CONST0      = 7'h08;
  localparam logic [6:0] ADDR_CONST3      = 7'h0B;
  localparam logic [6:0] ADDR_TRAIN_ADDR  = 7'h0C;
  localparam logic [6:0] ADDR_TRAIN_DATA  = 7'h0D;
  localparam int REGISTERS = 14;

  localparam logic [15:0] CHIP_ID   = 16'h5750;
  localparam logic [15:0] DP_RESET  = 16'h0001;
  localparam logic [15:0] CAP_RESET = 16'h0002;
  localparam logic [15:0] OVERFLOW  = 16'h0001;
  localparam logic [15:0] UNDERFLOW = 16'h0002;
  localparam logic [15:0] ADC_OVR   = 16'h0004;
  localparam logic [15:0] RUNNING   = 16'h0100;
  localparam logic [15:0] TRAINING  = 16'h0200;
  localparam logic [15:0] PHASE_CHOSEN = 16'h1000;

  // Design sizes
  localparam int TAPS = 8;
  localparam int SUBCHANNELS = 32;
  localparam int FRAME_CLOCKS = 128;
  localparam int VALUE_CLOCKS = 4;
  localparam int SWEEP_CLOCKS = 256;
  localparam int REGISTER_EFFECT_CLOCKS = 10;

  // Bench sizes and timing, in ps
  localparam int MAX_SAMPLES = 1 << 16;
  localparam int MAX_VALUES = 1 << 16;
  localparam int MAX_EDGES = 1 << 17;
  localparam int MAX_WORDS = 512;
  localparam longint SPI_HALF_PS = 50_000;
  localparam longint MOSI_DELAY_PS = 5_000;
  localparam longint CS_HIGH_PS = 50_000;
  // Shortest CTRL reset, two writes in a row: 24 spi_sclk periods and the spi_cs_n high time
  localparam longint CTRL_RESET_MIN_PS = 48 * SPI_HALF_PS + CS_HIGH_PS;
  localparam longint ADC_DATA_DELAY_PS = 6_000;
  localparam longint RESET_LOW_PS = 200_000;
  localparam longint HOLD_WINDOW_PS = 2_000;
  localparam longint RESET_ASSERT_PS = 2_000;
  localparam int TEST_MODE_CLOCKS = 64;
  localparam int NO_LINE = -1;
  localparam int MAX_FAILURE_LINES = 60;
  localparam int MAX_RESTARTS = 16;

  typedef enum int {ADC_RUN, ADC_STOP, ADC_DOUBLE} adc_mode_t;
  typedef enum int {REF_NONE, REF_SOFT, REF_RESTART} reference_t;
  typedef enum int {RX_IDLE, RX_RUNNING} receiver_state_t;
  typedef enum int {RESET_DP, RESET_CAP, RESET_BOTH, RESET_PIN, RESET_ALL, RESET_NONE} reset_kind_t;

  // Chip ports
  logic        clk;
  logic        rst_n;
  logic        adc_clk;
  logic [11:0] adc_data;
  logic        adc_ovr;
  wire         out_clk;
  wire  [7:0]  out_data;
  wire         out_valid;
  wire         out_sos;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         irq;
  logic        test_mode;
  logic        scan_en;
  logic [2:0]  scan_in;
  wire  [2:0]  scan_out;

  gaura_wpmr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_clk   (adc_clk),
    .adc_data  (adc_data),
    .adc_ovr   (adc_ovr),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_sos   (out_sos),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run settings
  string  test_name;
  string  case_name;
  string  case_dir;
  longint period_ps;
  longint adc_period_ps;
  longint adc_phase_ps;
  longint watchdog_ps;
  int     seed;
  int unsigned random_state;
  int     failures;
  longint clock_count;
  bit     show_values;

  // Case data
  logic [31:0] meta [0:7];
  logic [11:0] samples [0:MAX_SAMPLES-1];
  logic [3:0]  overrange [0:MAX_SAMPLES-1];
  logic [23:0] reg_words [0:MAX_WORDS-1];
  logic [23:0] train_words [0:MAX_WORDS-1];
  logic [7:0]  soft_values [0:MAX_VALUES-1];
  logic [7:0]  restart_values [0:MAX_VALUES-1];
  int  sample_count;
  int  symbol_count;
  int  reg_count;
  int  train_count;
  int  restart_first;
  int  restart_count;
  int  restart_symbols;
  bit  has_overrange;

  // Register values that the bench has written
  logic [15:0] shadow [0:REGISTERS-1];
  logic [1:0]  read_phase;
  bit          read_phase_known;

  // ADC source
  adc_mode_t adc_mode;
  int     adc_edges;
  longint edge_time [0:MAX_EDGES-1];
  int     edge_line [0:MAX_EDGES-1];
  int     driven_line;
  int     captured_line;
  int     next_line;
  bit     source_on;
  int     stop_after_line;
  int     forced_overrange;

  // SPI master
  logic [15:0] pattern_list [0:3] = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
  int cut_list [0:4] = '{1, 8, 9, 16, 23};
  longint spi_write_time;
  bit     spi_back_to_back;
  longint cs_high_since;
  longint sclk_rise_time;
  bit     launch_reported;

  // Output monitors
  bit     out_armed;
  bit     out_clk_tracked;
  longint last_out_clk_rise;
  longint last_output_change;
  bit     irq_watch;
  bit     irq_expected;
  bit     miso_reported;

  // Receiver: plan for the next start, set by the test
  reference_t plan_reference;
  bit         plan_aligned;
  int         plan_edge_floor;
  longint     plan_tolerance_ps;
  reset_kind_t plan_kind;
  bit         stop_expected;
  longint     stop_deadline;
  bit         quiet;
  longint     quiet_until;
  bit         disturbed;
  bit         resync;

  // Receiver: the start in progress
  receiver_state_t rx_state;
  int         starts;
  reference_t start_reference;
  bit         start_aligned;
  int         start_edge_floor;
  longint     start_tolerance_ps;
  reset_kind_t start_kind;
  bit         start_resolved;
  int         start_i0;
  int         start_e31;
  int         start_symbol;
  int         start_sub;
  longint     start_last_value;
  longint     start_last_sos;
  longint     start_latency_first;
  int         start_latency_count;
  int         start_symbols_compared;
  int         start_mismatches;
  int         reference_symbols;
  logic [7:0] symbol_values [0:SUBCHANNELS-1];

  // Receiver: whole run
  bit     first_latency_known;
  longint first_latency_ps;
  longint epoch_latency_ps;
  longint spacing_sum_ps;
  int     spacing_count;
  longint run_latency_min;
  longint run_latency_max;
  int     restarts_checked;
  int     restarts_logged;
  reset_kind_t restart_kind [0:MAX_RESTARTS-1];
  longint restart_latency_ps [0:MAX_RESTARTS-1];
  longint restart_before_ps [0:MAX_RESTARTS-1];

  // Reporting

  function automatic void note(string text);
    $display("[%10.3f us, clock %0d] %s", $time / 1.0e6, clock_count, text);
  endfunction

  function automatic void fail(string reason);
    failures++;
    if (failures <= MAX_FAILURE_LINES)
      $display("BENCH FAIL [%10.3f us, clock %0d] %s", $time / 1.0e6, clock_count, reason);
    else if (failures == MAX_FAILURE_LINES + 1)
      $display("BENCH FAIL further failures are counted but not printed");
  endfunction

  function automatic real clocks_of(longint ps);
    return real'(ps) / real'(period_ps);
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    int unsigned bound;
    bound = limit;
    return int'(random_next() % bound);
  endfunction

  // Register reference

  function automatic logic [15:0] reset_value(logic [6:0] address);
    case (address)
      ADDR_ID:          return CHIP_ID;
      ADDR_CTRL:        return DP_RESET;
      ADDR_MU:          return 16'h0088;
      ADDR_SLICE:       return 16'h0068;
      ADDR_TRAIN_START: return 16'h0010;
      ADDR_TRAIN_LEN:   return 16'h0040;
      default:          return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] writable(logic [6:0] address);
    case (address)
      ADDR_CTRL:        return 16'h0003;
      ADDR_IRQ_EN:      return 16'h0007;
      ADDR_MU:          return 16'h00FF;
      ADDR_SLICE:       return 16'h00FF;
      ADDR_TRAIN_START: return 16'h00FF;
      ADDR_TRAIN_LEN:   return 16'h00FF;
      ADDR_TRAIN_ADDR:  return 16'h00FF;
      default:          return (address >= ADDR_CONST0 && address <= ADDR_CONST3) ? 16'hFFFF : 16'h0000;
    endcase
  endfunction

  // A value of its own for each register, so that aliases show
  function automatic logic [15:0] distinct(logic [6:0] address);
    return {~address[3:0], address[3:0], address[3:0], ~address[3:0]};
  endfunction

  function automatic void reset_shadow();
    for (int address = 0; address < REGISTERS; address++)
      shadow[address] = reset_value(7'(address));
  endfunction

  // Case files

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit require_file(string path);
    if (file_exists(path))
      return 1;
    fail($sformatf("case %s: %s is missing", case_name, path));
    return 0;
  endfunction

  function automatic bit load_case();
    string path;
    case_dir = {"tests/cases/", case_name};
    path = {case_dir, "/meta.hex"};
    if (!require_file(path))
      return 0;
    for (int i = 0; i < 8; i++)
      meta[i] = 32'h0;
    $readmemh(path, meta);
    sample_count = int'(meta[0]);
    symbol_count = int'(meta[1]);
    reg_count = int'(meta[2]);
    train_count = int'(meta[3]);
    restart_first = int'(meta[4]);
    restart_count = int'(meta[5]);
    restart_symbols = int'(meta[6]);
    if (sample_count <= 0 || sample_count > MAX_SAMPLES || symbol_count * SUBCHANNELS > MAX_VALUES
        || reg_count > MAX_WORDS || train_count > MAX_WORDS || restart_symbols * SUBCHANNELS > MAX_VALUES) begin
      fail($sformatf("case %s: meta.hex counts out of range", case_name));
      return 0;
    end

    // Read the vectors
    path = {case_dir, "/samples.hex"};
    if (!require_file(path))
      return 0;
    $readmemh(path, samples, 0, sample_count - 1);
    has_overrange = file_exists({case_dir, "/ovr.hex"});
    for (int i = 0; i < sample_count; i++)
      overrange[i] = 4'h0;
    if (has_overrange)
      $readmemh({case_dir, "/ovr.hex"}, overrange, 0, sample_count - 1);
    if (symbol_count > 0) begin
      path = {case_dir, "/soft.hex"};
      if (!require_file(path))
        return 0;
      $readmemh(path, soft_values, 0, symbol_count * SUBCHANNELS - 1);
    end
    if (reg_count > 0) begin
      path = {case_dir, "/regs.hex"};
      if (!require_file(path))
        return 0;
      $readmemh(path, reg_words, 0, reg_count - 1);
    end
    if (train_count > 0) begin
      path = {case_dir, "/train.hex"};
      if (!require_file(path))
        return 0;
      $readmemh(path, train_words, 0, train_count - 1);
    end
    note($sformatf("case %s: %0d samples, %0d symbols, %0d register writes, %0d TRAIN words, restart offsets %0d to %0d",
                   case_name, sample_count, symbol_count, reg_count, train_count, restart_first,
                   restart_first + restart_count - 1));
    return 1;
  endfunction

  function automatic bit load_restart(int i0);
    string path;
    path = $sformatf("%s/restart/%0d.hex", case_dir, i0);
    if (restart_count == 0 || i0 < restart_first || i0 >= restart_first + restart_count || !file_exists(path)) begin
      fail($sformatf("restart with sample 0 at line %0d: %s is not among the case's restart files (%0d to %0d)",
                     i0, path, restart_first, restart_first + restart_count - 1));
      return 0;
    end
    $readmemh(path, restart_values, 0, restart_symbols * SUBCHANNELS - 1);
    return 1;
  endfunction

  // Clocks

  task automatic run_core_clock();
    forever begin
      #(period_ps / 2);
      clk = 1'b1;
      clock_count++;
      #(period_ps - period_ps / 2);
      clk = 1'b0;
    end
  endtask

  // Drive the sample captured at the next edge, ADC_DATA_DELAY_PS after this one
  function automatic void adc_advance();
    if (source_on) begin
      driven_line = next_line;
      next_line++;
    end else begin
      driven_line = NO_LINE;
    end
    if (driven_line >= 0 && driven_line < sample_count) begin
      adc_data = samples[driven_line];
      adc_ovr = overrange[driven_line][0];
    end else begin
      adc_data = 12'h000;
      adc_ovr = 1'b0;
    end
    if (forced_overrange > 0) begin
      adc_ovr = 1'b1;
      forced_overrange--;
    end
  endfunction

  // Record the FIFO write of the previous capture and the new capture
  function automatic void adc_rise();
    if (adc_edges < MAX_EDGES) begin
      edge_time[adc_edges] = $time;
      edge_line[adc_edges] = captured_line;
    end
    adc_edges++;
    captured_line = driven_line;
    if (stop_after_line != NO_LINE && captured_line == stop_after_line) begin
      adc_mode = ADC_STOP;
      stop_after_line = NO_LINE;
    end
  endfunction

  // adc_clk edges stay on a grid of adc_period_ps from one oscillator with clk
  task automatic run_adc_clock();
    int pulses;
    longint half;
    #(period_ps / 2 + adc_phase_ps);
    forever begin
      if (adc_mode == ADC_STOP) begin
        #(adc_period_ps);
      end else begin
        pulses = (adc_mode == ADC_DOUBLE) ? 2 : 1;
        half = adc_period_ps / (2 * pulses);
        repeat (pulses) begin
          adc_clk = 1'b1;
          adc_rise();
          #(ADC_DATA_DELAY_PS);
          adc_advance();
          #(half - ADC_DATA_DELAY_PS);
          adc_clk = 1'b0;
          #(half);
        end
      end
    end
  endtask

  function automatic longint adc_grid_origin();
    return period_ps / 2 + adc_phase_ps;
  endfunction

  // Wait so that an action taking lead_ps lands phase_ps after an adc_clk rising edge
  task automatic land_after_adc_edge(longint phase_ps, longint lead_ps);
    longint target;
    longint offset;
    target = $time + lead_ps;
    offset = (adc_grid_origin() + phase_ps - target) % adc_period_ps;
    if (offset < 0)
      offset += adc_period_ps;
    #(offset);
  endtask

  task automatic wait_clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // SPI master, mode 0

  task automatic spi_transfer(input int bits, input logic [63:0] tx, input int cut_after, output logic [63:0] rx);
    rx = 64'h0;
    spi_cs_n = 1'b0;
    sclk_rise_time = $time;
    spi_mosi = tx[bits - 1];
    #(SPI_HALF_PS);
    for (int i = 0; i < bits; i++) begin
      if (cut_after > 0 && i == cut_after)
        break;
      rx = {rx[62:0], spi_miso};
      spi_sclk = 1'b1;
      sclk_rise_time = $time;
      if (i == 23)
        spi_write_time = $time;
      #(SPI_HALF_PS);
      spi_sclk = 1'b0;

      // Raise spi_cs_n at the last falling edge, the earliest that mode 0 allows
      if (spi_back_to_back && i == bits - 1)
        break;
      #(MOSI_DELAY_PS);
      spi_mosi = (i + 1 < bits) ? tx[bits - 2 - i] : 1'b0;
      #(SPI_HALF_PS - MOSI_DELAY_PS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    cs_high_since = $time;
    miso_reported = 0;
    #(CS_HIGH_PS);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [63:0] rx;
    bit stopping;
    bit releasing;
    stopping = address == ADDR_CTRL && value[1:0] != 2'b00 && shadow[ADDR_CTRL][1:0] == 2'b00;
    releasing = address == ADDR_CTRL && value[1:0] == 2'b00 && shadow[ADDR_CTRL][1:0] != 2'b00;

    // Tell the receiver that the stream stops within the register delay of the 24th bit
    if (stopping) begin
      quiet = 1;
      stop_expected = (rx_state == RX_RUNNING);
      stop_deadline = $time + SPI_HALF_PS + 46 * SPI_HALF_PS + (REGISTER_EFFECT_CLOCKS + 8) * period_ps;
    end
    spi_transfer(24, {40'h0, 1'b0, address, value}, 0, rx);
    if (releasing) begin
      quiet = 0;
      quiet_until = spi_write_time + SWEEP_CLOCKS * period_ps;
    end
    if (address < REGISTERS && address != ADDR_STATUS && address != ADDR_TRAIN_DATA)
      shadow[address] = value & writable(address);
    if (address == ADDR_TRAIN_DATA)
      shadow[ADDR_TRAIN_ADDR] = (shadow[ADDR_TRAIN_ADDR] + 16'h1) & 16'h00FF;
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    logic [63:0] rx;
    spi_transfer(32, {32'h0, 1'b1, address, 8'h00, 16'h0000}, 0, rx);
    if (rx[23:16] !== 8'h00)
      fail($sformatf("SPI read of 0x%02h: spi_miso is not 0 in the dummy byte (0x%02h)", address, rx[23:16]));
    value = rx[15:0];
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input logic [15:0] mask,
                                 input string what);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)", what, address, value,
                     expected, mask));
  endtask

  // Output monitors

  always @(posedge out_clk) begin
    if (out_armed) begin
      if (out_clk_tracked && $time - last_out_clk_rise != 2 * period_ps)
        fail($sformatf("out_clk period is %0d ps, expected %0d ps", $time - last_out_clk_rise, 2 * period_ps));
      if ($time - last_output_change < HOLD_WINDOW_PS)
        fail($sformatf("out_data, out_valid or out_sos changed %0d ps before an out_clk rising edge",
                       $time - last_output_change));
      receive_edge();
      out_clk_tracked = 1;
    end
    last_out_clk_rise = $time;
  end

  always @(negedge out_clk) begin
    if (out_armed && out_clk_tracked && $time - last_out_clk_rise != period_ps)
      fail($sformatf("out_clk high for %0d ps, expected %0d ps", $time - last_out_clk_rise, period_ps));
  end

  always @(out_data or out_valid or out_sos) begin
    if (out_armed && out_clk_tracked && $time - last_out_clk_rise < HOLD_WINDOW_PS)
      fail($sformatf("out_data, out_valid or out_sos changed %0d ps after an out_clk rising edge",
                     $time - last_out_clk_rise));
    last_output_change = $time;
  end

  // spi_miso is launched by the rising edge of spi_sclk and never moves near the falling edge
  always @(spi_miso) begin
    if (out_armed && !spi_cs_n && $time - sclk_rise_time > SPI_HALF_PS - 5_000 && !launch_reported) begin
      fail($sformatf("spi_miso changed %0d ps after a rising edge of spi_sclk", $time - sclk_rise_time));
      launch_reported = 1;
    end
  end

  always @(negedge clk) begin
    if (out_armed && irq_watch && irq !== irq_expected) begin
      fail($sformatf("irq is %b, expected %b", irq, irq_expected));
      irq_watch = 0;
    end
    if (out_armed && spi_cs_n && $time - cs_high_since > 10_000 && spi_miso !== 1'b0 && !miso_reported) begin
      fail("spi_miso is not 0 while spi_cs_n is high");
      miso_reported = 1;
    end
  end

  // Soft-value receiver

  function automatic void begin_start(longint now);
    starts++;
    start_reference = plan_reference;
    start_aligned = plan_aligned;
    start_edge_floor = plan_edge_floor;
    start_tolerance_ps = plan_tolerance_ps;
    start_kind = plan_kind;
    plan_kind = RESET_NONE;
    plan_reference = REF_NONE;
    plan_aligned = 0;
    start_resolved = 0;
    start_i0 = -1;
    start_e31 = -1;
    start_symbol = 0;
    start_sub = 0;
    start_latency_count = 0;
    start_symbols_compared = 0;
    start_mismatches = 0;
    disturbed = 0;
    rx_state = RX_RUNNING;
    note($sformatf("receiver: start %0d, first value with out_sos", starts));
  endfunction

  // Find the FIFO write of sample 31 of symbol 0, which places sample 0 of the start
  function automatic void resolve_start(longint now);
    longint target;
    longint best_distance;
    longint distance;
    int best;
    best = -1;
    if (start_reference == REF_NONE && !start_aligned)
      return;
    if (start_aligned) begin
      for (int e = start_edge_floor; e < adc_edges && e < MAX_EDGES; e++)
        if (edge_line[e] == 31) begin
          best = e;
          break;
        end
      if (best < 0) begin
        fail("aligned start: no FIFO write of sample line 31 was recorded");
        return;
      end
    end else begin
      if (!first_latency_known) begin
        fail("restart: the first start gave no latency, so sample 0 cannot be placed");
        return;
      end
      target = now - epoch_latency_ps;
      best_distance = adc_period_ps;
      for (int e = (adc_edges < MAX_EDGES ? adc_edges : MAX_EDGES) - 1; e >= 0 && e >= start_edge_floor; e--) begin
        distance = edge_time[e] - target;
        if (distance < 0)
          distance = -distance;
        if (distance < best_distance) begin
          best_distance = distance;
          best = e;
        end
        if (edge_time[e] < target - adc_period_ps)
          break;
      end
      if (best < 0 || best_distance > 2 * period_ps) begin
        fail($sformatf("restart: no FIFO write %0.2f clocks before the last value of symbol 0",
                       clocks_of(epoch_latency_ps)));
        return;
      end
    end
    start_e31 = best;
    start_i0 = edge_line[best] - 31;
    if (start_i0 < 0 || best < 31) begin
      fail($sformatf("start %0d: the FIFO write that completes symbol 0 carries line %0d, not a sample line",
                     starts, edge_line[best]));
      return;
    end
    for (int n = 0; n < 32; n++)
      if (edge_line[best - 31 + n] != start_i0 + n) begin
        fail($sformatf("start %0d: sample lines of symbol 0 are not consecutive (bench source moved)", starts));
        return;
      end
    if (start_reference == REF_RESTART && !load_restart(start_i0))
      start_reference = REF_NONE;
    reference_symbols = (start_reference == REF_SOFT) ? symbol_count
                      : (start_reference == REF_RESTART) ? restart_symbols : 0;
    start_resolved = 1;
    note($sformatf("receiver: start %0d has sample 0 at line %0d, %0d reference symbols", starts, start_i0,
                   reference_symbols));
  endfunction

  function automatic void finish_symbol(longint now);
    int e;
    longint latency;
    logic [7:0] expected;
    int differing;
    string listed;
    if (start_symbol == 0)
      resolve_start(now);
    if (!start_resolved || disturbed)
      return;

    // Measure latency
    e = start_e31 + SUBCHANNELS * start_symbol;
    if (e >= adc_edges || e >= MAX_EDGES || edge_line[e] != start_i0 + SUBCHANNELS * start_symbol + 31) begin
      fail($sformatf("start %0d symbol %0d: FIFO write of its last sample not found", starts, start_symbol));
    end else begin
      latency = now - edge_time[e];
      if (start_latency_count == 0) begin
        start_latency_first = latency;
        if (!first_latency_known) begin
          first_latency_known = 1;
          first_latency_ps = latency;
          epoch_latency_ps = latency;
          run_latency_min = latency;
          run_latency_max = latency;
          note($sformatf("receiver: latency %0.3f clocks", clocks_of(latency)));
        end
      end
      if (latency < run_latency_min)
        run_latency_min = latency;
      if (latency > run_latency_max)
        run_latency_max = latency;
      start_latency_count++;
      if (latency != start_latency_first)
        fail($sformatf("start %0d symbol %0d: latency %0.3f clocks, symbol 0 had %0.3f", starts, start_symbol,
                       clocks_of(latency), clocks_of(start_latency_first)));
      // A restart keeps the latency, and a new rst_n may move it by one clock
      if (start_symbol == 0 && starts > 1) begin
        if (latency - epoch_latency_ps > start_tolerance_ps || epoch_latency_ps - latency > start_tolerance_ps)
          fail($sformatf("start %0d: latency %0.3f clocks, expected %0.3f", starts, clocks_of(latency),
                         clocks_of(epoch_latency_ps)));
        else
          note($sformatf("receiver: start %0d latency %0.3f clocks", starts, clocks_of(latency)));
        if (start_kind != RESET_NONE && restarts_logged < MAX_RESTARTS) begin
          restart_kind[restarts_logged] = start_kind;
          restart_latency_ps[restarts_logged] = latency;
          restart_before_ps[restarts_logged] = epoch_latency_ps;
          restarts_logged++;
        end
        epoch_latency_ps = latency;
      end
    end

    if (show_values) begin
      listed = "";
      for (int k = 0; k < SUBCHANNELS; k++)
        listed = {listed, $sformatf(" %02h", symbol_values[k])};
      note($sformatf("receiver: start %0d symbol %0d:%s", starts, start_symbol, listed));
    end

    // Compare the symbol, one line for all its differences
    if (start_reference != REF_NONE && start_symbol < reference_symbols) begin
      differing = 0;
      listed = "";
      for (int k = 0; k < SUBCHANNELS; k++) begin
        expected = (start_reference == REF_SOFT) ? soft_values[SUBCHANNELS * start_symbol + k]
                                                 : restart_values[SUBCHANNELS * start_symbol + k];
        if (symbol_values[k] !== expected) begin
          differing++;
          if (differing <= 4)
            listed = {listed, $sformatf(" %0d:0x%02h/0x%02h", k, symbol_values[k], expected)};
        end
      end
      if (differing > 0) begin
        start_mismatches += differing;
        fail($sformatf("start %0d (line %0d) symbol %0d: %0d soft values differ (subchannel:got/expected%s)",
                       starts, start_i0, start_symbol, differing, listed));
      end
      start_symbols_compared++;
      if (start_symbols_compared == reference_symbols)
        note($sformatf("receiver: start %0d, %0d symbols compared, %0d mismatches", starts, start_symbols_compared,
                       start_mismatches));
    end
  endfunction

  // One rising edge of out_clk, where the host takes a value
  function automatic void receive_edge();
    logic valid;
    logic sos;
    logic [7:0] data;
    longint now;
    longint due;
    now = $time;
    valid = out_valid;
    sos = out_sos;
    data = out_data;
    if ($isunknown({valid, sos, data})) begin
      fail("out_valid, out_sos or out_data unknown at an out_clk rising edge");
      return;
    end
    due = start_last_value + VALUE_CLOCKS * period_ps;

    // Gap between values
    if (!valid) begin
      if (data != 8'h00 || sos)
        fail($sformatf("out_data 0x%02h, out_sos %b while out_valid is low", data, sos));
      if (rx_state == RX_RUNNING && now >= due) begin
        if (!stop_expected) begin
          fail($sformatf("start %0d: value of symbol %0d subchannel %0d missing", starts,
                         start_symbol + (start_sub + 1) / SUBCHANNELS, (start_sub + 1) % SUBCHANNELS));
          resync = 1;
        end else
          note($sformatf("receiver: start %0d stopped after symbol %0d subchannel %0d", starts, start_symbol,
                         start_sub));
        rx_state = RX_IDLE;
        stop_expected = 0;
      end
      return;
    end

    // A value
    if (rx_state == RX_RUNNING && stop_expected && now > stop_deadline) begin
      fail($sformatf("start %0d: values still sent %0.1f clocks after the datapath reset", starts,
                     clocks_of(now - stop_deadline)));
      rx_state = RX_IDLE;
      stop_expected = 0;
    end
    if (rx_state == RX_IDLE) begin
      if (quiet || now < quiet_until)
        fail("out_valid high during a reset or the start-up sweep");
      if (!sos) begin
        if (!resync)
          fail("the first valid value after a start has no out_sos");
        return;
      end
      if (resync)
        plan_reference = REF_NONE;
      resync = 0;
      begin_start(now);
    end else begin
      if (now != due)
        fail($sformatf("start %0d: value %0.1f clocks after the previous one, expected %0d", starts,
                       clocks_of(now - start_last_value), VALUE_CLOCKS));
      start_sub++;
      if (start_sub == SUBCHANNELS) begin
        start_sub = 0;
        start_symbol++;
      end
      if (sos != (start_sub == 0))
        fail($sformatf("start %0d symbol %0d subchannel %0d: out_sos is %b", starts, start_symbol, start_sub, sos));
      if (start_sub == 0) begin
        if (now - start_last_sos != FRAME_CLOCKS * period_ps)
          fail($sformatf("start %0d: symbol %0d began %0.1f clocks after the previous one", starts, start_symbol,
                         clocks_of(now - start_last_sos)));
        spacing_sum_ps += now - start_last_sos;
        spacing_count++;
      end
    end
    if (start_sub == 0)
      start_last_sos = now;
    start_last_value = now;
    symbol_values[start_sub] = data;
    if (start_sub == SUBCHANNELS - 1)
      finish_symbol(now);
  endfunction

  // Test steps

  // Wait until the current start has compared count symbols
  task automatic wait_compared(input int count, input int start_number, input string what);
    longint deadline;
    deadline = $time + (first_latency_known ? first_latency_ps : 2000 * period_ps)
             + (count + 4) * FRAME_CLOCKS * period_ps + (SWEEP_CLOCKS + 200) * period_ps;
    while ($time < deadline && !(starts >= start_number && start_resolved && start_symbols_compared >= count))
      #(16 * period_ps);
    if (!(starts >= start_number && start_resolved && start_symbols_compared >= count))
      fail($sformatf("%s: %0d of %0d symbols compared before the deadline", what,
                     start_resolved ? start_symbols_compared : 0, count));
  endtask

  task automatic wait_output_symbol(input int symbol);
    longint deadline;
    deadline = $time + (first_latency_known ? first_latency_ps : 2000 * period_ps)
             + (symbol + 4) * FRAME_CLOCKS * period_ps;
    while ($time < deadline && !(rx_state == RX_RUNNING && start_symbol >= symbol))
      #(8 * period_ps);
    if (!(rx_state == RX_RUNNING && start_symbol >= symbol))
      fail($sformatf("output symbol %0d not reached before the deadline", symbol));
  endtask

  // Hold rst_n low for its minimum length with both clocks running
  task automatic pulse_reset_pin();
    logic irq_before;
    logic valid_before;
    bit   running_before;
    running_before = out_armed;
    out_armed = 0;
    out_clk_tracked = 0;
    irq_before = irq;
    valid_before = out_valid;
    rst_n = 1'b0;

    // Check that rst_n clears the outputs without waiting for a clock edge, except at power-up
    #(RESET_ASSERT_PS);
    if (running_before && (irq_before === 1'b1 || valid_before === 1'b1)) begin
      if ((irq_before === 1'b1 && irq !== 1'b0) || (valid_before === 1'b1 && out_valid !== 1'b0))
        fail($sformatf("rst_n fell %0d ps ago with irq %b and out_valid %b, and they are now %b and %b",
                       RESET_ASSERT_PS, irq_before, valid_before, irq, out_valid));
      else
        note($sformatf("rst_n cleared irq %b and out_valid %b within %0d ps", irq_before, valid_before,
                       RESET_ASSERT_PS));
    end
    #(RESET_LOW_PS - RESET_ASSERT_PS);
    if (out_valid !== 1'b0 || irq !== 1'b0 || spi_miso !== 1'b0)
      fail($sformatf("during rst_n: out_valid %b, irq %b, spi_miso %b, expected all 0", out_valid, irq, spi_miso));
    rst_n = 1'b1;
    reset_shadow();
    read_phase_known = 0;
    rx_state = RX_IDLE;
    quiet = 1;
    out_armed = 1;
  endtask

  task automatic write_case_registers();
    for (int i = 0; i < reg_count; i++)
      spi_write(reg_words[i][22:16], reg_words[i][15:0]);
    spi_write(ADDR_IRQ_EN, has_overrange ? 16'h0003 : 16'h0007);
  endtask

  // Write TRAIN through TRAIN_ADDR and TRAIN_DATA, corrupting the words from corrupt_from to corrupt_to
  task automatic write_case_train(input int corrupt_from, input int corrupt_to);
    int address;
    int expected_next;
    logic [15:0] data;
    expected_next = -1;
    for (int i = 0; i < train_count; i++) begin
      address = int'(train_words[i][23:16]);
      data = train_words[i][15:0];
      if (address >= corrupt_from && address <= corrupt_to)
        data = ~data;
      if (address != expected_next)
        spi_write(ADDR_TRAIN_ADDR, 16'(address));
      spi_write(ADDR_TRAIN_DATA, data);
      expected_next = (address + 1) & 255;
    end
    if (train_count > 0)
      expect_register(ADDR_TRAIN_ADDR, 16'(expected_next), 16'hFFFF, "TRAIN_ADDR after the TRAIN writes");
  endtask

  // Read CTRL in the first clock after rst_n, then hold the datapath whatever CTRL held
  task automatic hold_after_reset(input string what);
    logic [15:0] value;
    @(posedge clk);
    #(1000);
    note($sformatf("%s: CTRL read in the first clock after rst_n", what));
    spi_read(ADDR_CTRL, value);
    if (value !== reset_value(ADDR_CTRL))
      fail($sformatf("%s: CTRL reads 0x%04h after rst_n, expected 0x%04h", what, value, reset_value(ADDR_CTRL)));
    shadow[ADDR_CTRL] = value & writable(ADDR_CTRL);
    spi_write(ADDR_CTRL, DP_RESET);
  endtask

  // Power up, the datapath waiting in reset for its configuration
  task automatic bring_up();
    pulse_reset_pin();
    hold_after_reset("bring-up");
    expect_register(ADDR_ID, CHIP_ID, 16'hFFFF, "ID after rst_n");
  endtask

  // Start the datapath so that samples.hex line 0 is its sample 0
  task automatic start_from_line_zero();
    longint release_time;
    int wait_limit;

    // Stop adc_clk once it has captured line 0, so that line 0 is the first sample after the sweep
    source_on = 1;
    next_line = 0;
    stop_after_line = 0;
    wait_limit = 0;
    while (adc_mode != ADC_STOP && wait_limit < 64) begin
      @(posedge clk);
      wait_limit++;
    end
    if (adc_mode != ADC_STOP)
      fail("bench: adc_clk did not stop for the aligned start");
    wait_clocks(8);

    plan_reference = (symbol_count > 0) ? REF_SOFT : REF_NONE;
    plan_aligned = 1;
    plan_edge_floor = adc_edges;
    plan_tolerance_ps = 0;
    note("start: CTRL = 0 with adc_clk stopped after sample line 0");
    spi_write(ADDR_CTRL, 16'h0000);
    release_time = spi_write_time;
    #(release_time + (REGISTER_EFFECT_CLOCKS + SWEEP_CLOCKS + 24) * period_ps - $time);
    adc_mode = ADC_RUN;
    note("start: adc_clk running again after the sweep");
  endtask

  // After a restart is released, move the source so that sample 0 lands inside the restart files
  task automatic release_restart(input longint release_time, input longint tolerance_ps);
    int target;
    int ahead;
    target = restart_first + restart_count / 2;
    ahead = int'(((REGISTER_EFFECT_CLOCKS / 2 + 1 + SWEEP_CLOCKS + 2) * period_ps - ($time - release_time))
                 / adc_period_ps) - 2;
    next_line = target - ahead;
    plan_reference = REF_RESTART;
    plan_aligned = 0;
    plan_edge_floor = adc_edges;
    plan_tolerance_ps = tolerance_ps;
  endtask

  task automatic check_status_in_sweep(input string what);
    logic [15:0] value;
    spi_read(ADDR_STATUS, value);
    if ((value & (RUNNING | TRAINING)) != 16'h0)
      fail($sformatf("%s: STATUS 0x%04h, RUNNING and TRAINING must read 0 in the sweep", what, value));
    if (read_phase_known && (value[12] !== 1'b1 || value[11:10] !== read_phase))
      fail($sformatf("%s: STATUS 0x%04h, read phase %0d was chosen before and must be kept", what, value,
                     read_phase));
  endtask

  task automatic record_read_phase(input string what);
    logic [15:0] value;
    spi_read(ADDR_STATUS, value);
    if ((value & (RUNNING | PHASE_CHOSEN)) != (RUNNING | PHASE_CHOSEN))
      fail($sformatf("%s: STATUS 0x%04h, RUNNING and read phase chosen must be set", what, value));
    if ((value & (OVERFLOW | UNDERFLOW)) != 16'h0)
      fail($sformatf("%s: STATUS 0x%04h, FIFO overflow or underflow flagged", what, value));
    read_phase = value[11:10];
    read_phase_known = 1;
    note($sformatf("%s: STATUS 0x%04h, read phase %0d", what, value, read_phase));
  endtask

  // Set STATUS.ADC_OVR with one flagged sample, so that irq is high
  task automatic raise_irq(input string what);
    irq_watch = 0;
    @(posedge adc_clk);
    #(1000);
    forced_overrange = 1;
    wait_clocks(40);
    if (irq !== 1'b1)
      fail($sformatf("%s: irq not set by a sample with adc_ovr and IRQ_EN = 0x%04h", what, shadow[ADDR_IRQ_EN]));
    else
      note($sformatf("%s: irq set by a sample with adc_ovr", what));
  endtask

  function automatic string reset_name(reset_kind_t kind);
    case (kind)
      RESET_DP:   return "DP_RESET";
      RESET_CAP:  return "CAP_RESET";
      RESET_BOTH: return "DP_RESET and CAP_RESET";
      RESET_PIN:  return "rst_n";
      RESET_ALL:  return "all resets together";
      default:    return "no reset";
    endcase
  endfunction

  // One reset in mid-traffic, landed at phase_ps after an adc_clk edge, then the checked restart
  task automatic reset_and_restart(input reset_kind_t kind, input longint phase_ps);
    longint release_time;
    longint set_time;
    logic [63:0] rx;
    logic [15:0] bits;
    string name;
    int start_number;
    name = reset_name(kind);
    start_number = starts + 1;

    if (kind == RESET_DP || kind == RESET_CAP || kind == RESET_BOTH) begin
      bits = (kind == RESET_DP) ? DP_RESET : (kind == RESET_CAP) ? CAP_RESET : (DP_RESET | CAP_RESET);
      land_after_adc_edge(phase_ps, SPI_HALF_PS + 46 * SPI_HALF_PS);
      note($sformatf("reset test: %s at clock %0d, %0d ps after an adc_clk edge", name,
                     clock_count + (SPI_HALF_PS + 46 * SPI_HALF_PS) / period_ps, phase_ps));

      // Set and clear with two writes in a row, the shortest reset that SPI can make
      spi_back_to_back = 1;
      spi_write(ADDR_CTRL, bits);
      set_time = spi_write_time;
      spi_write(ADDR_CTRL, 16'h0000);
      spi_back_to_back = 0;
      release_time = spi_write_time;
      release_restart(release_time, 0);
      plan_kind = kind;
      if (release_time - set_time != CTRL_RESET_MIN_PS)
        fail($sformatf("reset test: %s held for %0d ps, not the minimum of %0d ps", name, release_time - set_time,
                       CTRL_RESET_MIN_PS));
      else
        note($sformatf("reset test: %s released at clock %0d after %0.1f ns (%0.2f clocks)", name, clock_count,
                       (release_time - set_time) / 1000.0, clocks_of(release_time - set_time)));

      // First access, a STATUS read as early as SPI allows after the release
      check_status_in_sweep({name, " access after release"});
      expect_register(ADDR_MU, shadow[ADDR_MU], 16'hFFFF, {name, " keeps registers"});
    end else begin
      raise_irq({"reset test before ", name});
      if (kind == RESET_ALL) begin
        note($sformatf("reset test: CTRL = DP_RESET | CAP_RESET at clock %0d", clock_count));
        spi_write(ADDR_CTRL, DP_RESET | CAP_RESET);

        // Cut a write with spi_cs_n in the same instant as rst_n falls
        land_after_adc_edge(phase_ps, SPI_HALF_PS + 24 * SPI_HALF_PS);
        note($sformatf("reset test: rst_n low and spi_cs_n high in a write to MU at clock %0d, %0d ps after an adc_clk edge",
                       clock_count + (SPI_HALF_PS + 24 * SPI_HALF_PS) / period_ps, phase_ps));
        fork
          spi_transfer(24, {40'h0, 1'b0, ADDR_MU, shadow[ADDR_MU] ^ 16'h0011}, 12, rx);
          begin
            #(SPI_HALF_PS + 24 * SPI_HALF_PS);
            pulse_reset_pin();
          end
        join
      end else begin
        land_after_adc_edge(phase_ps, 0);
        note($sformatf("reset test: rst_n at clock %0d, %0d ps after an adc_clk edge", clock_count, phase_ps));
        quiet = 1;
        pulse_reset_pin();
      end
      irq_expected = 0;
      irq_watch = 1;

      // Access in the first clock after rst_n, then the reset values and the case's configuration
      hold_after_reset(name);
      expect_register(ADDR_ID, CHIP_ID, 16'hFFFF, {name, ": ID"});
      expect_register(ADDR_MU, reset_value(ADDR_MU), 16'hFFFF, {name, ": MU reset value"});
      expect_register(ADDR_IRQ_EN, 16'h0000, 16'hFFFF, {name, ": IRQ_EN reset value"});
      expect_register(ADDR_STATUS, 16'h0000, 16'h0307, {name, ": STATUS"});
      write_case_registers();
      spi_write(ADDR_CTRL, 16'h0000);
      release_time = spi_write_time;
      release_restart(release_time, period_ps);
      plan_kind = kind;
      note($sformatf("reset test: %s, datapath released at clock %0d", name, clock_count));
    end

    // Check the restart
    wait_compared(restart_symbols, start_number, {"restart after ", name});
    if (starts >= start_number && start_resolved && start_symbols_compared >= restart_symbols)
      restarts_checked++;
    if (kind == RESET_PIN || kind == RESET_ALL)
      record_read_phase({"after ", name});
  endtask

  // Cut a write to MU short with spi_cs_n high for 50 ns, then read MU at once
  task automatic cut_write(input int bits);
    logic [63:0] rx;
    note($sformatf("reset test: spi_cs_n high for 50 ns after %0d bits of a write to MU", bits));
    spi_transfer(24, {40'h0, 1'b0, ADDR_MU, shadow[ADDR_MU] ^ 16'h0033}, bits, rx);
    expect_register(ADDR_MU, shadow[ADDR_MU], 16'hFFFF, $sformatf("MU after a write cut after %0d bits", bits));
  endtask

  // Tests

  // Vectors from one start: workload, constellations with TRAIN writes during training, overrange
  task automatic test_stream(input bit figures, input bit train_writes);
    logic [15:0] value;
    int train_start;
    int train_len;
    int target_symbol;
    int target_word;
    int schedule_symbol;
    bit any_overrange;

    if (!load_case())
      return;
    if (symbol_count == 0) begin
      fail($sformatf("case %s has no expected symbols", case_name));
      return;
    end
    bring_up();
    write_case_registers();
    train_start = int'(shadow[ADDR_TRAIN_START][7:0]);
    train_len = int'(shadow[ADDR_TRAIN_LEN][7:0]);

    // Constellation sizes in use
    if (train_writes) begin
      bit [3:0] sizes;
      sizes = 4'h0;
      for (int k = 0; k < SUBCHANNELS; k++)
        sizes[shadow[ADDR_CONST0 + k / 8][2 * (k % 8) +: 2]] = 1'b1;
      if (sizes != 4'hF)
        fail($sformatf("case %s does not use 2, 4, 8 and 16 levels (sizes seen %b)", case_name, sizes));
      if (train_len == 0 || train_start + train_len + 4 > symbol_count)
        fail($sformatf("case %s does not reach decision mode", case_name));
    end

    // Write two TRAIN words of a late training symbol wrong, to be put right during training
    target_word = -1;
    target_symbol = 0;
    schedule_symbol = 0;
    if (train_writes) begin
      target_symbol = ((train_len < 21) ? train_len : 21) - 1;
      schedule_symbol = train_start + target_symbol - 11;
      if (target_symbol < 6 || schedule_symbol < 4 || train_start + train_len > symbol_count) begin
        fail($sformatf("case %s trains for %0d symbols from %0d, too few for the TRAIN write test", case_name,
                       train_len, train_start));
        return;
      end
      target_word = 8 * target_symbol;
    end
    if (train_writes)
      write_case_train(target_word, target_word + 1);
    else
      write_case_train(-1, -1);

    irq_expected = 0;
    irq_watch = 1;
    start_from_line_zero();

    if (train_start >= 3) begin
      wait_output_symbol(0);
      spi_read(ADDR_STATUS, value);
      if ((value & (RUNNING | TRAINING)) != RUNNING)
        fail($sformatf("idle symbols: STATUS 0x%04h, expected RUNNING and not TRAINING", value));
      else
        note($sformatf("idle symbols: STATUS 0x%04h", value));
    end

    if (train_writes) begin
      wait_output_symbol(schedule_symbol);
      note($sformatf("TRAIN test: rewriting words %0d and %0d, used from symbol %0d", target_word, target_word + 1,
                     train_start + target_symbol));
      spi_write(ADDR_TRAIN_ADDR, 16'(target_word));
      for (int n = 0; n < 2; n++) begin
        for (int i = 0; i < train_count; i++)
          if (int'(train_words[i][23:16]) == target_word + n)
            spi_write(ADDR_TRAIN_DATA, train_words[i][15:0]);
        note($sformatf("TRAIN test: word %0d written at output symbol %0d", target_word + n, start_symbol));
        if (start_symbol + 1 < train_start || start_symbol + 2 >= train_start + target_symbol)
          fail($sformatf("TRAIN test: word %0d written at output symbol %0d, outside training before symbol %0d",
                         target_word + n, start_symbol, train_start + target_symbol));
      end
    end

    if (train_len >= 4 && train_start + 4 < symbol_count) begin
      wait_output_symbol(train_start + 1);
      spi_read(ADDR_STATUS, value);
      if ((value & (RUNNING | TRAINING)) != (RUNNING | TRAINING))
        fail($sformatf("training symbols: STATUS 0x%04h, expected RUNNING and TRAINING", value));
      else
        note($sformatf("training symbols: STATUS 0x%04h", value));
    end
    if (train_writes)
      expect_register(ADDR_TRAIN_ADDR, 16'(target_word + 2), 16'hFFFF, "TRAIN_ADDR after two TRAIN_DATA writes");
    if (train_start + train_len + 8 < symbol_count) begin
      wait_output_symbol(train_start + train_len + 2);
      spi_read(ADDR_STATUS, value);
      if ((value & (RUNNING | TRAINING)) != RUNNING)
        fail($sformatf("decision symbols: STATUS 0x%04h, expected RUNNING and not TRAINING", value));
      else
        note($sformatf("decision symbols: STATUS 0x%04h", value));
    end

    wait_compared(symbol_count, 1, "stream");

    // Sticky flags after a clean run
    any_overrange = 0;
    for (int i = 0; i < sample_count; i++)
      any_overrange |= overrange[i][0];
    spi_read(ADDR_STATUS, value);
    if ((value & (OVERFLOW | UNDERFLOW | RUNNING | PHASE_CHOSEN)) != (RUNNING | PHASE_CHOSEN)
        || ((value & ADC_OVR) != 0) != any_overrange)
      fail($sformatf("end of stream: STATUS 0x%04h, expected RUNNING, phase chosen, no FIFO flags, ADC_OVR %b",
                     value, any_overrange));
    else
      note($sformatf("end of stream: STATUS 0x%04h", value));

    if (figures) begin
      if (spacing_count == 0 || !first_latency_known) begin
        fail("workload: no throughput or latency measured");
      end else begin
        $display("FIGURE clocks_per_sample %0.4f", clocks_of(spacing_sum_ps) / spacing_count / SUBCHANNELS);
        $display("FIGURE clocks_per_symbol %0.4f", clocks_of(spacing_sum_ps) / spacing_count);
        $display("FIGURE latency_clocks %0.4f", clocks_of(first_latency_ps));
        $display("FIGURE latency_spread_clocks %0.4f", clocks_of(run_latency_max - run_latency_min));
        $display("FIGURE group_delay_samples %0.1f", 31.0 * (2 * TAPS - 1) / 2.0);
      end
    end
  endtask

  // Print the latency of the first restart of each kind and the largest change at a restart
  task automatic restart_figures();
    string label [0:4] = '{"dp_reset", "cap_reset", "both_resets", "rst_n", "all_resets"};
    bit shown [0:4] = '{0, 0, 0, 0, 0};
    longint change;
    longint ctrl_change;
    longint pin_change;
    int kind;
    ctrl_change = 0;
    pin_change = 0;
    if (!first_latency_known) begin
      fail("reset test: no latency measured");
      return;
    end
    $display("FIGURE latency_clocks_before_resets %0.4f", clocks_of(first_latency_ps));
    for (int i = 0; i < restarts_logged; i++) begin
      kind = int'(restart_kind[i]);
      change = restart_latency_ps[i] - restart_before_ps[i];
      if (change < 0)
        change = -change;
      if (kind == int'(RESET_PIN) || kind == int'(RESET_ALL))
        pin_change = (change > pin_change) ? change : pin_change;
      else
        ctrl_change = (change > ctrl_change) ? change : ctrl_change;
      if (!shown[kind]) begin
        $display("FIGURE latency_clocks_after_%s %0.4f", label[kind], clocks_of(restart_latency_ps[i]));
        shown[kind] = 1;
      end
    end
    foreach (shown[k])
      if (!shown[k])
        fail($sformatf("reset test: no latency measured after %s", reset_name(reset_kind_t'(k))));
    $display("FIGURE ctrl_restart_latency_change_clocks %0.4f", clocks_of(ctrl_change));
    $display("FIGURE rst_n_restart_latency_change_clocks %0.4f", clocks_of(pin_change));
    $display("FIGURE ctrl_reset_min_ns %0.1f", CTRL_RESET_MIN_PS / 1000.0);
  endtask

  // Each reset alone in mid-traffic and together, each at its minimum length and followed by a checked restart
  task automatic test_resets();
    int phase;
    int base;
    if (!load_case())
      return;
    if (restart_count == 0 || restart_symbols == 0) begin
      fail($sformatf("case %s has no restart files", case_name));
      return;
    end
    bring_up();
    write_case_registers();
    write_case_train(-1, -1);
    irq_expected = 0;
    irq_watch = 1;
    start_from_line_zero();
    wait_compared((symbol_count < 3) ? symbol_count : 3, 1, "first start");
    record_read_phase("first start");

    // spi_cs_n cuts, with the stream still checked against soft.hex
    cut_write(23);
    cut_write(1 + random_below(22));
    wait_compared((symbol_count < 6) ? symbol_count : 6, 1, "stream after the cut writes");

    // Resets at each clock of the adc_clk period across the seeds
    base = seed % 4;
    phase = base;
    reset_and_restart(RESET_DP, phase * period_ps + random_below(int'(period_ps)));
    reset_and_restart(RESET_CAP, ((phase + 1) % 4) * period_ps + random_below(int'(period_ps)));
    reset_and_restart(RESET_BOTH, ((phase + 2) % 4) * period_ps + random_below(int'(period_ps)));
    reset_and_restart(RESET_PIN, ((phase + 3) % 4) * period_ps + random_below(int'(period_ps)));
    reset_and_restart(RESET_ALL, phase * period_ps + random_below(int'(period_ps)));
    reset_and_restart(RESET_DP, ((phase + 2) % 4) * period_ps + random_below(int'(period_ps)));
    reset_and_restart(RESET_CAP, ((phase + 3) % 4) * period_ps + random_below(int'(period_ps)));
    reset_and_restart(RESET_BOTH, ((phase + 1) % 4) * period_ps + random_below(int'(period_ps)));
    if (restarts_checked != 8)
      fail($sformatf("reset test: %0d of 8 restarts checked", restarts_checked));
    expect_register(ADDR_STATUS, 16'h0000, OVERFLOW | UNDERFLOW, "after the resets");
    restart_figures();
  endtask

  // Wait for a time at which clk, adc_clk and spi_sclk are all low, so that a clock mux switch makes no rising edge
  task automatic wait_clocks_low();
    @(negedge adc_clk);
    @(negedge clk);
    #(1000);
  endtask

  // Test mode in mid-traffic. The adc_clk domain then runs on clk and writes the FIFO four times as
  // fast as the core reads it. The 8-word FIFO is full within about 12 clocks, and the word that
  // carries the dropped flag reaches the read side about 36 clocks later, so irq rises in test mode.
  task automatic test_mode_overflow();
    logic [15:0] value;
    int rise;
    wait_clocks_low();
    if (irq !== 1'b0)
      fail("test mode: irq set before test mode");
    note($sformatf("test mode: test_mode = 1 for %0d clocks in mid-traffic, IRQ_EN = 0x%04h", TEST_MODE_CLOCKS,
                   shadow[ADDR_IRQ_EN]));
    irq_watch = 0;
    out_armed = 0;
    test_mode = 1'b1;
    rise = -1;
    for (int i = 0; i < TEST_MODE_CLOCKS; i++) begin
      @(negedge clk);
      if (rise < 0 && irq === 1'b1)
        rise = i;
    end
    wait_clocks_low();
    test_mode = 1'b0;
    if (rise < 0)
      fail($sformatf("test mode: irq not set within %0d clocks, so the FIFO write side did not run on clk",
                     TEST_MODE_CLOCKS));
    else
      note($sformatf("test mode: irq set %0d clocks after test_mode rose", rise + 1));

    // Take up the stream again from the next out_sos, since the outputs ran on clk
    wait_clocks(4);
    rx_state = RX_IDLE;
    resync = 1;
    out_clk_tracked = 0;
    out_armed = 1;
    spi_read(ADDR_STATUS, value);
    if ((value & (OVERFLOW | UNDERFLOW)) != OVERFLOW)
      fail($sformatf("test mode: STATUS 0x%04h afterwards, expected OVERFLOW and no UNDERFLOW", value));
    else
      note($sformatf("test mode: STATUS 0x%04h afterwards", value));
  endtask

  // Underflow by stopping adc_clk, overflow by running it at twice its rate, and the sticky bits
  task automatic test_fifo();
    logic [15:0] value;
    if (!load_case())
      return;
    if (restart_count == 0 || restart_symbols == 0) begin
      fail($sformatf("case %s has no restart files", case_name));
      return;
    end
    bring_up();
    write_case_registers();
    write_case_train(-1, -1);
    spi_write(ADDR_IRQ_EN, 16'h0007);
    irq_expected = 0;
    irq_watch = 1;
    start_from_line_zero();
    wait_compared((symbol_count < 3) ? symbol_count : 3, 1, "first start");
    record_read_phase("first start");

    // Underflow
    irq_watch = 0;
    disturbed = 1;
    @(posedge adc_clk);
    #(1000);
    note("FIFO test: adc_clk stopped for 4 periods");
    adc_mode = ADC_STOP;
    #(4 * adc_period_ps);
    adc_mode = ADC_RUN;
    wait_clocks(40);
    if (irq !== 1'b1)
      fail("FIFO test: irq not set after an underflow with IRQ_EN = 7");
    expect_register(ADDR_STATUS, UNDERFLOW, OVERFLOW | UNDERFLOW | ADC_OVR, "underflow");
    spi_write(ADDR_STATUS, 16'h0000);
    expect_register(ADDR_STATUS, UNDERFLOW, OVERFLOW | UNDERFLOW | ADC_OVR, "STATUS write of 0 clears nothing");
    spi_write(ADDR_STATUS, UNDERFLOW);
    expect_register(ADDR_STATUS, 16'h0000, OVERFLOW | UNDERFLOW | ADC_OVR, "underflow written 1 to clear");
    if (irq !== 1'b0)
      fail("FIFO test: irq still set after the underflow was cleared");

    // Overflow
    @(posedge adc_clk);
    #(1000);
    note("FIFO test: adc_clk at twice its rate for 12 periods");
    adc_mode = ADC_DOUBLE;
    #(12 * adc_period_ps);
    adc_mode = ADC_RUN;
    wait_clocks(80);
    if (irq !== 1'b1)
      fail("FIFO test: irq not set after an overflow with IRQ_EN = 7");
    spi_read(ADDR_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("FIFO test: STATUS 0x%04h after an overflow, OVERFLOW not set", value));
    else
      note($sformatf("FIFO test: STATUS 0x%04h after the overflow", value));

    // Restore the fill with a restart, then clear every flag
    reset_and_restart(RESET_DP, random_below(int'(adc_period_ps)));
    spi_write(ADDR_STATUS, OVERFLOW | UNDERFLOW | ADC_OVR);
    expect_register(ADDR_STATUS, 16'h0000, OVERFLOW | UNDERFLOW | ADC_OVR, "flags written 1 to clear after the restart");
    if (irq !== 1'b0)
      fail("FIFO test: irq still set after all flags were cleared");
    irq_expected = 0;
    irq_watch = 1;

    // ADC_OVR, first masked and then enabled
    spi_write(ADDR_IRQ_EN, 16'h0003);
    note("FIFO test: one sample with adc_ovr set, IRQ_EN = 3");
    @(posedge adc_clk);
    #(1000);
    forced_overrange = 1;
    wait_clocks(40);
    expect_register(ADDR_STATUS, ADC_OVR, OVERFLOW | UNDERFLOW | ADC_OVR, "ADC_OVR");
    irq_watch = 0;
    spi_write(ADDR_IRQ_EN, 16'h0007);
    wait_clocks(REGISTER_EFFECT_CLOCKS + 2);
    if (irq !== 1'b1)
      fail("FIFO test: irq not set once IRQ_EN enables ADC_OVR");
    spi_write(ADDR_STATUS, ADC_OVR);
    wait_clocks(REGISTER_EFFECT_CLOCKS + 2);
    if (irq !== 1'b0)
      fail("FIFO test: irq still set after ADC_OVR was cleared");
    irq_expected = 0;
    irq_watch = 1;
    wait_compared(restart_symbols, starts, "stream after the FIFO test");
    expect_register(ADDR_STATUS, 16'h0000, OVERFLOW | UNDERFLOW | ADC_OVR, "before test mode");

    // Overflow in test mode, then a restart to restore the fill
    test_mode_overflow();
    reset_and_restart(RESET_DP, random_below(int'(adc_period_ps)));
    spi_write(ADDR_STATUS, OVERFLOW | UNDERFLOW | ADC_OVR);
    expect_register(ADDR_STATUS, 16'h0000, OVERFLOW | UNDERFLOW | ADC_OVR, "flags written 1 to clear after test mode");
    if (irq !== 1'b0)
      fail("FIFO test: irq still set after the test-mode overflow was cleared");
    irq_expected = 0;
    irq_watch = 1;
    wait_compared(restart_symbols, starts, "stream after test mode");
    expect_register(ADDR_STATUS, 16'h0000, OVERFLOW | UNDERFLOW | ADC_OVR, "end of the FIFO test");
  endtask

  // Every register through SPI, reset values, unused addresses and cut-short transfers
  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] pattern;
    logic [63:0] rx;
    logic [6:0] unused [0:9];
    pulse_reset_pin();

    // A whole write while rst_n is held low must write nothing
    note("SPI test: a write to MU while rst_n is low");
    out_armed = 0;
    rst_n = 1'b0;
    #(RESET_LOW_PS);
    spi_transfer(24, {40'h0, 1'b0, ADDR_MU, 16'h00A5}, 0, rx);
    #(RESET_LOW_PS);
    rst_n = 1'b1;
    rx_state = RX_IDLE;
    out_clk_tracked = 0;
    out_armed = 1;

    // Reset values, the first access right after rst_n
    @(posedge clk);
    #(1000);
    note("SPI test: reset values");
    for (int address = 0; address < REGISTERS; address++)
      if (address != ADDR_STATUS)
        expect_register(7'(address), reset_value(7'(address)), 16'hFFFF, "reset value");
    expect_register(ADDR_STATUS, 16'h0000, 16'hE3FF, "STATUS reset value");

    // Writes of ones, zeros and two patterns
    note("SPI test: writes and reads of every register");
    spi_write(ADDR_CTRL, DP_RESET);
    foreach (pattern_list[p]) begin
      pattern = pattern_list[p];
      for (int address = ADDR_IRQ_EN; address <= ADDR_TRAIN_ADDR; address++) begin
        spi_write(7'(address), pattern);
        expect_register(7'(address), pattern & writable(7'(address)), 16'hFFFF, $sformatf("write 0x%04h", pattern));
      end
    end
    spi_write(ADDR_CTRL, 16'hFFFF);
    expect_register(ADDR_CTRL, 16'h0003, 16'hFFFF, "CTRL write of ones");
    spi_write(ADDR_CTRL, DP_RESET);
    expect_register(ADDR_CTRL, DP_RESET, 16'hFFFF, "CTRL write");
    spi_write(ADDR_ID, 16'h0000);
    expect_register(ADDR_ID, CHIP_ID, 16'hFFFF, "ID after a write");
    spi_write(ADDR_TRAIN_DATA, 16'h1234);
    expect_register(ADDR_TRAIN_DATA, 16'h0000, 16'hFFFF, "TRAIN_DATA reads 0");
    spi_write(ADDR_STATUS, 16'hFFFF);
    expect_register(ADDR_STATUS, 16'h0000, 16'hE3FF, "STATUS after a write of ones");

    // TRAIN_ADDR wraps after 0xFF
    spi_write(ADDR_TRAIN_ADDR, 16'h00FE);
    for (int i = 0; i < 3; i++)
      spi_write(ADDR_TRAIN_DATA, 16'(i));
    expect_register(ADDR_TRAIN_ADDR, 16'h0001, 16'hFFFF, "TRAIN_ADDR after three writes from 0xFE");

    // Unused addresses read 0, and writes to them change nothing
    note("SPI test: unused addresses");
    unused = '{7'h0E, 7'h0F, 7'h10, 7'h14, 7'h1C, 7'h24, 7'h44, 7'h45, 7'h7E, 7'h7F};
    for (int address = ADDR_IRQ_EN; address <= ADDR_TRAIN_ADDR; address++)
      spi_write(7'(address), distinct(7'(address)));
    foreach (unused[i]) begin
      spi_write(unused[i], 16'hFFFF);
      expect_register(unused[i], 16'h0000, 16'hFFFF, "unused address");
    end
    for (int address = ADDR_IRQ_EN; address <= ADDR_TRAIN_ADDR; address++)
      expect_register(7'(address), distinct(7'(address)) & writable(7'(address)), 16'hFFFF,
                      "after writes to unused addresses");

    // Cut-short writes write nothing, longer transfers ignore the extra bits
    note("SPI test: cut-short and long transfers");
    spi_write(ADDR_MU, 16'h0055);
    foreach (cut_list[i]) begin
      spi_transfer(24, {40'h0, 1'b0, ADDR_MU, 16'h00AA}, cut_list[i], rx);
      expect_register(ADDR_MU, 16'h0055, 16'hFFFF, $sformatf("MU after a write cut after %0d bits", cut_list[i]));
    end
    spi_transfer(32, {32'h0, 1'b0, ADDR_MU, 16'h00C3, 8'hFF}, 0, rx);
    expect_register(ADDR_MU, 16'h00C3, 16'hFFFF, "MU after a 32-bit write");
    spi_transfer(40, {24'h0, 1'b1, ADDR_MU, 8'h00, 16'h0000, 8'h00}, 0, rx);
    if (rx[23:8] !== 16'h00C3 || rx[7:0] !== 8'h00 || rx[31:24] !== 8'h00)
      fail($sformatf("40-bit read of MU gave 0x%010h, expected data 0x00C3 and zeros after it", rx[39:0]));
    spi_transfer(32, {32'h0, 1'b1, ADDR_CONST0, 8'h00, 16'h0000}, 20, rx);
    expect_register(ADDR_MU, 16'h00C3, 16'hFFFF, "read after a cut-short read");

    // Restore the reset values and start the datapath
    spi_write(ADDR_MU, reset_value(ADDR_MU));
    spi_write(ADDR_SLICE, reset_value(ADDR_SLICE));
    spi_write(ADDR_TRAIN_START, reset_value(ADDR_TRAIN_START));
    spi_write(ADDR_TRAIN_LEN, reset_value(ADDR_TRAIN_LEN));
    spi_write(ADDR_CTRL, 16'h0000);
    wait_clocks(SWEEP_CLOCKS + 64);
    spi_read(ADDR_STATUS, value);
    if ((value & (RUNNING | PHASE_CHOSEN)) != (RUNNING | PHASE_CHOSEN))
      fail($sformatf("SPI test: STATUS 0x%04h after CTRL = 0, expected RUNNING and read phase chosen", value));
    else
      note($sformatf("SPI test: STATUS 0x%04h with the datapath running", value));
  endtask

  // Run

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    end
    $finish;
  endtask

  initial begin : main
    real period_ns;
    real watchdog_us;

    // Settle every bench variable, since gate-level runs start them at random
    clk = 1'b0;
    rst_n = 1'b0;
    adc_clk = 1'b0;
    adc_data = 12'h000;
    adc_ovr = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 3'b000;
    failures = 0;
    clock_count = 0;
    sample_count = 0;
    symbol_count = 0;
    reg_count = 0;
    train_count = 0;
    restart_first = 0;
    restart_count = 0;
    restart_symbols = 0;
    has_overrange = 0;
    read_phase = 2'd0;
    read_phase_known = 0;
    adc_mode = ADC_RUN;
    adc_edges = 0;
    driven_line = NO_LINE;
    captured_line = NO_LINE;
    next_line = 0;
    source_on = 0;
    stop_after_line = NO_LINE;
    forced_overrange = 0;
    spi_write_time = 0;
    spi_back_to_back = 0;
    cs_high_since = 0;
    sclk_rise_time = 0;
    launch_reported = 0;
    out_armed = 0;
    out_clk_tracked = 0;
    last_out_clk_rise = 0;
    last_output_change = 0;
    irq_watch = 0;
    irq_expected = 0;
    miso_reported = 0;
    plan_reference = REF_NONE;
    plan_aligned = 0;
    plan_edge_floor = 0;
    plan_tolerance_ps = 0;
    plan_kind = RESET_NONE;
    stop_expected = 0;
    stop_deadline = 0;
    quiet = 1;
    quiet_until = 0;
    disturbed = 0;
    resync = 0;
    rx_state = RX_IDLE;
    starts = 0;
    start_reference = REF_NONE;
    start_aligned = 0;
    start_edge_floor = 0;
    start_tolerance_ps = 0;
    start_kind = RESET_NONE;
    start_resolved = 0;
    start_i0 = -1;
    start_e31 = -1;
    start_symbol = 0;
    start_sub = 0;
    start_last_value = 0;
    start_last_sos = 0;
    start_latency_first = 0;
    start_latency_count = 0;
    start_symbols_compared = 0;
    start_mismatches = 0;
    reference_symbols = 0;
    first_latency_known = 0;
    first_latency_ps = 0;
    epoch_latency_ps = 0;
    spacing_sum_ps = 0;
    spacing_count = 0;
    run_latency_min = 0;
    run_latency_max = 0;
    restarts_checked = 0;
    restarts_logged = 0;
    reset_shadow();

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("adc_phase_ps=%d", adc_phase_ps))
      adc_phase_ps = 2000;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 2000.0;
    show_values = $test$plusargs("show_values");
    if (!$value$plusargs("case=%s", case_name))
      case_name = (test_name == "constellations" || test_name == "overrange" || test_name == "resolution")
                ? test_name : "workload";
    period_ps = longint'(period_ns * 1000.0);
    adc_period_ps = 4 * period_ps;
    adc_phase_ps = adc_phase_ps % adc_period_ps;
    watchdog_ps = longint'(watchdog_us * 1.0e6);
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 1;
    note($sformatf("test %s, case %s, clk %0d ps, adc_clk %0d ps at +%0d ps, seed %0d", test_name, case_name,
                   period_ps, adc_period_ps, adc_phase_ps, seed));

    fork
      run_core_clock();
      run_adc_clock();
      begin
        #(watchdog_ps);
        fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":       test_stream(1, 0);
      "constellations": test_stream(0, 1);
      "overrange":      test_stream(0, 0);
      "resolution":     test_stream(0, 0);
      "resets":         test_resets();
      "fifo":           test_fifo();
      "spi":            test_spi();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
