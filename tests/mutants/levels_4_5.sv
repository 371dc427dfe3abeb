// Tree levels 4 and 5

module levels_4_5 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst,
  input  logic        scan_en,
  input  logic        sweep,
  input  logic [7:0]  sweep_addr,
  input  logic        in_valid,
  input  logic [1:0]  in_index,
  input  logic        in_odd,
  input  logic [15:0] in_lo,
  input  logic [15:0] in_hi,
  output logic        hist_valid,
  output logic [4:0]  hist_k,
  output logic [31:0] hist_word,
  output logic        hist_last
);

  logic l4_valid;
  logic l4_odd;
  logic [2:0] l4_branch;
  logic signed [15:0] l4_lo;
  logic signed [15:0] l4_hi;

  tree_level_ram #(.BRANCHES(8), .QUEUE_PAIRS(3)) u_l4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .dp_rst     (dp_rst),
    .scan_en    (scan_en),
    .sweep      (sweep),
    .sweep_addr (sweep_addr),
    .in_valid   (in_valid),
    .in_index   (in_index),
    .in_odd     (in_odd),
    .in_lo      (in_lo),
    .in_hi      (in_hi),
    .out_valid  (l4_valid),
    .out_odd    (l4_odd),
    .out_branch (l4_branch),
    .out_lo     (l4_lo),
    .out_hi     (l4_hi)
  );

  tree_level5 #(.QUEUE_PAIRS(5)) u_l5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .dp_rst     (dp_rst),
    .scan_en    (scan_en),
    .sweep      (sweep),
    .sweep_addr (sweep_addr),
    .in_valid   (l4_valid),
    .in_index   (l4_branch),
    .in_odd     (l4_odd),
    .in_lo      (l4_lo),
    .in_hi      (l4_hi),
    .hist_valid (hist_valid),
    .hist_k     (hist_k),
    .hist_word  (hist_word),
    .hist_last  (hist_last)
  );

endmodule
