module scb_timestamp (
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] timestamp
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp <= 16'd0;
    end else begin
      timestamp <= timestamp + 16'd1;
    end
  end

endmodule
