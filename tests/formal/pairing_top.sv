module pairing_top
  import scb_channel_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       enabled_next,
  input  logic                       obs_valid,
  input  logic [63:0]                obs_header,
  input  logic [127:0]               obs_beat,
  input  logic [3:0]                 key_hit,
  input  logic [3:0][ENTRY_BITS-1:0] entry,
  input  logic [3:0]                 snapshot,
  input  logic [3:0]                 expired,
  input  logic                       clear_all,
  input  logic                       timeout_room
);

  logic                  enabled;
  logic                  lookup_valid;
  logic                  framing_valid;
  logic [KEY_BITS-1:0]   key;
  logic [1:0]            resp;
  logic                  dir;
  logic [2:0]            response_number;
  logic                  context_valid;
  logic                  context_matched;
  logic [2:0]            context_number;
  logic [ENTRY_BITS-1:0] context_entry;

  // effective enable, registered as in scb_channel_regs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= enabled_next;
    end
  end

  scb_check u_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (enabled),
    .obs_valid       (obs_valid),
    .obs_header      (obs_header),
    .obs_beat        (obs_beat),
    .lookup_valid    (lookup_valid),
    .framing_valid   (framing_valid),
    .key             (key),
    .resp            (resp),
    .dir             (dir),
    .response_number (response_number),
    .context_valid   (context_valid),
    .context_matched (context_matched),
    .context_number  (context_number),
    .context_entry   (context_entry),
    .record_valid    (),
    .record          (),
    .beat_dropped    (),
    .check_passed    (),
    .response_open   ()
  );

  // bank data, snapshot and scanner inputs are left free
  scb_match #(
    .NUM_BANKS (4)
  ) u_match (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .enable               (enabled),
    .enable_next          (enabled_next),
    .timestamp            ('0),
    .time_next            ('0),
    .remainders           (default_remainders()),
    .lookup_valid         (lookup_valid),
    .framing_valid        (framing_valid),
    .key                  (key),
    .resp                 (resp),
    .dir                  (dir),
    .response_number      (response_number),
    .scan_index           ('0),
    .squash               (1'b0),
    .read_index           (),
    .compare_index        (),
    .compare_key          (),
    .key_hit              (key_hit),
    .entry                (entry),
    .snapshot             (snapshot),
    .clear_all            (clear_all),
    .retire_bank          (),
    .retire_index         (),
    .entry_time           (),
    .expired              (expired),
    .scan_decide          (),
    .scan_found           (),
    .timeout_room         (timeout_room),
    .event_valid          (),
    .event_record         (),
    .framing_record_valid (),
    .framing_record       (),
    .unmatched            (),
    .timeout              (),
    .context_valid        (context_valid),
    .context_matched      (context_matched),
    .context_number       (context_number),
    .context_entry        (context_entry)
  );

  // the heads of the final and context queues always carry the same response number
  always_comb begin
    assert (!(u_check.both && !u_check.pair));
  end

  // neither queue holds more than its two slots, and a context never waits behind another
  always_comb begin
    assert (u_check.final_count != 2'd3);
    assert (u_check.context_count != 2'd3);
    assert (u_check.context_count != 2'd2);
  end

endmodule
