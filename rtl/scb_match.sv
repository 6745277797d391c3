module scb_match
  import scb_channel_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 enable,
  input  logic                                 enable_next,
  input  logic [15:0]                          timestamp,
  input  logic [15:0]                          time_next,
  input  logic [TABLE_BITS-1:0]                remainders,

  input  logic                                 lookup_valid,
  input  logic                                 framing_valid,
  input  logic [KEY_BITS-1:0]                  key,
  input  logic [1:0]                           resp,
  input  logic                                 dir,
  input  logic [2:0]                           response_number,

  input  logic [6:0]                           scan_index,
  input  logic                                 squash,

  output logic [NUM_BANKS-1:0][6:0]            read_index,
  output logic [NUM_BANKS-1:0][6:0]            compare_index,
  output logic [KEY_BITS-1:0]                  compare_key,
  input  logic [NUM_BANKS-1:0]                 key_hit,
  input  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0] entry,

  input  logic [NUM_BANKS-1:0]                 snapshot,
  input  logic                                 clear_all,
  output logic [NUM_BANKS-1:0]                 retire_bank,
  output logic [NUM_BANKS-1:0][6:0]            retire_index,

  output logic [NUM_BANKS-1:0][15:0]           entry_time,
  input  logic [NUM_BANKS-1:0]                 expired,
  output logic                                 scan_decide,
  output logic [NUM_BANKS-1:0]                 scan_found,
  input  logic                                 timeout_room,

  output logic                                 event_valid,
  output logic [127:0]                         event_record,
  output logic                                 framing_record_valid,
  output logic [127:0]                         framing_record,
  output logic                                 unmatched,
  output logic                                 timeout,

  output logic                                 context_valid,
  output logic                                 context_matched,
  output logic [2:0]                           context_number,
  output logic [ENTRY_BITS-1:0]                context_entry
);

  logic [NUM_BANKS-1:0][6:0] lookup_index;

  logic                      l2_lookup;
  logic                      l2_scan;
  logic                      l2_framing;
  logic [KEY_BITS-1:0]       l2_key;
  logic [1:0]                l2_resp;
  logic                      l2_dir;
  logic [2:0]                l2_number;
  logic                      l2_clk;

  logic                      l3_lookup;
  logic                      l3_scan;
  logic                      l3_framing;
  logic [KEY_BITS-1:0]       l3_key;
  logic [1:0]                l3_resp;
  logic                      l3_dir;
  logic [2:0]                l3_number;
  logic                      l3_clk;
  logic [NUM_BANKS-1:0]                 l3_hit;
  logic [NUM_BANKS-1:0]                 l3_snapshot;
  logic [NUM_BANKS-1:0]                 l3_expired;
  // only pairs above the diagonal are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]  l3_older;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0] l3_entry;

  logic [NUM_BANKS-1:0]                 wrapped;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]  older;
  logic [NUM_BANKS-1:0]                 retired_bank;
  logic [NUM_BANKS-1:0]                 same_index;
  logic                                 cleared;
  logic [NUM_BANKS-1:0]                 live;

  logic                                 lookup_active;
  logic [NUM_BANKS-1:0]                 candidate;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]  beaten;
  logic [NUM_BANKS-1:0]                 winner;
  logic                                 found;
  logic                                 timeout_taken;
  logic                                 timeout_allowed;
  logic [ENTRY_BITS-1:0]                winner_entry;

  // l1: hash and read address
  scb_key_hash #(
    .NUM_BANKS (NUM_BANKS)
  ) u_hash (
    .key        (key),
    .remainders (remainders),
    .index      (lookup_index)
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_read
    assign read_index[bank] = lookup_valid ? lookup_index[bank] : scan_index;
  end

  // l2: read data, key compare in the banks, valid snapshot
  scb_clock_gate u_l2_gate (
    .clk       (clk),
    .enable    (lookup_valid | framing_valid),
    .scan_en   (scan_en),
    .gated_clk (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_key <= key;
    l2_resp <= resp;
    l2_dir <= dir;
    l2_number <= response_number;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_lookup <= 1'b0;
      l2_scan <= 1'b0;
      l2_framing <= 1'b0;
    end else begin
      l2_lookup <= lookup_valid;
      l2_scan <= !lookup_valid;
      l2_framing <= framing_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_index <= read_index;
  end

  assign compare_key = l2_key;

  // insert-time order is settled here beside the key compare, so that l3
  // only combines registered bits. An insert time later than the decision
  // time has wrapped and belongs to an older entry. older[a][b] is set when
  // the entry in bank a is at least as old as the one in bank b (a < b).
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_order
    assign entry_time[bank] = entry[bank][ENTRY_TIME +: 16];
    assign wrapped[bank] = entry_time[bank] > time_next;
    for (genvar other = 0; other < NUM_BANKS; other++) begin : g_other
      if (other > bank) begin : g_pair
        assign older[bank][other] = (wrapped[bank] & !wrapped[other])
                                  | (!(wrapped[bank] ^ wrapped[other]) & (entry_time[bank] <= entry_time[other]));
      end else begin : g_none
        assign older[bank][other] = 1'b0;
      end
    end
  end

  // l3: oldest live candidate, retire
  scb_clock_gate u_l3_gate (
    .clk       (clk),
    .enable    (l2_lookup | l2_framing),
    .scan_en   (scan_en),
    .gated_clk (l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_key <= l2_key;
    l3_resp <= l2_resp;
    l3_dir <= l2_dir;
    l3_number <= l2_number;
  end

  // a lookup or framing record is dropped if the enable falls before its
  // decision, so the decision cycle's enable is applied here from its next value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_lookup <= 1'b0;
      l3_scan <= 1'b0;
      l3_framing <= 1'b0;
    end else begin
      l3_lookup <= l2_lookup & enable & enable_next;
      l3_scan <= l2_scan & !squash;
      l3_framing <= l2_framing & enable & enable_next;
    end
  end

  always_ff @(posedge clk) begin
    retire_index <= compare_index;
    l3_hit <= key_hit;
    l3_snapshot <= snapshot;
    l3_expired <= expired;
    l3_older <= older;
    l3_entry <= entry;
  end

  // the snapshot misses only the clears of the edge after it, which are the
  // previous decision and a flush, so these stand in for a second valid read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_bank <= '0;
      cleared <= 1'b0;
    end else begin
      retired_bank <= retire_bank;
      cleared <= clear_all;
    end
  end

  // the index match with that decision is taken a cycle early from the two
  // registered indices
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_live
    always_ff @(posedge clk) begin
      same_index[bank] <= compare_index[bank] == retire_index[bank];
    end
    assign live[bank] = !cleared & !(retired_bank[bank] & same_index[bank]);
  end

  assign lookup_active = l3_lookup;
  assign scan_decide = l3_scan;
  assign scan_found = l3_snapshot & l3_expired;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_candidate
    assign candidate[bank] = l3_snapshot[bank] & live[bank] & ((lookup_active & l3_hit[bank]) | (l3_scan & l3_expired[bank]));
  end

  // largest age wins, the lower bank on a tie
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_oldest
    for (genvar other = 0; other < NUM_BANKS; other++) begin : g_other
      if (other < bank) begin : g_lower
        assign beaten[bank][other] = candidate[other] & l3_older[other][bank];
      end else if (other > bank) begin : g_upper
        assign beaten[bank][other] = candidate[other] & !l3_older[bank][other];
      end else begin : g_self
        assign beaten[bank][other] = 1'b0;
      end
    end
    assign winner[bank] = candidate[bank] & !(|beaten[bank]);
  end

  always_comb begin
    winner_entry = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      winner_entry = winner_entry | ({ENTRY_BITS{winner[bank]}} & l3_entry[bank]);
    end
  end

  // the winner is qualified per bank, so that the valid bits do not wait for found
  assign timeout_allowed = l3_scan & timeout_room & !clear_all;
  assign retire_bank = winner & {NUM_BANKS{lookup_active | timeout_allowed}};

  assign found = |candidate;
  assign timeout_taken = timeout_allowed & found;

  assign unmatched = lookup_active & !found;
  assign timeout = timeout_taken;

  // records
  assign event_valid = unmatched | timeout_taken;
  // a scan decision can only give a timeout record and a lookup only an
  // unmatched one, so the registered read kind chooses the format
  assign event_record = l3_scan
    ? make_record(KIND_TIMEOUT, 1'b0, 1'b0, 1'b0, 1'b0,
                  winner_entry[ENTRY_TIME +: 16], winner_entry[ENTRY_SIGNATURE +: 32], winner_entry[ENTRY_LEN +: 8],
                  winner_entry[ENTRY_RESP +: 2], winner_entry[ENTRY_DIR], winner_entry[KEY_BITS-1:0])
    : make_record(KIND_UNMATCHED, 1'b0, 1'b0, 1'b0, 1'b0,
                  timestamp, 32'd0, 8'd0, l3_resp, l3_dir, l3_key);

  assign framing_record_valid = l3_framing;
  assign framing_record = make_record(KIND_UNMATCHED, 1'b0, 1'b0, 1'b0, 1'b1,
                                      timestamp, 32'd0, 8'd0, l3_resp, l3_dir, l3_key);

  // check context of every lookup
  assign context_valid = lookup_active;
  assign context_matched = found;
  assign context_number = l3_number;
  assign context_entry = winner_entry;

endmodule
