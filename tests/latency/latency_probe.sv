// Latency probe for the chip testbench

// Bound into the testbench for the latency report only. Sign-off's bench runs
// never include it, because a bench there may not reach inside dut.
module latency_probe;

  localparam int STAGES = 8;
  localparam int SYMBOLS = 64;

  // Stage boundaries crossed by sample 32s+31, in order
  // 0 FIFO read, 1 to 4 level outputs, 5 last history word, 6 soft value of
  // subchannel 31, 7 out_clk edge at which the host takes it
  string stage_name [0:STAGES-1] = '{"fifo", "level1", "level2", "level3", "level4", "level5", "equalizer",
                                     "formatter_pads"};

  wire       clk = gaura_wpmr_tb.dut.u_core.clk;
  wire       clk_adc = gaura_wpmr_tb.dut.u_core.clk_adc;
  wire       dp_rst = gaura_wpmr_tb.dut.u_core.dp_rst;
  wire       fifo_write = gaura_wpmr_tb.dut.u_core.u_fifo.wr_en;
  wire [2:0] write_slot = gaura_wpmr_tb.dut.u_core.u_fifo.wr_bin[2:0];
  wire [2:0] read_slot = gaura_wpmr_tb.dut.u_core.u_fifo.rd_bin[2:0];
  wire       take = gaura_wpmr_tb.dut.u_core.u_seq.take;
  wire       read = gaura_wpmr_tb.dut.u_core.u_seq.rd_en;
  wire       level1 = gaura_wpmr_tb.dut.u_core.u_tree.l1_valid;
  wire       level2 = gaura_wpmr_tb.dut.u_core.u_tree.l2_valid;
  wire       level3 = gaura_wpmr_tb.dut.u_core.u_tree.l3_valid;
  wire       level4 = gaura_wpmr_tb.dut.u_core.u_tree.l4_valid;
  wire       history_last = gaura_wpmr_tb.dut.u_core.hist_valid && gaura_wpmr_tb.dut.u_core.hist_last;
  wire       soft_last = gaura_wpmr_tb.dut.u_core.soft_valid && gaura_wpmr_tb.dut.u_core.soft_k == 5'd31;
  wire       out_clk = gaura_wpmr_tb.out_clk;
  wire       out_valid = gaura_wpmr_tb.out_valid;

  longint slot_written [0:7];
  longint written [0:SYMBOLS-1];
  longint crossed [0:SYMBOLS-1][0:STAGES-1];
  longint first_step [0:STAGES-1];
  int     samples;
  int     level_outputs [1:4];
  int     history_symbols;
  int     soft_symbols;
  int     values;
  int     starts;
  int     symbols;
  int     differing;
  int     unplaced;

  function automatic real clocks(longint ps);
    return real'(ps) / real'(gaura_wpmr_tb.period_ps);
  endfunction

  function automatic void clear_counts();
    samples = 0;
    level_outputs = '{0, 0, 0, 0};
    history_symbols = 0;
    soft_symbols = 0;
    values = 0;
  endfunction

  // Print one line for the start that ends, with the breakdown of its first symbol
  function automatic void report_start();
    string line;
    longint total;
    if (symbols == 0)
      return;
    total = 0;
    line = "";
    for (int stage = 0; stage < STAGES; stage++) begin
      line = {line, $sformatf(" %s %0.4f", stage_name[stage], clocks(first_step[stage]))};
      total += first_step[stage];
    end
    $display("PROBE start %0d symbols %0d differing %0d unplaced %0d%s total %0.4f", starts, symbols, differing,
             unplaced, line, clocks(total));
    symbols = 0;
    differing = 0;
    unplaced = 0;
  endfunction

  // Compare a finished symbol with the first of its start
  function automatic void finish_symbol(int symbol, longint taken);
    int entry;
    longint previous;
    longint step;
    bit same;
    entry = symbol % SYMBOLS;
    crossed[entry][STAGES-1] = taken;
    if (written[entry] < 0) begin
      unplaced++;
      return;
    end
    same = 1;
    previous = written[entry];
    for (int stage = 0; stage < STAGES; stage++) begin
      step = crossed[entry][stage] - previous;
      if (symbols == 0)
        first_step[stage] = step;
      else if (step != first_step[stage])
        same = 0;
      previous = crossed[entry][stage];
    end
    if (!same)
      differing++;
    symbols++;
  endfunction

  initial begin
    starts = 0;
    symbols = 0;
    differing = 0;
    unplaced = 0;
    clear_counts();
  end

  // Note the time of each FIFO write by slot
  always @(posedge clk_adc) begin
    if (fifo_write === 1'b1)
      slot_written[write_slot] = $time;
  end

  // Follow sample 32s+31 through the clk domain
  always @(posedge clk) begin
    if (dp_rst === 1'b1) begin
      if (samples > 0) begin
        report_start();
        clear_counts();
      end
    end else begin
      if (take === 1'b1) begin
        if (samples == 0)
          starts++;
        if (samples % 32 == 31) begin
          written[(samples / 32) % SYMBOLS] = (read === 1'b1) ? slot_written[read_slot] : -1;
          crossed[(samples / 32) % SYMBOLS][0] = $time;
        end
        samples++;
      end
      if (level1 === 1'b1) begin
        if (level_outputs[1] % 16 == 15)
          crossed[(level_outputs[1] / 16) % SYMBOLS][1] = $time;
        level_outputs[1]++;
      end
      if (level2 === 1'b1) begin
        if (level_outputs[2] % 16 == 15)
          crossed[(level_outputs[2] / 16) % SYMBOLS][2] = $time;
        level_outputs[2]++;
      end
      if (level3 === 1'b1) begin
        if (level_outputs[3] % 16 == 15)
          crossed[(level_outputs[3] / 16) % SYMBOLS][3] = $time;
        level_outputs[3]++;
      end
      if (level4 === 1'b1) begin
        if (level_outputs[4] % 16 == 15)
          crossed[(level_outputs[4] / 16) % SYMBOLS][4] = $time;
        level_outputs[4]++;
      end
      if (history_last === 1'b1) begin
        crossed[history_symbols % SYMBOLS][5] = $time;
        history_symbols++;
      end
      if (soft_last === 1'b1) begin
        crossed[soft_symbols % SYMBOLS][6] = $time;
        soft_symbols++;
      end
    end
  end

  // Count the values that the host takes
  always @(posedge out_clk) begin
    if (dp_rst !== 1'b1 && samples > 0 && out_valid === 1'b1) begin
      if (values % 32 == 31)
        finish_symbol(values / 32, $time);
      values++;
    end
  end

  final report_start();

endmodule

bind gaura_wpmr_tb latency_probe u_latency_probe ();
