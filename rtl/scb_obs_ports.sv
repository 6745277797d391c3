module scb_obs_ports (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    obs_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]  obs_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1023:0] obs_beat,
  output logic [7:0]    channel_obs_valid,
  output logic [511:0]  channel_obs_header,
  output logic [1023:0] channel_obs_beat
);

  // header bits [63:57] are reserved and are not carried across the die
  localparam int HEADER_USED = 57;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_obs_valid <= 8'd0;
    end else begin
      channel_obs_valid <= obs_valid;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_port
    logic                   beat_clk;
    logic [HEADER_USED-1:0] header;
    logic [127:0]           beat;

    scb_clock_gate u_gate (
      .clk       (clk),
      .enable    (obs_valid[c]),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      header <= obs_header[64*c +: HEADER_USED];
      beat <= obs_beat[128*c +: 128];
    end

    assign channel_obs_header[64*c +: 64] = {{(64 - HEADER_USED){1'b0}}, header};
    assign channel_obs_beat[128*c +: 128] = beat;
  end

endmodule
