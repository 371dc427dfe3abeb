// SPI slave and register testbench

`timescale 1ns/1ps

module tb_spi;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        rst_clk_n;
  logic        test_mode = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;

  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [15:0] req_data;
  logic        rsp_toggle;
  logic [15:0] rsp_data;

  logic        ev_pulse = 1'b0;
  logic        ev_collide = 1'b0;
  logic        ev_overflow;
  logic        ev_underflow = 1'b0;
  logic        ev_adc_ovr = 1'b0;
  logic        running = 1'b0;
  logic        training = 1'b0;
  logic [1:0]  read_phase = 2'd0;
  logic        phase_chosen = 1'b0;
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
  logic        train_wr_ack = 1'b0;
  logic        irq;

  spi_slave u_spi (
    .clk_spi    (spi_sclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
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

  // An event in exactly the clock of a STATUS write when asked for
  assign ev_overflow = ev_pulse || (ev_collide && u_regs.write_act && u_regs.req_addr == 7'h02);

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

  always #3.75 clk = ~clk;

  // MISO may change only with a rising spi_sclk edge or with spi_cs_n
  realtime last_rise = -1.0;
  realtime last_select = -1.0;

  always @(posedge spi_sclk) last_rise = $realtime;
  always @(spi_cs_n) last_select = $realtime;

  always @(spi_miso) begin
    if (rst_n && !test_mode && $realtime != last_rise && $realtime != last_select) begin
      fail("spi_miso changed away from a rising edge");
    end
    if (spi_cs_n && spi_miso && !test_mode) begin
      fail("spi_miso high while deselected");
    end
  end

  // Mode-0 master at 100 ns: data set while spi_sclk is low, sampled as it rises
  logic [63:0] miso_bits;
  realtime     edge24_time;

  task automatic frame(input logic [63:0] mosi_bits, input integer bits);
    miso_bits = 64'd0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = mosi_bits[bits - 1 - i];
      #50;
      miso_bits = {miso_bits[62:0], spi_miso};
      spi_sclk = 1'b1;
      if (i == 23) begin
        edge24_time = $realtime;
      end
      #50;
      spi_sclk = 1'b0;
    end
    #50;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100;
  endtask

  task automatic write_reg(input logic [6:0] addr, input logic [15:0] data);
    frame({40'd0, 1'b0, addr, data}, 24);
  endtask

  task automatic read_reg(input logic [6:0] addr, output logic [15:0] data);
    frame({24'd0, 1'b1, addr, 8'h5a, 16'h0000, 8'h00}, 40);
    if (miso_bits[39:24] != 16'd0) begin
      fail($sformatf("spi_miso not 0 during the command and dummy byte (%04h)", miso_bits[39:24]));
    end
    if (miso_bits[7:0] != 8'd0) begin
      fail("spi_miso not 0 after the 32nd bit");
    end
    data = miso_bits[23:8];
  endtask

  initial begin
    logic [15:0] value;
    $display("tb_spi: mode-0 master at 100 ns");
    #1;
    rst_n = 1'b0;
    rst_clk_n = 1'b0;
    #200;
    rst_n = 1'b1;
    #20;
    @(negedge clk);
    rst_clk_n = 1'b1;
    #100;

    // Read ID and reset values
    $display("  reset values");
    read_reg(7'h00, value);
    expect16("ID", value, 16'h5750);
    read_reg(7'h04, value);
    expect16("MU", value, 16'h0088);
    read_reg(7'h05, value);
    expect16("SLICE", value, 16'h0068);
    read_reg(7'h06, value);
    expect16("TRAIN_START", value, 16'h0010);
    read_reg(7'h07, value);
    expect16("TRAIN_LEN", value, 16'h0040);
    read_reg(7'h01, value);
    expect16("CTRL", value, 16'h0001);

    // Write and read back, and see the write within 10 clocks of bit 24
    $display("  write and read back");
    write_reg(7'h04, 16'hff35);
    if (mu_train != 4'h5 || mu_track != 4'h3) fail("MU outputs not written");
    read_reg(7'h04, value);
    expect16("MU", value, 16'h0035);
    edge24_time = 0.0;
    fork
      write_reg(7'h09, 16'hc3a5);
      begin
        wait (edge24_time > 0.0);
        #75;
        if (constellation[31:16] != 16'hc3a5) fail("CONST1 not in force 10 clocks after bit 24");
      end
    join
    edge24_time = 0.0;
    read_reg(7'h09, value);
    expect16("CONST1", value, 16'hc3a5);
    write_reg(7'h01, 16'h0003);
    if (!ctrl_dp_reset || !ctrl_cap_reset) fail("CTRL outputs not written");
    write_reg(7'h01, 16'h0000);
    if (ctrl_dp_reset || ctrl_cap_reset) fail("CTRL outputs not cleared");

    // Cut-short writes write nothing, bits past the 24th are ignored
    $display("  cut-short and long writes");
    frame({44'd0, 1'b0, 7'h05, 12'habc}, 20);
    frame({41'd0, 1'b0, 7'h05, 15'h7abc}, 23);
    read_reg(7'h05, value);
    expect16("SLICE after cut-short writes", value, 16'h0068);
    frame({32'd0, 1'b0, 7'h06, 16'h0021, 8'hff}, 32);
    read_reg(7'h06, value);
    expect16("TRAIN_START after a 32-bit write", value, 16'h0021);

    // Unused addresses read 0 and ignore writes
    $display("  unused address");
    write_reg(7'h33, 16'hffff);
    read_reg(7'h33, value);
    expect16("unused address", value, 16'h0000);
    read_reg(7'h06, value);
    expect16("TRAIN_START after an unused write", value, 16'h0021);

    // Sticky status, irq and write 1 to clear
    $display("  status and irq");
    running = 1'b0;
    training = 1'b1;
    read_phase = 2'd2;
    phase_chosen = 1'b1;
    read_reg(7'h02, value);
    expect16("STATUS in reset", value, 16'h1800);
    running = 1'b1;
    read_reg(7'h02, value);
    expect16("STATUS running", value, 16'h1b00);
    write_reg(7'h03, 16'h0001);
    @(negedge clk);
    ev_pulse = 1'b1;
    @(negedge clk);
    ev_pulse = 1'b0;
    ev_adc_ovr = 1'b1;
    @(negedge clk);
    ev_adc_ovr = 1'b0;
    repeat (2) @(negedge clk);
    if (!irq) fail("irq low with OVERFLOW enabled");
    read_reg(7'h02, value);
    expect16("STATUS after events", value, 16'h1b05);
    write_reg(7'h02, 16'h0001);
    repeat (2) @(negedge clk);
    if (irq) fail("irq high after OVERFLOW cleared");
    read_reg(7'h02, value);
    expect16("STATUS after clearing OVERFLOW", value, 16'h1b04);
    ev_collide = 1'b1;
    write_reg(7'h02, 16'h0005);
    ev_collide = 1'b0;
    read_reg(7'h02, value);
    expect16("STATUS after a clear that met an event", value, 16'h1b01);
    write_reg(7'h02, 16'h0007);
    read_reg(7'h02, value);
    expect16("STATUS after clearing all", value, 16'h1b00);

    // TRAIN writes with auto-increment
    $display("  TRAIN writes");
    write_reg(7'h0c, 16'h0020);
    write_reg(7'h0d, 16'h1234);
    if (!train_wr_req || train_wr_addr != 8'h20 || train_wr_data != 16'h1234) fail("first TRAIN write not posted");
    repeat (3) @(negedge clk);
    train_wr_ack = 1'b1;
    @(negedge clk);
    train_wr_ack = 1'b0;
    @(negedge clk);
    if (train_wr_req) fail("TRAIN request held after its ack");
    write_reg(7'h0d, 16'h5678);
    if (!train_wr_req || train_wr_addr != 8'h21 || train_wr_data != 16'h5678) fail("second TRAIN write not posted");
    train_wr_ack = 1'b1;
    @(negedge clk);
    train_wr_ack = 1'b0;
    read_reg(7'h0c, value);
    expect16("TRAIN_ADDR", value, 16'h0022);
    read_reg(7'h0d, value);
    expect16("TRAIN_DATA reads 0", value, 16'h0000);

    // Wrap at 0xFF, then move TRAIN_ADDR while that word still waits for the slicer
    write_reg(7'h0c, 16'h00ff);
    write_reg(7'h0d, 16'hbeef);
    if (!train_wr_req || train_wr_addr != 8'hff || train_wr_data != 16'hbeef) fail("TRAIN write at 0xFF not posted");
    read_reg(7'h0c, value);
    expect16("TRAIN_ADDR with the write at 0xFF waiting", value, 16'h0000);
    write_reg(7'h0c, 16'h0040);
    if (!train_wr_req || train_wr_addr != 8'hff || train_wr_data != 16'hbeef) fail("waiting TRAIN write moved by TRAIN_ADDR");
    read_reg(7'h0c, value);
    expect16("TRAIN_ADDR written while a TRAIN write waits", value, 16'h0040);
    train_wr_ack = 1'b1;
    @(negedge clk);
    train_wr_ack = 1'b0;
    @(negedge clk);
    if (train_wr_req) fail("TRAIN request held after its ack");
    write_reg(7'h0d, 16'h0bad);
    if (!train_wr_req || train_wr_addr != 8'h40) fail("TRAIN write after a TRAIN_ADDR write not at the new address");
    train_wr_ack = 1'b1;
    @(negedge clk);
    train_wr_ack = 1'b0;

    // In test mode spi_cs_n no longer clears the counter
    $display("  test mode");
    test_mode = 1'b1;
    repeat (3) begin
      #50 spi_sclk = 1'b1;
      #50 spi_sclk = 1'b0;
    end
    if (u_spi.count != 6'd3) fail("spi_cs_n cleared the counter in test mode");
    test_mode = 1'b0;
    #10;
    if (u_spi.count != 6'd0) fail("counter not cleared after test mode");

    if (errors == 0) begin
      $display("tb_spi PASS");
    end else begin
      $display("tb_spi FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("tb_spi FAIL (watchdog)");
    $finish;
  end

endmodule
