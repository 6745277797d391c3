module scb_exp_ports (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   exp_valid,
  output logic [7:0]   exp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [575:0] exp_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] exp_signature,
  output logic [7:0]   channel_exp_valid,
  input  logic [7:0]   channel_exp_ready,
  output logic [575:0] channel_exp_header,
  output logic [255:0] channel_exp_signature
);

  // header bits [71:63] are reserved and are not carried across the die
  localparam int HEADER_USED = 63;
  localparam int ENTRY_WIDTH = HEADER_USED + 32;

  for (genvar c = 0; c < 8; c++) begin : g_slice
    logic [ENTRY_WIDTH-1:0] in_entry;
    logic [ENTRY_WIDTH-1:0] main_entry;
    logic [ENTRY_WIDTH-1:0] skid_entry;
    logic                   main_valid;
    logic                   skid_valid;
    logic                   ready;
    logic                   in_fire;
    logic                   main_free;
    logic                   main_load;
    logic                   skid_load;
    logic                   main_valid_next;
    logic                   skid_valid_next;
    logic                   main_clk;
    logic                   skid_clk;

    assign in_entry = {exp_signature[32*c +: 32], exp_header[72*c +: HEADER_USED]};
    assign in_fire = exp_valid[c] & ready;
    assign main_free = ~main_valid | channel_exp_ready[c];
    assign main_load = main_free & (skid_valid | in_fire);
    assign skid_load = in_fire & (skid_valid | ~main_free);
    assign main_valid_next = main_free ? (skid_valid | in_fire) : 1'b1;
    assign skid_valid_next = main_free ? (skid_valid & in_fire) : (skid_valid | in_fire);

    // ready is registered and high only while the skid entry is free
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
        ready <= 1'b0;
      end else begin
        main_valid <= main_valid_next;
        skid_valid <= skid_valid_next;
        ready <= ~skid_valid_next;
      end
    end

    scb_clock_gate u_main_gate (
      .clk       (clk),
      .enable    (main_load),
      .scan_en   (scan_en),
      .gated_clk (main_clk)
    );

    scb_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_load),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge main_clk) begin
      main_entry <= skid_valid ? skid_entry : in_entry;
    end

    always_ff @(posedge skid_clk) begin
      skid_entry <= in_entry;
    end

    assign exp_ready[c] = ready;
    assign channel_exp_valid[c] = main_valid;
    assign channel_exp_header[72*c +: 72] = {{(72 - HEADER_USED){1'b0}}, main_entry[HEADER_USED-1:0]};
    assign channel_exp_signature[32*c +: 32] = main_entry[ENTRY_WIDTH-1 -: 32];
  end

endmodule
