module scb_ingest
  import scb_channel_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      enable,
  input  logic [TABLE_BITS-1:0]     remainders,

  input  logic                      exp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]               exp_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]               exp_signature,
  output logic                      exp_ready,
  output logic                      buffer_full,

  input  logic                      release_insert,
  output logic                      insert_valid,
  output logic [NUM_BANKS-1:0][6:0] insert_index,
  output logic [NUM_BANKS-1:0][15:0] insert_upper,
  output logic [NUM_BANKS-1:0][7:0] insert_lower,
  output logic [KEY_BITS-1:0]       insert_key,
  output logic [31:0]               insert_signature,
  output logic [1:0]                insert_resp,
  output logic [7:0]                insert_len,
  output logic                      insert_dir
);

  // header bits [62:0] and the signature
  localparam int WIDTH = 95;

  logic                       head_valid;
  logic [WIDTH-1:0]           head;
  logic                       head_load;
  logic                       head_clk;
  logic                       skid_valid;
  logic                       skid_valid_next;
  logic [WIDTH-1:0]           skid;
  logic                       skid_clk;
  logic                       push;
  logic                       pop;
  logic [NUM_BANKS-1:0][6:0]  head_index;
  logic [NUM_BANKS-1:0][15:0] head_upper;
  logic [NUM_BANKS-1:0][7:0]  head_lower;
  logic [WIDTH-1:0]           stage;
  logic                       stage_clk;

  // skid buffer, the head feeding the hash directly
  assign push = exp_valid & exp_ready;
  assign pop = enable & head_valid & (!insert_valid | release_insert);
  assign head_load = !head_valid | pop;
  assign skid_valid_next = skid_valid ? !head_load | push : push & !head_load;
  assign buffer_full = skid_valid;

  scb_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load & (skid_valid | push)),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head <= skid;
    end else begin
      head <= {exp_signature, exp_header[62:0]};
    end
  end

  scb_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (push & (skid_valid | !head_load)),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= {exp_signature, exp_header[62:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      exp_ready <= 1'b0;
    end else begin
      head_valid <= !head_load | skid_valid | push;
      skid_valid <= skid_valid_next;
      exp_ready <= !skid_valid_next;
    end
  end

  // hash stage
  scb_key_hash #(
    .NUM_BANKS (NUM_BANKS)
  ) u_hash (
    .key        (head[KEY_BITS-1:0]),
    .remainders (remainders),
    .index      (head_index)
  );

  // predecoded index halves keep the free-bank choice short
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_decode
    assign head_upper[bank] = 16'(1) << head_index[bank][6:3];
    assign head_lower[bank] = 8'(1) << head_index[bank][2:0];
  end

  scb_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= head;
    insert_index <= head_index;
    insert_upper <= head_upper;
    insert_lower <= head_lower;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else if (pop) begin
      insert_valid <= 1'b1;
    end else if (release_insert) begin
      insert_valid <= 1'b0;
    end
  end

  assign insert_key = stage[KEY_BITS-1:0];
  assign insert_resp = stage[53:52];
  assign insert_len = stage[61:54];
  assign insert_dir = stage[62];
  assign insert_signature = stage[94:63];

endmodule
