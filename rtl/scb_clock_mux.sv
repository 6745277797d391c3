module scb_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic out_clk
);

  // a plain mux is enough because test_mode is static
  assign out_clk = test_mode ? test_clk : func_clk;

endmodule
