module scb_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  // plain two-flop chain because no kit scan flop has an asynchronous reset
  scb_sync u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n)
  );

endmodule
