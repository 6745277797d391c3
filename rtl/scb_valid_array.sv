module scb_valid_array #(
  parameter int NUM_BANKS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear_all,

  input  logic                      insert_valid,
  input  logic [NUM_BANKS-1:0][15:0] insert_upper,
  input  logic [NUM_BANKS-1:0][7:0] insert_lower,
  output logic [NUM_BANKS-1:0]      insert_bank,
  output logic                      insert_free,

  input  logic [NUM_BANKS-1:0]      retire_bank,
  input  logic [NUM_BANKS-1:0][6:0] retire_index,

  input  logic [NUM_BANKS-1:0][6:0] snapshot_index,
  output logic [NUM_BANKS-1:0]      snapshot
);

  logic [NUM_BANKS-1:0] occupied;
  logic [NUM_BANKS-1:0] fill;

  // lowest-numbered free bank
  assign insert_bank = fill & ~occupied;
  assign insert_free = insert_valid & !(&occupied);

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [127:0] valid;
    logic [127:0] slot;
    logic [15:0]  fill_row;
    logic [15:0]  retire_row;
    logic [127:0] set;
    logic [127:0] clear;

    // setting the slot whenever every lower bank is occupied gives the same
    // result as setting only the chosen bank, and keeps this bank's own
    // occupancy out of the path to its 128 flops
    if (bank == 0) begin : g_first
      assign fill[bank] = insert_valid;
    end else begin : g_later
      assign fill[bank] = insert_valid & (&occupied[bank-1:0]);
    end

    // the late fill and retire strobes meet the row half of the index
    // first, to keep their fanout at 16
    for (genvar upper = 0; upper < 16; upper++) begin : g_upper
      assign fill_row[upper] = fill[bank] & insert_upper[bank][upper];
      assign retire_row[upper] = retire_bank[bank] & (retire_index[bank][6:3] == 4'(upper));
      for (genvar lower = 0; lower < 8; lower++) begin : g_lower
        assign slot[8*upper + lower] = insert_upper[bank][upper] & insert_lower[bank][lower];
        assign set[8*upper + lower] = fill_row[upper] & insert_lower[bank][lower];
        assign clear[8*upper + lower] = retire_row[upper] & (retire_index[bank][2:0] == 3'(lower));
      end
    end

    assign occupied[bank] = |(valid & slot);
    assign snapshot[bank] = valid[snapshot_index[bank]];

    // the retire is applied after the fill, because the fill may rewrite an occupied slot
    always_ff @(posedge clk) begin
      if (!rst_n || clear_all) begin
        valid <= '0;
      end else begin
        valid <= (valid | set) & ~clear;
      end
    end
  end

endmodule
