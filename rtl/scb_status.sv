module scb_status (
  input  logic       clk,
  input  logic [7:0] channel_enabled,
  input  logic [7:0] channel_rebuild,
  input  logic [7:0] channel_backpressure,
  input  logic [7:0] channel_log_full,
  input  logic [7:0] channel_dropped,
  output logic [7:0] status_enabled,
  output logic [7:0] status_rebuild,
  output logic [7:0] status_backpressure,
  output logic [7:0] status_log_full,
  output logic [7:0] status_dropped
);

  // no reset, to keep every output one cycle behind its channel
  always_ff @(posedge clk) begin
    status_enabled <= channel_enabled;
    status_rebuild <= channel_rebuild;
    status_backpressure <= channel_backpressure;
    status_log_full <= channel_log_full;
    status_dropped <= channel_dropped;
  end

endmodule
