// Slicer and soft-value formatter

module slicer_formatter (
  input  logic        clk,
  input  logic        clk_soft,
  input  logic        rst_clk_n,
  input  logic        dp_rst,
  input  logic        scan_en,
  input  logic        phase_odd,
  input  logic        start,
  input  logic [15:0] y,
  input  logic [3:0]  mu_train,
  input  logic [3:0]  mu_track,
  input  logic [3:0]  step_shift,
  input  logic [3:0]  soft_shift,
  input  logic [7:0]  train_start,
  input  logic [7:0]  train_len,
  input  logic [63:0] constellation,
  input  logic        train_wr_req,
  input  logic [7:0]  train_wr_addr,
  input  logic [15:0] train_wr_data,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_sos
);

  logic       soft_valid;
  logic [7:0] soft_data;
  logic [4:0] soft_k;

  pam_slicer u_slicer (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .dp_rst        (dp_rst),
    .scan_en       (scan_en),
    .start         (start),
    .y             (y),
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
    .train_wr_ack  (),
    .mu            (),
    .training      (),
    .soft_valid    (soft_valid),
    .soft_data     (soft_data),
    .soft_k        (soft_k),
    .error_write   (),
    .error_k       (),
    .error_data    ()
  );

  soft_formatter u_fmt (
    .clk        (clk),
    .clk_soft   (clk_soft),
    .rst_clk_n  (rst_clk_n),
    .dp_rst     (dp_rst),
    .phase_odd  (phase_odd),
    .soft_valid (soft_valid),
    .soft_data  (soft_data),
    .soft_k     (soft_k),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_sos    (out_sos)
  );

endmodule
