// Clock gate for proofs

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic open_request;
  logic open_latch;

  assign open_request = enable | scan_en;

  always_latch begin
    if (!clk) begin
      open_latch = open_request;
    end
  end

  assign gclk = clk & open_latch;

endmodule
