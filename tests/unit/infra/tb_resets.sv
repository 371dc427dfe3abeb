// Reset sweeps across the clock crossings

`timescale 1ns/1ps

module tb_resets;

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_IRQ_EN      = 7'h03;
  localparam logic [6:0] ADDR_MU          = 7'h04;
  localparam logic [6:0] ADDR_SLICE       = 7'h05;
  localparam logic [6:0] ADDR_TRAIN_START = 7'h06;
  localparam logic [6:0] ADDR_TRAIN_LEN   = 7'h07;
  localparam logic [6:0] ADDR_CONST0      = 7'h08;
  localparam logic [6:0] ADDR_TRAIN_ADDR  = 7'h0c;

  localparam realtime CLK_PERIOD  = 7.5;
  localparam realtime ADC_PERIOD  = 30.0;
  localparam realtime SCLK_PERIOD = 100.0;
  localparam realtime PIN_LOW     = 200.0;
  localparam realtime CS_HIGH     = 50.0;
  localparam realtime NEVER       = 1.0e12;

  // Keep random reset edges off the 50 ps grid on which the monitors sample
  localparam realtime RESET_SKEW  = 0.013;

  localparam integer SAMPLES_AFTER = 8;

  // Clocks from a capture edge until the read pointer is back on the write side
  localparam integer FIFO_OFFSETS = 32;

  localparam integer KIND_PIN    = 0;
  localparam integer KIND_DP     = 1;
  localparam integer KIND_CAP    = 2;
  localparam integer KIND_BOTH   = 3;
  localparam integer KIND_CS     = 4;
  localparam integer KIND_PIN_CS = 5;

  logic        clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [11:0] adc_data = 12'd0;
  logic        adc_ovr = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        pulse_dp = 1'b0;
  logic        pulse_cap = 1'b0;
  logic        dp_request;
  logic        cap_request;

  logic        clk_adc;
  logic        clk_spi;
  logic        clk_soft;
  logic        clk_div2;
  logic        rst_clk_n;
  logic        rst_adc_n;
  logic        cap_clear;
  logic [1:0]  phase;
  logic [11:0] sample;
  logic        sample_ovr;
  logic [11:0] rd_sample;
  logic        rd_ovr;
  logic        rd_dropped;
  logic        rd_ready;
  logic        rd_pair;
  logic        wr_step;
  logic        flush;
  logic        rd_en;
  logic        dp_rst;
  logic        sweep;
  logic [7:0]  sweep_addr;
  logic        smp_valid;
  logic [15:0] smp_data;
  logic        running;
  logic [1:0]  read_phase;
  logic        phase_chosen;
  logic        ev_overflow;
  logic        ev_underflow;
  logic        ev_adc_ovr;

  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [15:0] req_data;
  logic        rsp_toggle;
  logic [15:0] rsp_data;
  logic        ctrl_dp_reset;
  logic        ctrl_cap_reset;
  logic [3:0]  mu_train;
  logic [3:0]  mu_track;
  logic [3:0]  step_shift;
  logic [3:0]  soft_shift;
  logic [7:0]  train_start;
  logic [7:0]  train_len;
  logic [63:0] constellation;
  logic        train_wr_req;
  logic [7:0]  train_wr_addr;
  logic [15:0] train_wr_data;
  logic        irq;

  // The short pulses stand in for a CTRL bit that is held for fewer clocks than SPI can make
  assign dp_request = ctrl_dp_reset || pulse_dp;
  assign cap_request = ctrl_cap_reset || pulse_cap;

  clock_reset u_clkrst (
    .clk            (clk),
    .adc_clk        (adc_clk),
    .spi_sclk       (spi_sclk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .ctrl_cap_reset (cap_request),
    .clk_adc        (clk_adc),
    .clk_spi        (clk_spi),
    .clk_soft       (clk_soft),
    .clk_div2       (clk_div2),
    .rst_clk_n      (rst_clk_n),
    .rst_adc_n      (rst_adc_n),
    .cap_clear      (cap_clear),
    .phase          (phase)
  );

  adc_capture u_capture (
    .clk_adc    (clk_adc),
    .rst_adc_n  (rst_adc_n),
    .cap_clear  (cap_clear),
    .adc_data   (adc_data),
    .adc_ovr    (adc_ovr),
    .sample     (sample),
    .sample_ovr (sample_ovr)
  );

  sample_fifo u_fifo (
    .clk_adc    (clk_adc),
    .rst_adc_n  (rst_adc_n),
    .cap_clear  (cap_clear),
    .wr_sample  (sample),
    .wr_ovr     (sample_ovr),
    .clk        (clk),
    .rst_clk_n  (rst_clk_n),
    .flush      (flush),
    .rd_en      (rd_en),
    .rd_sample  (rd_sample),
    .rd_ovr     (rd_ovr),
    .rd_dropped (rd_dropped),
    .rd_ready   (rd_ready),
    .rd_pair    (rd_pair),
    .wr_step    (wr_step)
  );

  frame_sequencer u_seq (
    .clk            (clk),
    .rst_clk_n      (rst_clk_n),
    .phase          (phase),
    .ctrl_dp_reset  (dp_request),
    .ctrl_cap_reset (cap_request),
    .rd_sample      (rd_sample),
    .rd_ovr         (rd_ovr),
    .rd_dropped     (rd_dropped),
    .rd_ready       (rd_ready),
    .rd_pair        (rd_pair),
    .wr_step        (wr_step),
    .flush          (flush),
    .rd_en          (rd_en),
    .dp_rst         (dp_rst),
    .sweep          (sweep),
    .sweep_addr     (sweep_addr),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .running        (running),
    .read_phase     (read_phase),
    .phase_chosen   (phase_chosen),
    .ev_overflow    (ev_overflow),
    .ev_underflow   (ev_underflow),
    .ev_adc_ovr     (ev_adc_ovr)
  );

  spi_slave u_spi (
    .clk_spi    (clk_spi),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_data   (req_data),
    .rsp_toggle (rsp_toggle),
    .rsp_data   (rsp_data)
  );

  config_regs u_regs (
    .clk            (clk),
    .rst_clk_n      (rst_clk_n),
    .scan_en        (1'b0),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .rsp_toggle     (rsp_toggle),
    .rsp_data       (rsp_data),
    .ev_overflow    (ev_overflow),
    .ev_underflow   (ev_underflow),
    .ev_adc_ovr     (ev_adc_ovr),
    .running        (running),
    .training       (1'b1),
    .read_phase     (read_phase),
    .phase_chosen   (phase_chosen),
    .ctrl_dp_reset  (ctrl_dp_reset),
    .ctrl_cap_reset (ctrl_cap_reset),
    .mu_train       (mu_train),
    .mu_track       (mu_track),
    .step_shift     (step_shift),
    .soft_shift     (soft_shift),
    .train_start    (train_start),
    .train_len      (train_len),
    .constellation  (constellation),
    .train_wr_req   (train_wr_req),
    .train_wr_addr  (train_wr_addr),
    .train_wr_data  (train_wr_data),
    .train_wr_ack   (1'b0),
    .irq            (irq)
  );

  // Short CTRL pulses: DP_RESET 16 clocks, CAP_RESET 3 adc_clk periods
  integer dp_clocks = 16;
  integer cap_clocks = 12;

  integer errors = 0;
  integer seed = 1;
  integer offset_ps = 1900;
  string  sweep_name = "fifo_pin";

  // Icarus misreads $isunknown of a concatenation, so reduce instead
  function automatic logic unknown(input logic [63:0] value);
    unknown = ((^value) === 1'bx);
  endfunction

  task automatic fail(input string what);
    errors = errors + 1;
    $display("FAIL at %0.1f ns: %s", $realtime, what);
  endtask

  task automatic expect16(input string what, input logic [15:0] got, input logic [15:0] want);
    if (got !== want) begin
      fail($sformatf("%s: read %04h, expected %04h", what, got, want));
    end
  endtask

  function automatic integer draw(input integer range);
    draw = {$random(seed)} % range;
  endfunction

  // Clocks: clk rises at 3.75 + 7.5 n, adc_clk at a chosen offset and a quarter of the rate
  always #3.75 clk = ~clk;

  initial begin
    void'($value$plusargs("adc_offset_ps=%d", offset_ps));
    #(offset_ps / 1000.0);
    forever begin
      adc_clk = 1'b1;
      #15;
      adc_clk = 1'b0;
      #15;
    end
  end

  function automatic integer clock_index(input realtime t);
    longint t_ps;
    t_ps = longint'(t * 1000.0);
    clock_index = integer'((t_ps - 3750 + 7499) / 7500);
  endfunction

  function automatic realtime clock_time(input integer index);
    clock_time = 3.75 + CLK_PERIOD * index;
  endfunction

  // Front end: a counting sample 5 ns after each edge, overrange only on the marked one
  integer      target_value = -1;
  logic        target_armed = 1'b0;
  logic        target_read = 1'b0;

  always @(posedge adc_clk) begin
    #5;
    adc_data <= adc_data + 12'd1;
    adc_ovr <= target_armed && (adc_data + 12'd1 == target_value[11:0]);
  end

  // Short CTRL pulses, in clock indices [from, until)
  integer clocks = -1;
  integer dp_from = -1;
  integer dp_until = -1;
  integer cap_from = -1;
  integer cap_until = -1;

  always @(posedge clk) begin
    clocks = clocks + 1;
    pulse_dp <= rst_n && clocks >= dp_from && clocks < dp_until;
    pulse_cap <= rst_n && clocks >= cap_from && clocks < cap_until;
  end

  // Register model
  logic [15:0] shadow [0:13];
  logic [2:0]  sticky_model = 3'd0;
  logic        chosen_model = 1'b0;
  logic [1:0]  phase_model = 2'd0;

  function automatic logic [15:0] field_mask(input logic [6:0] address);
    case (address)
      ADDR_ID:          field_mask = 16'hffff;
      ADDR_CTRL:        field_mask = 16'h0003;
      ADDR_IRQ_EN:      field_mask = 16'h0007;
      ADDR_MU, ADDR_SLICE, ADDR_TRAIN_START, ADDR_TRAIN_LEN, ADDR_TRAIN_ADDR:
                        field_mask = 16'h00ff;
      7'h08, 7'h09, 7'h0a, 7'h0b:
                        field_mask = 16'hffff;
      default:          field_mask = 16'h0000;
    endcase
  endfunction

  task automatic reset_shadow();
    for (int address = 0; address < 14; address++) begin
      shadow[address] = 16'h0000;
    end
    shadow[ADDR_ID] = 16'h5750;
    shadow[ADDR_CTRL] = 16'h0001;
    shadow[ADDR_MU] = 16'h0088;
    shadow[ADDR_SLICE] = 16'h0068;
    shadow[ADDR_TRAIN_START] = 16'h0010;
    shadow[ADDR_TRAIN_LEN] = 16'h0040;
    sticky_model = 3'd0;
    chosen_model = 1'b0;
  endtask

  function automatic logic [15:0] expected_read(input logic [6:0] address);
    if (address < 7'd14 && address != ADDR_STATUS) begin
      expected_read = shadow[address];
    end else begin
      expected_read = 16'h0000;
    end
  endfunction

  function automatic logic [15:0] status_value(input logic active);
    status_value = {3'd0, chosen_model, phase_model, active, active, 5'd0, sticky_model};
  endfunction

  // Load random register contents, as earlier writes would have left them
  task automatic randomize_registers();
    logic [15:0] value;
    @(negedge clk);
    value = $random(seed);
    u_regs.irq_en = value[2:0];
    shadow[ADDR_IRQ_EN] = {13'd0, value[2:0]};
    value = $random(seed);
    u_regs.mu_train = value[3:0];
    u_regs.mu_track = value[7:4];
    shadow[ADDR_MU] = {8'd0, value[7:0]};
    value = $random(seed);
    u_regs.step_shift = value[3:0];
    u_regs.soft_shift = value[7:4];
    shadow[ADDR_SLICE] = {8'd0, value[7:0]};
    value = $random(seed);
    u_regs.train_start = value[7:0];
    shadow[ADDR_TRAIN_START] = {8'd0, value[7:0]};
    value = $random(seed);
    u_regs.train_len = value[7:0];
    shadow[ADDR_TRAIN_LEN] = {8'd0, value[7:0]};
    for (int word = 0; word < 4; word++) begin
      value = $random(seed);
      u_regs.constellation[16 * word +: 16] = value;
      shadow[ADDR_CONST0 + word] = value;
    end
    value = $random(seed);
    u_regs.train_addr = value[7:0];
    shadow[ADDR_TRAIN_ADDR] = {8'd0, value[7:0]};
    value = $random(seed);
    u_regs.sticky = value[2:0];
    sticky_model = value[2:0];
  endtask

  // Compare the register outputs with the model
  task automatic check_ports(input string what);
    if ({mu_track, mu_train} != shadow[ADDR_MU][7:0]) fail({what, ": MU outputs"});
    if ({soft_shift, step_shift} != shadow[ADDR_SLICE][7:0]) fail({what, ": SLICE outputs"});
    if (train_start != shadow[ADDR_TRAIN_START][7:0]) fail({what, ": TRAIN_START output"});
    if (train_len != shadow[ADDR_TRAIN_LEN][7:0]) fail({what, ": TRAIN_LEN output"});
    if (constellation != {shadow[7'h0b], shadow[7'h0a], shadow[7'h09], shadow[7'h08]}) fail({what, ": CONST outputs"});
    if ({ctrl_cap_reset, ctrl_dp_reset} != shadow[ADDR_CTRL][1:0]) fail({what, ": CTRL outputs"});
    if (irq !== ((sticky_model & shadow[ADDR_IRQ_EN][2:0]) != 3'd0)) fail({what, ": irq"});
  endtask

  // Mode-0 host at 10 MHz. spi_cs_n falls at once, the first rising edge comes
  // half a period later, and spi_cs_n rises with the last falling edge. A stop
  // before that ends the frame there, and spi_cs_n stays low if asked.
  logic [63:0] spi_got;
  integer      spi_edges;
  logic        spi_cut;

  task automatic spi_frame(input logic [63:0] bits, input integer count, input realtime stop_at,
                           input logic raise_at_stop);
    realtime open_time;
    realtime end_time;
    realtime rise;
    open_time = $realtime;
    end_time = open_time + count * SCLK_PERIOD;
    spi_cut = (stop_at < end_time);
    if (spi_cut) begin
      end_time = stop_at;
    end
    spi_got = 64'd0;
    spi_edges = 0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < count; i++) begin
      rise = open_time + SCLK_PERIOD / 2 + i * SCLK_PERIOD;
      if (rise >= end_time) break;
      spi_mosi = bits[count - 1 - i];
      #(rise - $realtime);
      spi_got = {spi_got[62:0], spi_miso};
      spi_sclk = 1'b1;
      spi_edges = spi_edges + 1;
      if (rise + SCLK_PERIOD / 2 >= end_time) break;
      #(SCLK_PERIOD / 2);
      spi_sclk = 1'b0;
    end
    if (end_time > $realtime) begin
      #(end_time - $realtime);
    end
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    if (!spi_cut || raise_at_stop) begin
      spi_cs_n = 1'b1;
    end
  endtask

  task automatic spi_read(input logic [6:0] address, input realtime stop_at, input logic raise_at_stop,
                          output logic [15:0] data, output logic complete);
    spi_frame({32'd0, 1'b1, address, 8'h00, 16'h0000}, 32, stop_at, raise_at_stop);
    complete = !spi_cut;
    data = spi_got[15:0];
    if (complete && spi_got[31:16] != 16'd0) begin
      fail($sformatf("spi_miso not 0 during the command and dummy byte (%04h)", spi_got[31:16]));
    end
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data, input realtime stop_at,
                           input logic raise_at_stop, output logic complete);
    spi_frame({40'd0, 1'b0, address, data}, 24, stop_at, raise_at_stop);
    complete = (spi_edges == 24);
    if (complete && field_mask(address) != 16'h0000 && address != ADDR_ID) begin
      shadow[address] = data & field_mask(address);
    end
  endtask

  // Monitors start at the first rst_n, since the power-up state is random
  logic rst_seen = 1'b0;

  // spi_miso changes only with a rising spi_sclk edge, spi_cs_n or rst_n, and is 0 while deselected
  realtime last_rise = -1.0;
  realtime last_select = -1.0;

  always @(posedge spi_sclk) last_rise = $realtime;
  always @(spi_cs_n) last_select = $realtime;

  always @(spi_miso) begin
    if (rst_seen && rst_n && $realtime != last_rise && $realtime != last_select) begin
      fail("spi_miso changed away from a rising edge");
    end
    if (rst_seen && spi_cs_n && spi_miso) begin
      fail("spi_miso high while deselected");
    end
  end

  // Reset edges
  realtime rst_fall = -1.0e9;
  realtime rst_release = -1.0e9;
  realtime request_rise = -1.0e9;
  realtime reset_end = -1.0e9;
  realtime cap_rise = -1.0e9;
  realtime cap_fall = -1.0e9;
  logic    starting = 1'b0;
  integer  samples_after = 0;
  realtime epoch_latency = -1.0;
  realtime first_latency = -1.0;
  realtime restart_latency = 0.0;
  integer  restart_value = 0;

  logic restart_request;

  assign restart_request = dp_request || cap_request;

  always @(posedge restart_request) request_rise = $realtime;
  always @(negedge restart_request) reset_end = $realtime;

  always @(posedge cap_request) cap_rise = $realtime;
  always @(negedge cap_request) cap_fall = $realtime;

  always @(posedge dp_rst) begin
    starting = 1'b1;
    samples_after = 0;
  end

  // rst_n clears every domain at once
  always @(negedge rst_n) begin
    rst_seen = 1'b1;
    rst_fall = $realtime;
    dp_from = -1;
    dp_until = -1;
    cap_from = -1;
    cap_until = -1;
    pulse_dp <= 1'b0;
    pulse_cap <= 1'b0;
    reset_shadow();
    starting = 1'b1;
    samples_after = 0;
    epoch_latency = -1.0;
    #0.1;
    if (u_fifo.wr_bin != 4'd0 || u_fifo.rd_bin != 4'd0) fail("FIFO pointers not cleared at once by rst_n");
    if (sample != 12'd0 || sample_ovr) fail("capture stage not cleared at once by rst_n");
    if (running || smp_valid || phase_chosen || rd_ready || rd_pair) fail("read side not cleared at once by rst_n");
    if (spi_miso) fail("spi_miso not cleared by rst_n");
    check_ports("at rst_n");
  end

  always @(posedge rst_n) rst_release = $realtime;

  // Gray pointers move one bit at a time, except when cleared
  logic [3:0] wr_gray_last = 4'd0;
  logic [3:0] rd_gray_last = 4'd0;

  function automatic integer bits_changed(input logic [3:0] a, input logic [3:0] b);
    bits_changed = 0;
    for (int i = 0; i < 4; i++) begin
      bits_changed = bits_changed + (a[i] != b[i]);
    end
  endfunction

  always @(u_fifo.wr_gray) begin
    if (rst_seen && bits_changed(u_fifo.wr_gray, wr_gray_last) > 1 && !(u_fifo.wr_gray == 4'd0 && (cap_clear || !rst_adc_n))) begin
      fail($sformatf("write pointer jumped %b to %b", wr_gray_last, u_fifo.wr_gray));
    end
    wr_gray_last = u_fifo.wr_gray;
  end

  always @(u_fifo.rd_gray) begin
    if (rst_seen && bits_changed(u_fifo.rd_gray, rd_gray_last) > 1 && rst_clk_n) begin
      fail($sformatf("read pointer jumped %b to %b", rd_gray_last, u_fifo.rd_gray));
    end
    rd_gray_last = u_fifo.rd_gray;
  end

  // FIFO writes: note when each sample went in, and words that hold no captured sample
  realtime write_time [0:4095];
  logic    slot_real [0:7];
  logic    capture_real = 1'b0;
  integer  empty_words = 0;

  always @(posedge clk_adc) begin
    logic [3:0] pointer_before;
    realtime    edge_time;
    realtime    open_from;
    logic       held;
    logic       open;
    pointer_before = u_fifo.wr_bin;
    edge_time = $realtime;

    // Hold the write side while a reset is in force, accept at every edge once it has passed the synchronizer
    held = rst_seen && (!rst_n || (edge_time <= rst_release + ADC_PERIOD && rst_release > rst_fall - 1.0)
           || (edge_time >= cap_rise + 3 * ADC_PERIOD && (cap_request || edge_time <= cap_fall + 2 * ADC_PERIOD)));
    open_from = rst_release + 3 * ADC_PERIOD;
    if (cap_fall + 4 * ADC_PERIOD > open_from) begin
      open_from = cap_fall + 4 * ADC_PERIOD;
    end
    open = rst_seen && rst_n && !cap_request && edge_time > open_from && edge_time <= open_from + 8 * ADC_PERIOD;

    if (rst_adc_n && u_fifo.wr_en) begin
      slot_real[u_fifo.wr_bin[2:0]] = capture_real;
      if (capture_real) begin
        write_time[sample] = edge_time;
      end else begin
        empty_words = empty_words + 1;
      end
    end
    capture_real = rst_adc_n && !cap_clear;
    #0.5;
    if (held && (u_fifo.wr_bin != 4'd0 || sample != 12'd0 || sample_ovr)) begin
      fail($sformatf("write side not held in reset (pointer %0d, capture %03h)", u_fifo.wr_bin, sample));
    end
    if (open && rst_n) begin
      if (u_fifo.wr_bin != pointer_before + 4'd1) begin
        fail($sformatf("write side refused a sample %0.1f ns after its reset ended", edge_time - open_from));
      end
    end
  end

  // Reads: flags, passing on, latency and freshness
  integer  last_value = 0;
  integer  last_valid_clock = 0;

  always @(posedge clk) begin
    logic       read_before;
    logic [2:0] slot_before;
    integer     value;
    realtime    latency;
    read_before = rd_en;
    slot_before = u_fifo.rd_bin[2:0];
    #0.1;
    if (rst_seen) begin
      if (rst_clk_n && unknown({smp_valid, running, dp_rst, sweep, flush, rd_ready, rd_pair, phase_chosen, req_toggle,
                                rsp_toggle, ctrl_dp_reset, ctrl_cap_reset, irq, cap_clear, rst_adc_n})) begin
        fail("unknown control signal after reset");
      end
      if (flush && (rd_ready || rd_pair)) begin
        fail("FIFO flags not masked while the read side discards");
      end
      if ((dp_rst || sweep) && smp_valid) begin
        fail("sample passed on during the datapath reset or the sweep");
      end
      if (running && (ev_underflow || ev_overflow)) begin
        fail($sformatf("%s while running", ev_underflow ? "underflow" : "overflow"));
      end
      if (smp_valid) begin
        value = smp_data[11:0];
        latency = $realtime - 0.1 - write_time[value];
        if (!read_before) begin
          fail("read slot found the FIFO empty");
        end else if (!slot_real[slot_before]) begin
          fail("word from a cleared capture stage read as a sample");
        end
        if (starting) begin
          starting = 1'b0;
          restart_value = value;
          restart_latency = latency;
          if (write_time[value] < reset_end) begin
            fail($sformatf("stale sample %0d, written %0.1f ns before the reset ended", value, reset_end - write_time[value]));
          end
          if (epoch_latency < 0.0) begin
            epoch_latency = latency;
            if (first_latency < 0.0) begin
              first_latency = latency;
            end else if (latency > first_latency + CLK_PERIOD + 0.5 || latency < first_latency - CLK_PERIOD - 0.5) begin
              fail($sformatf("read %0.2f ns after its write after rst_n, %0.2f ns at bring-up", latency, first_latency));
            end
          end
        end else begin
          if (value != (last_value + 1) % 4096) begin
            fail($sformatf("expected sample %0d, read %0d", (last_value + 1) % 4096, value));
          end
          if (clocks - last_valid_clock != 4) begin
            fail($sformatf("smp_valid %0d clocks after the last", clocks - last_valid_clock));
          end
        end
        if (latency > epoch_latency + 0.5 || latency < epoch_latency - 0.5) begin
          fail($sformatf("sample %0d read %0.2f ns after its write, %0.2f ns at this start", value, latency, epoch_latency));
        end
        if (target_armed && value == target_value) begin
          target_read = 1'b1;
          sticky_model[2] = 1'b1;
        end
        last_value = value;
        last_valid_clock = clocks;
        samples_after = samples_after + 1;
      end
    end
  end

  // Wait for the datapath to run again and pass on some samples
  task automatic wait_restart(input string what);
    realtime limit;
    limit = $realtime + 8000.0;
    while (samples_after < SAMPLES_AFTER && $realtime < limit) begin
      @(posedge clk);
    end
    if (samples_after < SAMPLES_AFTER) begin
      fail({what, ": datapath did not start again"});
    end
    #1;
  endtask

  logic   chosen_before = 1'b0;
  integer pin_resets = 0;
  integer phase_changes = 0;
  integer phase_jumps = 0;

  // First transfers after rst_n: CTRL, then STATUS, then CTRL cleared to start
  task automatic after_pin_reset(input string what);
    logic [15:0] value;
    logic        complete;
    spi_read(ADDR_CTRL, NEVER, 1'b1, value, complete);
    expect16({what, ": CTRL in the first transfer after rst_n"}, value, 16'h0001);
    #(CS_HIGH);
    spi_read(ADDR_STATUS, NEVER, 1'b1, value, complete);
    if (value[12] != 1'b1) begin
      fail($sformatf("%s: read phase not chosen, STATUS %04h", what, value));
    end
    if (chosen_before) begin
      pin_resets = pin_resets + 1;
      phase_changes = phase_changes + (value[11:10] != phase_model);
      phase_jumps = phase_jumps + (value[11:10] - phase_model == 2'd2);
    end
    chosen_before = 1'b1;
    chosen_model = 1'b1;
    phase_model = value[11:10];
    expect16({what, ": STATUS after rst_n"}, value, status_value(1'b0));
    #(CS_HIGH);
    spi_write(ADDR_CTRL, 16'h0000, NEVER, 1'b1, complete);
    #(CS_HIGH);
  endtask

  // Final state after a restart
  task automatic check_after(input string what);
    logic [15:0] value;
    logic        complete;
    wait_restart(what);
    check_ports(what);
    spi_read(ADDR_STATUS, NEVER, 1'b1, value, complete);
    expect16({what, ": STATUS once running"}, value, status_value(1'b1));
    #(CS_HIGH);
  endtask

  function automatic string kind_name(input integer kind);
    case (kind)
      KIND_PIN:    kind_name = "rst_n";
      KIND_DP:     kind_name = "DP_RESET";
      KIND_CAP:    kind_name = "CAP_RESET";
      KIND_BOTH:   kind_name = "DP_RESET and CAP_RESET";
      KIND_CS:     kind_name = "spi_cs_n";
      default:     kind_name = "rst_n and spi_cs_n";
    endcase
  endfunction

  // A sample crosses adc_clk to clk while a reset starts at a clock offset from its capture edge
  integer cut_count = 0;
  integer read_count = 0;

  task automatic fifo_trial(input integer kind, input logic short_pulse, input integer offset);
    integer      lead;
    integer      hit_clock;
    realtime     capture_time;
    realtime     hit_time;
    realtime     delta;
    logic [15:0] bits;
    logic [15:0] value;
    logic        complete;
    string       what;

    // Start from random registers and a random FIFO position
    randomize_registers();
    repeat (draw(8)) @(posedge adc_clk);

    // Mark the sample that the reset meets
    lead = (kind != KIND_PIN && !short_pulse) ? 90 : 4;
    @(posedge adc_clk);
    target_value = (adc_data + lead) % 4096;
    capture_time = $realtime + lead * ADC_PERIOD;
    target_armed = 1'b1;
    target_read = 1'b0;
    hit_clock = clock_index(capture_time) + offset;
    hit_time = clock_time(hit_clock);
    what = $sformatf("%s at clock %0d of sample %0d", kind_name(kind), offset, target_value);
    bits = (kind == KIND_DP) ? 16'h0001 : (kind == KIND_CAP) ? 16'h0002 : 16'h0003;

    if (kind == KIND_PIN) begin
      delta = RESET_SKEW + 0.2 + draw(70) / 10.0;
      #(hit_time + delta - $realtime);
      rst_n = 1'b0;
      #(PIN_LOW);
      rst_n = 1'b1;
      after_pin_reset(what);
    end else if (short_pulse) begin
      if (kind != KIND_CAP) begin
        dp_from = hit_clock;
        dp_until = hit_clock + dp_clocks;
      end
      if (kind != KIND_DP) begin
        cap_from = hit_clock;
        cap_until = hit_clock + cap_clocks;
      end
      #(clock_time(hit_clock + ((kind == KIND_CAP || (kind == KIND_BOTH && cap_clocks > dp_clocks)) ? cap_clocks : dp_clocks))
        + 0.5 - $realtime);
      spi_read(ADDR_STATUS, NEVER, 1'b1, value, complete);
      expect16({what, ": STATUS in the sweep"}, value, status_value(1'b0));
      #(CS_HIGH);
    end else begin
      // Set and clear with two writes in a row, timed so the bit rises at the chosen clock
      #(hit_time - 18.75 - 2350.0 - $realtime);
      spi_write(ADDR_CTRL, bits, NEVER, 1'b1, complete);
      #(CS_HIGH);
      spi_write(ADDR_CTRL, 16'h0000, NEVER, 1'b1, complete);
      #(CS_HIGH);
      spi_read(ADDR_STATUS, NEVER, 1'b1, value, complete);
      expect16({what, ": STATUS in the sweep"}, value, status_value(1'b0));
      #(CS_HIGH);
      if (clock_index(request_rise) != hit_clock) begin
        fail($sformatf("%s: bench error, CTRL bit rose at clock %0d", what, clock_index(request_rise) - hit_clock + offset));
      end
    end

    check_after(what);
    if (target_read) begin
      read_count = read_count + 1;
    end else begin
      cut_count = cut_count + 1;
    end
    $display("  clock %2d: sample %4d %s, restart read %4d at %0.2f ns", offset, target_value,
             target_read ? "read before the reset" : "cut", restart_value, restart_latency);
    dp_from = -1;
    dp_until = -1;
    cap_from = -1;
    cap_until = -1;
    target_armed = 1'b0;
  endtask

  // A second reset at a clock offset from a short CAP_RESET, while the bit crosses into adc_clk
  task automatic capsync_trial(input integer kind, input integer offset);
    integer      cap_clock;
    integer      hit_clock;
    realtime     delta;
    logic [15:0] value;
    logic        complete;
    string       what;

    randomize_registers();
    repeat (draw(8)) @(posedge adc_clk);
    #(draw(30));
    cap_clock = clock_index($realtime + 20.0);
    hit_clock = cap_clock + offset;
    cap_from = cap_clock;
    cap_until = cap_clock + cap_clocks;
    what = $sformatf("%s at clock %0d of a CAP_RESET", kind_name(kind), offset);

    if (kind == KIND_PIN) begin
      delta = RESET_SKEW + 0.2 + draw(70) / 10.0;
      #(clock_time(hit_clock) + delta - $realtime);
      rst_n = 1'b0;
      #(PIN_LOW);
      rst_n = 1'b1;
      after_pin_reset(what);
    end else begin
      dp_from = hit_clock;
      dp_until = hit_clock + dp_clocks;
      #(clock_time((offset + dp_clocks > cap_clocks) ? hit_clock + dp_clocks : cap_clock + cap_clocks) + 0.5 - $realtime);
      spi_read(ADDR_STATUS, NEVER, 1'b1, value, complete);
      expect16({what, ": STATUS in the sweep"}, value, status_value(1'b0));
      #(CS_HIGH);
    end

    check_after(what);
    $display("  clock %2d: restart read %4d at %0.2f ns", offset, restart_value, restart_latency);
    dp_from = -1;
    dp_until = -1;
    cap_from = -1;
    cap_until = -1;
  endtask

  // An SPI transfer crosses into clk and back while a reset starts at an offset from its launching edge
  integer open_count = 0;
  integer spi_count = 0;

  function automatic logic [6:0] random_register();
    case (draw(10))
      0:       random_register = ADDR_IRQ_EN;
      1:       random_register = ADDR_MU;
      2:       random_register = ADDR_SLICE;
      3:       random_register = ADDR_TRAIN_START;
      4:       random_register = ADDR_TRAIN_LEN;
      5:       random_register = 7'h08;
      6:       random_register = 7'h09;
      7:       random_register = 7'h0a;
      8:       random_register = 7'h0b;
      default: random_register = ADDR_TRAIN_ADDR;
    endcase
  endfunction

  function automatic logic [6:0] random_readable(input logic [6:0] other);
    logic [6:0] address;
    address = other;
    while (address == other) begin
      case (draw(4))
        0:       address = ADDR_ID;
        1:       address = 7'h40 + draw(64);
        default: address = random_register();
      endcase
    end
    random_readable = address;
  endfunction

  task automatic spi_trial(input integer kind, input logic write_first, input logic on_sclk, input integer offset);
    logic [6:0]  address;
    logic [6:0]  second;
    logic [6:0]  third;
    logic [15:0] data;
    logic [15:0] value;
    logic [15:0] expected;
    logic        complete;
    logic        cut_first;
    logic        pulses;
    logic        host_cut;
    realtime     open_time;
    realtime     launch;
    realtime     reset_time;
    realtime     rise_time;
    integer      hit_clock;
    string       what;

    pulses = (kind == KIND_DP || kind == KIND_CAP || kind == KIND_BOTH);
    randomize_registers();
    if (pulses) begin
      while (!running) @(posedge clk);
    end

    // Pick the transfers: the one under test, the next one, and a check after the reset
    address = write_first ? random_register() : (pulses ? ADDR_STATUS : random_readable(7'h7f));
    data = $random(seed);
    second = write_first ? address : random_readable(address);
    third = write_first ? address : random_readable(second);

    @(negedge clk);
    #(draw(75) / 10.0);
    open_time = $realtime;
    launch = open_time + (write_first ? 2350.0 : 750.0);
    if (!on_sclk) begin
      reset_time = launch + offset * CLK_PERIOD + RESET_SKEW + 0.2 + draw(70) / 10.0;
    end else if (write_first) begin
      reset_time = launch + 1.5 * SCLK_PERIOD + (offset - 1) * SCLK_PERIOD + 25.0 + RESET_SKEW;
    end else begin
      reset_time = launch + offset * SCLK_PERIOD + 25.0 + RESET_SKEW;
    end
    what = $sformatf("%s %0.1f ns after the %s of %s %02h", kind_name(kind), reset_time - launch,
                     write_first ? "24th edge" : "8th edge", write_first ? "a write to" : "a read of", address);

    // Schedule CTRL pulses, or let the host stop at the reset
    if (pulses) begin
      hit_clock = clock_index(reset_time);
      rise_time = clock_time(hit_clock);
      if (kind != KIND_CAP) begin
        dp_from = hit_clock;
        dp_until = hit_clock + dp_clocks;
      end
      if (kind != KIND_DP) begin
        cap_from = hit_clock;
        cap_until = hit_clock + cap_clocks;
      end
      reset_time = NEVER;
    end

    // Transfer under test
    if (write_first) begin
      spi_write(address, data, reset_time, kind != KIND_PIN, complete);
    end else begin
      spi_read(address, reset_time, kind != KIND_PIN, value, complete);
      if (complete && !pulses) begin
        expect16({what, ": read under test"}, value, expected_read(address));
      end else if (complete) begin
        // RUNNING is 1 up to the reset and 0 after it; near the 8th edge either is taken
        expected = status_value(1'b1);
        if ({value[15:10], value[7:0]} != {expected[15:10], expected[7:0]}) begin
          fail($sformatf("%s: STATUS %04h, expected %04h apart from bits 9:8", what, value, expected));
        end
        if (rise_time <= launch - 2 * CLK_PERIOD && value[9:8] != 2'b00) begin
          fail($sformatf("%s: RUNNING read while the datapath was already in reset", what));
        end else if (rise_time >= launch + 10 * CLK_PERIOD && value[9:8] != 2'b11) begin
          fail($sformatf("%s: RUNNING lost by a reset after the request", what));
        end else if (value[9:8] == 2'b01 || value[9:8] == 2'b10) begin
          fail($sformatf("%s: TRAINING and RUNNING differ", what));
        end else if (rise_time > launch - 2 * CLK_PERIOD && rise_time < launch + 10 * CLK_PERIOD) begin
          open_count = open_count + 1;
          $display("    STATUS read with a reset %0.1f ns from its 8th edge gave RUNNING %0d", rise_time - launch, value[8]);
        end
      end
    end
    cut_first = !complete;
    host_cut = spi_cut;

    // Next transfer, unless the reset came first or the host is not cut at all
    if (!host_cut && !pulses) begin
      if (reset_time < $realtime + CS_HIGH) begin
        #(reset_time - $realtime);
      end else begin
        #(CS_HIGH);
        spi_read(second, reset_time, kind != KIND_PIN, value, complete);
        host_cut = spi_cut;
        if (complete) begin
          expect16({what, ": next read"}, value, expected_read(second));
        end
        if (!host_cut && reset_time != NEVER) begin
          #(reset_time - $realtime);
        end
      end
    end

    // The reset itself, then an access in its first cycle
    if (kind == KIND_PIN || kind == KIND_PIN_CS) begin
      if (kind == KIND_PIN_CS) spi_cs_n = 1'b1;
      rst_n = 1'b0;
      #(PIN_LOW);
      rst_n = 1'b1;
      if (spi_cs_n == 1'b0) begin
        spi_cs_n = 1'b1;
        #(CS_HIGH);
      end
    end else if (kind == KIND_CS) begin
      spi_cs_n = 1'b1;
      #(CS_HIGH);
    end else begin
      #(CS_HIGH);
    end
    spi_read(third, NEVER, 1'b1, value, complete);
    expect16({what, ": first read after the reset"}, value, expected_read(third));
    #(CS_HIGH);
    check_ports(what);
    $display("  %s: %s", what, cut_first ? "transfer cut" : "transfer complete");
    spi_count = spi_count + 1;
    dp_from = -1;
    dp_until = -1;
    cap_from = -1;
    cap_until = -1;
  endtask

  // Power up with random flops, so that a missing reset shows as a wrong value rather than as X.
  // The reset synchronizers start released and the SPI shift flops stay cleared by spi_cs_n, because
  // a flop cannot hold a random value while its asynchronous reset is asserted.
  task automatic randomize_flops();
    u_spi.req_toggle = $random(seed);
    u_spi.req_write = $random(seed);
    u_spi.req_addr = $random(seed);
    u_spi.req_data = $random(seed);
    u_spi.u_rsp_sync.stage1 = $random(seed);
    u_spi.u_rsp_sync.stage2 = $random(seed);
    u_regs.u_req_sync.stage1 = $random(seed);
    u_regs.u_req_sync.stage2 = $random(seed);
    u_regs.req_seen = $random(seed);
    u_regs.rsp_toggle = $random(seed);
    u_regs.rsp_data = $random(seed);
    u_regs.ctrl_dp_reset = $random(seed);
    u_regs.ctrl_cap_reset = $random(seed);
    u_regs.train_wr_req = $random(seed);
    u_regs.irq = $random(seed);
    u_clkrst.phase = $random(seed);
    u_clkrst.u_rst_clk.stage1 = 1'b1;
    u_clkrst.u_rst_clk.stage2 = 1'b1;
    u_clkrst.u_rst_adc.stage1 = 1'b1;
    u_clkrst.u_rst_adc.stage2 = 1'b1;
    u_clkrst.u_cap_sync.stage1 = $random(seed);
    u_clkrst.u_cap_sync.stage2 = $random(seed);
    u_capture.sample = $random(seed);
    u_capture.sample_ovr = $random(seed);
    u_fifo.wr_bin = $random(seed);
    u_fifo.wr_gray = $random(seed);
    u_fifo.dropped = $random(seed);
    u_fifo.rd_bin = $random(seed);
    u_fifo.rd_gray = $random(seed);
    u_fifo.g_wr_sync[0].u_sync.stage1 = $random(seed);
    u_fifo.g_wr_sync[1].u_sync.stage1 = $random(seed);
    u_fifo.g_wr_sync[2].u_sync.stage1 = $random(seed);
    u_fifo.g_wr_sync[3].u_sync.stage1 = $random(seed);
    u_fifo.g_wr_sync[0].u_sync.stage2 = $random(seed);
    u_fifo.g_wr_sync[1].u_sync.stage2 = $random(seed);
    u_fifo.g_wr_sync[2].u_sync.stage2 = $random(seed);
    u_fifo.g_wr_sync[3].u_sync.stage2 = $random(seed);
    u_fifo.g_rd_sync[0].u_sync.stage1 = $random(seed);
    u_fifo.g_rd_sync[1].u_sync.stage1 = $random(seed);
    u_fifo.g_rd_sync[2].u_sync.stage1 = $random(seed);
    u_fifo.g_rd_sync[3].u_sync.stage1 = $random(seed);
    u_fifo.g_rd_sync[0].u_sync.stage2 = $random(seed);
    u_fifo.g_rd_sync[1].u_sync.stage2 = $random(seed);
    u_fifo.g_rd_sync[2].u_sync.stage2 = $random(seed);
    u_fifo.g_rd_sync[3].u_sync.stage2 = $random(seed);
    for (int word = 0; word < 8; word++) begin
      u_fifo.mem[word] = $random(seed);
    end
    u_seq.dp_hold = $random(seed);
    u_seq.dp_rst = $random(seed);
    u_seq.sweep = $random(seed);
    u_seq.sweep_addr = $random(seed);
    u_seq.phase_chosen = $random(seed);
    u_seq.read_phase = $random(seed);
    u_seq.running = $random(seed);
    u_seq.smp_valid = $random(seed);
    u_seq.smp_data = $random(seed);
    u_seq.ev_underflow = $random(seed);
    u_seq.ev_overflow = $random(seed);
    u_seq.ev_adc_ovr = $random(seed);
    randomize_registers();
  endtask

  // Bring-up: rst_n, STATUS, then CTRL cleared
  task automatic bring_up();
    rst_n = 1'b0;
    #(PIN_LOW);
    rst_n = 1'b1;
    after_pin_reset("bring-up");
    wait_restart("bring-up");
    $display("  bring-up: read phase %0d, sample read %0.2f ns after its write", phase_model, epoch_latency);
  endtask

  initial begin
    logic [15:0] value;
    logic        complete;
    void'($value$plusargs("sweep=%s", sweep_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("dp_clocks=%d", dp_clocks));
    void'($value$plusargs("cap_clocks=%d", cap_clocks));
    $display("tb_resets: sweep %s, adc_clk offset %0d ps, seed %0d", sweep_name, offset_ps, seed);
    for (int i = 0; i < 4096; i++) begin
      write_time[i] = -1.0e9;
    end
    for (int i = 0; i < 8; i++) begin
      slot_real[i] = 1'b0;
    end
    reset_shadow();
    randomize_flops();
    bring_up();

    // Sample crossing, resets from every clock of the transfer to its return on the write side
    if (sweep_name.substr(0, 4) == "fifo_") begin
      $display("  reset at each of %0d clocks from the capture edge of a sample", FIFO_OFFSETS);
      for (int offset = 0; offset < FIFO_OFFSETS; offset++) begin
        if (sweep_name == "fifo_pin") fifo_trial(KIND_PIN, 1'b0, offset);
        else if (sweep_name == "fifo_dp") fifo_trial(KIND_DP, 1'b0, offset);
        else if (sweep_name == "fifo_cap") fifo_trial(KIND_CAP, 1'b0, offset);
        else if (sweep_name == "fifo_both") fifo_trial(KIND_BOTH, 1'b0, offset);
        else if (sweep_name == "fifo_dp_short") fifo_trial(KIND_DP, 1'b1, offset);
        else if (sweep_name == "fifo_cap_short") fifo_trial(KIND_CAP, 1'b1, offset);
        else if (sweep_name == "fifo_both_short") fifo_trial(KIND_BOTH, 1'b1, offset);
        else fail({"unknown sweep ", sweep_name});
      end
      $display("  summary: %0d offsets, %0d samples cut, %0d read before the reset, cleared capture words written %0d",
               FIFO_OFFSETS, cut_count, read_count, empty_words);
      if (cut_count == 0 || read_count == 0) fail("sweep did not reach both outcomes");
    end

    // CAP_RESET synchronizer, a second reset in each clock of its rise and fall
    if (sweep_name == "capsync_pin" || sweep_name == "capsync_dp") begin
      $display("  reset at each clock from one before a CAP_RESET to 27 after it");
      for (int offset = -1; offset < 28; offset++) begin
        capsync_trial(sweep_name == "capsync_pin" ? KIND_PIN : KIND_DP, offset);
      end
      $display("  summary: 29 offsets, cleared capture words written %0d", empty_words);
    end

    // SPI request and response, from the launching edge until the answer is back
    if (sweep_name.substr(0, 3) == "spi_") begin
      integer first_kind;
      integer last_kind;
      first_kind = KIND_DP;
      last_kind = KIND_BOTH;
      if (sweep_name == "spi_pin") begin
        first_kind = KIND_PIN;
        last_kind = KIND_PIN;
      end else if (sweep_name == "spi_cs") begin
        first_kind = KIND_CS;
        last_kind = KIND_CS;
      end else if (sweep_name == "spi_pin_cs") begin
        first_kind = KIND_PIN_CS;
        last_kind = KIND_PIN_CS;
      end else if (sweep_name != "spi_dp") begin
        fail({"unknown sweep ", sweep_name});
      end
      $display("  reset at each clock from the launching edge and at each spi_sclk edge until the answer is back");
      for (int kind = first_kind; kind <= last_kind; kind++) begin
        for (int offset = (sweep_name == "spi_dp") ? -3 : -1; offset < 12; offset++) begin
          spi_trial(kind, 1'b1, 1'b0, offset);
          spi_trial(kind, 1'b0, 1'b0, offset);
        end
        for (int offset = 1; offset <= 3; offset++) begin
          spi_trial(kind, 1'b1, 1'b1, offset);
        end
        for (int offset = 1; offset <= 8; offset++) begin
          spi_trial(kind, 1'b0, 1'b1, offset);
        end
      end
      $display("  summary: %0d transfers", spi_count);
      if (sweep_name == "spi_dp") begin
        $display("  summary: %0d STATUS reads met a reset within the crossing", open_count);
      end

      // No transfer is taken while rst_n is low
      if (sweep_name == "spi_pin") begin
        $display("  write frame entirely inside rst_n");
        @(negedge clk);
        rst_n = 1'b0;
        #(CS_HIGH);
        spi_write(ADDR_MU, 16'h0011, NEVER, 1'b1, complete);
        shadow[ADDR_MU] = 16'h0088;
        #(CS_HIGH);
        spi_read(ADDR_ID, NEVER, 1'b1, value, complete);
        if (spi_got != 64'd0) fail("spi_miso driven during rst_n");
        #(CS_HIGH);
        rst_n = 1'b1;
        spi_read(ADDR_MU, NEVER, 1'b1, value, complete);
        expect16("MU after a write inside rst_n", value, 16'h0088);
      end
    end

    if (pin_resets > 0) begin
      $display("  summary: STATUS read phase changed after %0d of %0d rst_n pulses, by two in %0d", phase_changes,
               pin_resets, phase_jumps);
    end
    if (errors == 0) begin
      $display("tb_resets PASS");
    end else begin
      $display("tb_resets FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("tb_resets FAIL (watchdog)");
    $finish;
  end

endmodule
