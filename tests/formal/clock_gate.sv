module scb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic open;

  always_latch begin
    if (!clk) open = enable | scan_en;
  end

  assign gated_clk = clk & open;

endmodule
