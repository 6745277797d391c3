module scb_crc32
  import scb_channel_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load_term,
  input  logic [127:0] beat,
  input  logic         fold,
  input  logic         restart,
  output logic [31:0]  state,
  output logic [31:0]  folded
);

  localparam logic [32*128-1:0] BEAT_ROWS = signature_beat_rows();
  localparam logic [32*32-1:0] STATE_ROWS = signature_state_rows();
  localparam logic [31:0] INITIAL_TERM = signature_beat(32'hFFFF_FFFF, 128'h0);

  logic [31:0] beat_term;
  logic [31:0] term;
  logic [31:0] shifted;
  logic        term_clk;
  logic        state_clk;

  // data term of one beat
  for (genvar j = 0; j < 32; j++) begin : g_term
    assign beat_term[j] = ^(beat & BEAT_ROWS[128*j +: 128]);
    assign shifted[j] = ^(state & STATE_ROWS[32*j +: 32]);
  end

  scb_clock_gate u_term_gate (
    .clk       (clk),
    .enable    (load_term),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term <= beat_term;
  end

  // fold into the state one cycle later
  assign folded = (restart ? INITIAL_TERM : shifted) ^ term;

  scb_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (fold),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= folded;
  end

endmodule
