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

  input  logic                      retire_valid,
  input  logic [NUM_BANKS-1:0]      retire_bank,
  input  logic [NUM_BANKS-1:0][6:0] retire_index,

  input  logic [NUM_BANKS-1:0][6:0] snapshot_index,
  output logic [NUM_BANKS-1:0]      snapshot
);

  logic [NUM_BANKS-1:0] occupied;
  logic [NUM_BANKS-1:0] free;

  // lowest-numbered free bank
  assign free = {NUM_BANKS{insert_valid}} & ~occupied;
  assign insert_bank = free & (~free + NUM_BANKS'(1));

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [127:0] valid;
    logic [127:0] slot;
    logic         fill;

    for (genvar upper = 0; upper < 16; upper++) begin : g_upper
      for (genvar lower = 0; lower < 8; lower++) begin : g_lower
        assign slot[8*upper + lower] = insert_upper[bank][upper] & insert_lower[bank][lower];
      end
    end

    assign occupied[bank] = |(valid & slot);
    assign snapshot[bank] = valid[snapshot_index[bank]];

    // setting the slot whenever every lower bank is occupied gives the same
    // result as setting only the chosen bank, and keeps this bank's own
    // occupancy out of the path to its 128 flops
    if (bank == 0) begin : g_first
      assign fill = insert_valid;
    end else begin : g_later
      assign fill = insert_valid & (&occupied[bank-1:0]);
    end

    // the retire is applied after the fill, because the fill may rewrite an occupied slot
    always_ff @(posedge clk) begin
      if (!rst_n || clear_all) begin
        valid <= '0;
      end else begin
        if (retire_valid && retire_bank[bank]) begin
          valid <= (valid | ({128{fill}} & slot)) & ~(128'(1) << retire_index[bank]);
        end else begin
          valid <= valid | ({128{fill}} & slot);
        end
      end
    end
  end

endmodule
