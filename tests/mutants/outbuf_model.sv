// Two-port SRAM model for proofs

module sram_2p_256x32 (
  input  logic        clk,
  input  logic        a_en,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_mask,
  output logic [31:0] a_dout,
  input  logic        b_en,
  input  logic        b_write,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_mask,
  output logic [31:0] b_dout
);

  // The wrapper drives MEN = en, WEN = en & write and REN = en & ~write on
  // both ports from one clock. A read loads the port's output register at the
  // edge that samples its address, and the register holds until the next read
  // on that port. The macro's Verilog model returns the old word when port B
  // reads an address that port A writes at the same edge. This model does not
  // rely on that and returns an unknown word there.

  logic        written;
  logic [7:0]  written_addr;
  logic [31:0] written_data;
  logic        b_hit;

  // Stand for every word not known here, independently in each copy
  logic [31:0] a_unknown;
  logic [31:0] b_unknown;

  assign a_unknown = $anyseq;
  assign b_unknown = $anyseq;

  // Keep the last full-word write on port A, forget it on a port B write
  always_ff @(posedge clk) begin
    if (b_en && b_write) begin
      written <= 1'b0;
    end else if (a_en && a_write) begin
      written      <= a_mask == 32'hffff_ffff;
      written_addr <= a_addr;
      written_data <= a_din;
    end
  end

  // Return the kept word on a port B read of its address
  assign b_hit = written && b_addr == written_addr && !(a_en && a_write && a_addr == b_addr);

  always_ff @(posedge clk) begin
    if (b_en && !b_write) begin
      b_dout <= b_hit ? written_data : b_unknown;
    end
  end

  always_ff @(posedge clk) begin
    if (a_en && !a_write) begin
      a_dout <= a_unknown;
    end
  end

endmodule
