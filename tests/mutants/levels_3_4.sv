// Tree levels 3 and 4

module levels_3_4 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst,
  input  logic        scan_en,
  input  logic        sweep,
  input  logic [7:0]  sweep_addr,
  input  logic        in_valid,
  input  logic        in_index,
  input  logic        in_odd,
  input  logic [15:0] in_lo,
  input  logic [15:0] in_hi,
  output logic        out_valid,
  output logic        out_odd,
  output logic [2:0]  out_branch,
  output logic [15:0] out_lo,
  output logic [15:0] out_hi
);

  logic l3_valid;
  logic l3_odd;
  logic [1:0] l3_branch;
  logic signed [15:0] l3_lo;
  logic signed [15:0] l3_hi;

  tree_level_ram #(.BRANCHES(4), .QUEUE_PAIRS(2)) u_l3 (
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
    .out_valid  (l3_valid),
    .out_odd    (l3_odd),
    .out_branch (l3_branch),
    .out_lo     (l3_lo),
    .out_hi     (l3_hi)
  );

  tree_level_ram #(.BRANCHES(8), .QUEUE_PAIRS(3)) u_l4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .dp_rst     (dp_rst),
    .scan_en    (scan_en),
    .sweep      (sweep),
    .sweep_addr (sweep_addr),
    .in_valid   (l3_valid),
    .in_index   (l3_branch),
    .in_odd     (l3_odd),
    .in_lo      (l3_lo),
    .in_hi      (l3_hi),
    .out_valid  (out_valid),
    .out_odd    (out_odd),
    .out_branch (out_branch),
    .out_lo     (out_lo),
    .out_hi     (out_hi)
  );

endmodule
