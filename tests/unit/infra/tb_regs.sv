// Register access against the sequencer and the slicer

`timescale 1ns/1ps

module tb_regs;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        rst_clk_n;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic [1:0]  phase;

  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [15:0] req_data;
  logic        rsp_toggle;
  logic [15:0] rsp_data;

  logic        rd_ovr = 1'b0;
  logic        rd_dropped = 1'b0;
  logic        rd_ready = 1'b1;
  logic        wr_step = 1'b0;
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
  logic        seq_overflow;
  logic        seq_underflow;
  logic        seq_adc_ovr;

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
  logic        train_wr_ack;
  logic        irq;

  logic        symbol_start;
  logic [3:0]  mu;
  logic        training;
  logic        soft_valid;
  logic [7:0]  soft_data;
  logic [4:0]  soft_k;
  logic        error_write;
  logic [4:0]  error_k;
  logic [15:0] error_data;

  // Clock and reset
  always #3.75 clk = ~clk;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_clk_n)
  );

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Host side
  spi_slave u_spi (
    .clk_spi    (spi_sclk),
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

  // Events from the sequencer, and from the bench in the clock of a STATUS write when asked for
  logic [2:0] event_pulse = 3'd0;
  logic [2:0] collide_bits = 3'd0;
  logic [2:0] events;

  assign events = {seq_adc_ovr, seq_underflow, seq_overflow} | event_pulse
                | ((u_regs.write_act && u_regs.req_addr == 7'h02) ? collide_bits : 3'd0);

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
    .ev_overflow    (events[0]),
    .ev_underflow   (events[1]),
    .ev_adc_ovr     (events[2]),
    .running        (running),
    .training       (training),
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
    .train_wr_ack   (train_wr_ack),
    .irq            (irq)
  );

  // Datapath control, with a FIFO that always holds samples
  frame_sequencer u_seq (
    .clk            (clk),
    .rst_clk_n      (rst_clk_n),
    .phase          (phase),
    .ctrl_dp_reset  (ctrl_dp_reset),
    .ctrl_cap_reset (ctrl_cap_reset),
    .rd_sample      (12'd0),
    .rd_ovr         (rd_ovr),
    .rd_dropped     (rd_dropped),
    .rd_ready       (rd_ready),
    .rd_pair        (1'b1),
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
    .ev_overflow    (seq_overflow),
    .ev_underflow   (seq_underflow),
    .ev_adc_ovr     (seq_adc_ovr)
  );

  // Start a slicer symbol every frame, as the equalizer does
  logic [6:0] frame_clock;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      frame_clock <= 7'd0;
    end else if (!running) begin
      frame_clock <= 7'd0;
    end else begin
      frame_clock <= frame_clock + 7'd1;
    end
  end

  assign symbol_start = running && frame_clock == 7'd9;

  pam_slicer u_slicer (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .dp_rst        (dp_rst),
    .scan_en       (1'b0),
    .start         (symbol_start),
    .y             (16'd0),
    .mu_train      (mu_train),
    .mu_track      (mu_track),
    .step_shift    (step_shift),
    .soft_shift    (soft_shift),
    .train_start   (train_start),
    .train_len     (train_len),
    .constellation (constellation),
    .train_wr_req  (train_wr_req),
    .train_wr_addr (train_wr_addr),
    .train_wr_data (train_wr_data),
    .train_wr_ack  (train_wr_ack),
    .mu            (mu),
    .training      (training),
    .soft_valid    (soft_valid),
    .soft_data     (soft_data),
    .soft_k        (soft_k),
    .error_write   (error_write),
    .error_k       (error_k),
    .error_data    (error_data)
  );

  integer errors = 0;

  task automatic fail(input string what);
    errors = errors + 1;
    $display("FAIL at %0.1f ns: %s", $realtime, what);
  endtask

  task automatic expect16(input string what, input logic [15:0] got, input logic [15:0] want);
    if (got !== want) begin
      fail($sformatf("%s: read %04h, expected %04h", what, got, want));
    end
  endtask

  // Check that a slicer read of TRAIN is never displaced by a host write
  logic       read_pending = 1'b0;
  logic [7:0] read_address;
  integer     blocked_writes = 0;

  always @(negedge clk) begin
    if (read_pending && !(u_slicer.ram_en && !u_slicer.ram_write && u_slicer.ram_addr == read_address)) begin
      fail($sformatf("slicer read of TRAIN word %02h displaced", read_address));
    end
    read_pending = u_slicer.train_read;
    read_address = {u_slicer.train_symbol, u_slicer.subchannel[4:2]};
    if (train_wr_req && u_slicer.train_read && !u_slicer.ram_write && !train_wr_ack) begin
      blocked_writes = blocked_writes + 1;
    end
  end

  // Check each TRAIN word once its write is taken, and how long it waited
  logic [7:0]  model_address = 8'd0;
  logic [7:0]  word_address;
  logic [15:0] word_data;
  integer      wait_clocks = 0;
  integer      longest_wait = 0;
  integer      train_writes = 0;

  function automatic logic [15:0] train_word(input logic [7:0] address);
    train_word = u_slicer.u_train.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
  endfunction

  always @(negedge clk) begin
    if (u_regs.write_act && u_regs.req_addr == 7'h0d && train_wr_req) begin
      fail("TRAIN_DATA write landed while the previous TRAIN write waited");
    end
    if (u_regs.write_act && u_regs.req_addr == 7'h0d) begin
      word_address = model_address;
      word_data = u_regs.req_data;
      model_address = model_address + 8'd1;
      train_writes = train_writes + 1;
    end else if (u_regs.write_act && u_regs.req_addr == 7'h0c) begin
      model_address = u_regs.req_data[7:0];
    end
    if (train_wr_req) begin
      wait_clocks = wait_clocks + 1;
    end else if (wait_clocks > 0) begin
      if (wait_clocks > longest_wait) begin
        longest_wait = wait_clocks;
      end
      if (train_word(word_address) !== word_data) begin
        fail($sformatf("TRAIN word %02h holds %04h, expected %04h", word_address, train_word(word_address), word_data));
      end
      wait_clocks = 0;
    end
  end

  // Check that irq follows STATUS[2:0] & IRQ_EN one clock later
  logic   irq_model = 1'b0;
  integer irq_falls = 0;

  always @(negedge clk) begin
    if (irq !== irq_model) begin
      fail($sformatf("irq %b, expected %b", irq, irq_model));
    end
    irq_model = (u_regs.status[2:0] & u_regs.irq_en) != 3'd0;
  end

  always @(negedge irq) irq_falls = irq_falls + 1;

  // Count sweeps and datapath releases, check each sweep's length and that no CTRL write lands in one
  integer sweeps = 0;
  integer releases = 0;
  integer sweep_clocks = 0;
  integer after_sweep = -1;
  integer closest_write = 1000000;

  always @(negedge clk) begin
    if (sweep) begin
      sweep_clocks = sweep_clocks + 1;
    end else if (sweep_clocks > 0) begin
      if (sweep_clocks != 256) fail($sformatf("sweep of %0d clocks", sweep_clocks));
      sweep_clocks = 0;
      after_sweep = 0;
    end else if (after_sweep >= 0) begin
      after_sweep = after_sweep + 1;
    end
    if (u_regs.write_act && u_regs.req_addr == 7'h01) begin
      if (sweep) fail("CTRL write landed in the sweep");
      if (after_sweep >= 0 && after_sweep < closest_write) closest_write = after_sweep;
      after_sweep = -1;
    end
  end

  always @(posedge sweep) sweeps = sweeps + 1;
  always @(negedge dp_rst) releases = releases + 1;

  // Note whether each read request was taken in the sweep
  logic read_in_sweep = 1'b0;

  always @(negedge clk) begin
    if (u_regs.act && !u_regs.req_write) begin
      read_in_sweep = sweep;
    end
  end

  // Mode-0 master at 100 ns, raising spi_cs_n with the last falling edge and
  // holding it high for 50 ns, so that writes land 2,450 ns apart
  logic [63:0] miso_bits;

  task automatic frame(input logic [63:0] mosi_bits, input integer bits);
    miso_bits = 64'd0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = mosi_bits[bits - 1 - i];
      #50;
      miso_bits = {miso_bits[62:0], spi_miso};
      spi_sclk = 1'b1;
      #50;
      spi_sclk = 1'b0;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #50;
  endtask

  task automatic write_reg(input logic [6:0] addr, input logic [15:0] data);
    frame({40'd0, 1'b0, addr, data}, 24);
  endtask

  task automatic read_reg(input logic [6:0] addr, output logic [15:0] data);
    frame({32'd0, 1'b1, addr, 8'h00, 16'h0000}, 32);
    data = miso_bits[15:0];
  endtask

  function automatic logic [15:0] status_word(input logic run, input logic train, input logic [2:0] sticky);
    status_word = {3'd0, 1'b1, read_phase, train && run, run, 5'd0, sticky};
  endfunction

  initial begin
    logic [15:0] value;
    integer      count;
    integer      released;
    $display("tb_regs: registers against the sequencer and the slicer, mode-0 master at 100 ns");
    #1;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    #100;

    // Choose the read phase and configure a long training run
    @(negedge clk);
    wr_step = 1'b1;
    @(negedge clk);
    wr_step = 1'b0;
    write_reg(7'h06, 16'h0000);
    write_reg(7'h07, 16'h00ff);

    // Start the datapath and read STATUS in the sweep
    $display("  start and STATUS in the sweep");
    write_reg(7'h01, 16'h0000);
    read_reg(7'h02, value);
    if (!read_in_sweep) fail("STATUS read did not fall in the sweep");
    expect16("STATUS in the sweep", value, status_word(1'b0, 1'b0, 3'd0));
    wait (training);
    read_reg(7'h02, value);
    expect16("STATUS in training", value, status_word(1'b1, 1'b1, 3'd0));

    // TRAIN_DATA at 0xFF wraps TRAIN_ADDR to 0x00
    $display("  TRAIN writes while the slicer reads");
    write_reg(7'h0c, 16'h00fe);
    for (int i = 0; i < 3; i++) begin
      write_reg(7'h0d, 16'ha000 + i);
    end
    read_reg(7'h0c, value);
    expect16("TRAIN_ADDR after a write at 0xFF", value, 16'h0001);
    if (train_word(8'hfe) !== 16'ha000 || train_word(8'hff) !== 16'ha001 || train_word(8'h00) !== 16'ha002) begin
      fail("TRAIN words at 0xFE, 0xFF and 0x00 not written in order");
    end

    // Land the writes at each clock of the slicer's read cycle
    for (int i = 0; i < 8; i++) begin
      #(8.0 * i);
      write_reg(7'h0d, 16'h5a00 + i);
    end
    if (!training) fail("training ended before the TRAIN writes");
    if (blocked_writes == 0) fail("no TRAIN write met a slicer read");
    if (longest_wait > 4) fail($sformatf("a TRAIN write waited %0d clocks", longest_wait));
    $display("  summary: %0d TRAIN writes, %0d met a slicer read, the longest held its request %0d clocks",
             train_writes, blocked_writes, longest_wait);

    // Clear one sticky bit while an event sets another
    $display("  STATUS and irq");
    write_reg(7'h03, 16'h0005);
    @(negedge clk);
    event_pulse = 3'b001;
    @(negedge clk);
    event_pulse = 3'b000;
    read_reg(7'h02, value);
    expect16("STATUS after OVERFLOW", value, status_word(1'b1, 1'b1, 3'b001));
    if (!irq) fail("irq low with OVERFLOW enabled");
    collide_bits = 3'b100;
    write_reg(7'h02, 16'h0001);
    collide_bits = 3'b000;
    read_reg(7'h02, value);
    expect16("STATUS after clearing OVERFLOW as ADC_OVR was set", value, status_word(1'b1, 1'b1, 3'b100));

    // Clear a bit in the clock that its own event comes, irq staying high
    count = irq_falls;
    collide_bits = 3'b100;
    write_reg(7'h02, 16'h0004);
    collide_bits = 3'b000;
    if (irq_falls != count || !irq) fail("irq fell when a clear met a new event");
    read_reg(7'h02, value);
    expect16("STATUS after a clear that met its event", value, status_word(1'b1, 1'b1, 3'b100));

    // Set one bit from sample reads and the bench, and set three bits in two reads
    rd_ovr = 1'b1;
    repeat (20) @(negedge clk);
    event_pulse = 3'b100;
    @(negedge clk);
    event_pulse = 3'b000;
    repeat (20) @(negedge clk);
    rd_ovr = 1'b0;
    write_reg(7'h02, 16'h0004);
    read_reg(7'h02, value);
    expect16("STATUS after one clear of many ADC_OVR events", value, status_word(1'b1, 1'b1, 3'b000));
    if (irq) fail("irq high after the clear");
    rd_ovr = 1'b1;
    rd_dropped = 1'b1;
    repeat (4) @(negedge clk);
    rd_ovr = 1'b0;
    rd_dropped = 1'b0;
    rd_ready = 1'b0;
    repeat (4) @(negedge clk);
    rd_ready = 1'b1;
    read_reg(7'h02, value);
    expect16("STATUS after three events", value, status_word(1'b1, 1'b1, 3'b111));

    // Move irq by IRQ_EN and by clearing the enabled bit
    write_reg(7'h03, 16'h0002);
    if (!irq) fail("irq low with UNDERFLOW enabled and set");
    write_reg(7'h02, 16'h0002);
    if (irq) fail("irq high with no enabled bit set");
    write_reg(7'h02, 16'h0005);
    read_reg(7'h02, value);
    expect16("STATUS after clearing all", value, status_word(1'b1, 1'b1, 3'b000));

    // Write read-only fields and read the write-only register
    $display("  read-only fields, TRAIN_DATA read and reads without effect");
    write_reg(7'h00, 16'hffff);
    read_reg(7'h00, value);
    expect16("ID after a write", value, 16'h5750);
    @(negedge clk);
    event_pulse = 3'b010;
    @(negedge clk);
    event_pulse = 3'b000;
    write_reg(7'h02, 16'hfff8);
    read_reg(7'h02, value);
    expect16("STATUS after writing its read-only bits", value, status_word(1'b1, 1'b1, 3'b010));
    read_reg(7'h02, value);
    expect16("STATUS read twice", value, status_word(1'b1, 1'b1, 3'b010));
    write_reg(7'h02, 16'h0002);
    count = train_writes;
    read_reg(7'h0c, value);
    expect16("TRAIN_ADDR before a TRAIN_DATA read", value, 16'h0009);
    read_reg(7'h0d, value);
    expect16("TRAIN_DATA", value, 16'h0000);
    read_reg(7'h0c, value);
    expect16("TRAIN_ADDR after a TRAIN_DATA read", value, 16'h0009);
    if (train_writes != count || train_wr_req) fail("TRAIN_DATA read posted a TRAIN write");
    write_reg(7'h0c, 16'hab12);
    read_reg(7'h0c, value);
    expect16("TRAIN_ADDR after a write of its unused bits", value, 16'h0012);

    // Read straight after a write of the same register
    $display("  read after write");
    write_reg(7'h04, 16'h0057);
    read_reg(7'h04, value);
    expect16("MU read after its write", value, 16'h0057);
    write_reg(7'h08, 16'h9c63);
    read_reg(7'h08, value);
    expect16("CONST0 read after its write", value, 16'h9c63);

    // Overlap the two reset bits and rewrite them, one release at the end
    $display("  CTRL writes while a reset is in force");
    count = sweeps;
    released = releases;
    write_reg(7'h01, 16'h0001);
    if (!dp_rst || running) fail("DP_RESET did not stop the datapath");
    read_reg(7'h02, value);
    expect16("STATUS in DP_RESET", value, status_word(1'b0, 1'b0, 3'b000));
    write_reg(7'h01, 16'h0003);
    write_reg(7'h01, 16'h0002);
    write_reg(7'h01, 16'h0002);
    if (!dp_rst || sweeps != count || releases != released) fail("datapath released while CAP_RESET was set");

    // Set DP_RESET again with the next write, which comes after the sweep
    write_reg(7'h01, 16'h0000);
    write_reg(7'h01, 16'h0001);
    if (!dp_rst || sweeps != count + 1 || releases != released + 1) fail("release and reset at the shortest spacing");
    $display("  summary: the next CTRL write landed %0d clocks after the sweep ended", closest_write);

    // Release, read STATUS in the sweep and wait for training
    write_reg(7'h01, 16'h0000);
    read_reg(7'h02, value);
    if (!read_in_sweep) fail("STATUS read after the release did not fall in the sweep");
    expect16("STATUS in the sweep after a restart", value, status_word(1'b0, 1'b0, 3'b000));
    wait (training);
    if (sweeps != count + 2 || releases != released + 2) begin
      fail($sformatf("%0d sweeps and %0d releases for two restarts", sweeps - count, releases - released));
    end
    read_reg(7'h02, value);
    expect16("STATUS after the restart", value, status_word(1'b1, 1'b1, 3'b000));

    if (errors == 0) begin
      $display("tb_regs PASS");
    end else begin
      $display("tb_regs FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("tb_regs FAIL (watchdog)");
    $finish;
  end

endmodule
