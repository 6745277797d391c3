module scb_channel
  import scb_channel_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  timestamp,

  input  logic         obs_valid,
  input  logic [63:0]  obs_header,
  input  logic [127:0] obs_beat,

  input  logic         exp_valid,
  input  logic [71:0]  exp_header,
  input  logic [31:0]  exp_signature,
  output logic         exp_ready,

  output logic         trace_valid,
  output logic [127:0] trace_data,
  input  logic         trace_ready,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [5:0]   reg_address,
  input  logic [31:0]  reg_write_data,
  output logic         reg_read_valid,
  output logic [31:0]  reg_read_data,

  output logic         status_enabled,
  output logic         status_rebuild,
  output logic         status_backpressure,
  output logic         status_log_full,
  output logic         status_dropped,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic                                 reset_n;
  logic [15:0]                          time_ahead;
  logic [15:0]                          time_next;
  logic [15:0]                          channel_time;
  logic                                 enabled;
  logic                                 enabled_next;

  logic [15:0]                          polynomial;
  logic [14:0]                          timeout;
  logic                                 clear_all;
  logic                                 flush;
  logic                                 polynomial_load;
  logic [15:0]                          load_polynomial;
  logic [TABLE_BITS-1:0]                remainders;
  logic                                 rebuild;
  logic                                 rebuild_next;

  logic                                 buffer_full;
  logic                                 insert_valid;
  logic [NUM_BANKS-1:0][6:0]            insert_index;
  logic [NUM_BANKS-1:0][15:0]           insert_upper;
  logic [NUM_BANKS-1:0][7:0]            insert_lower;
  logic [KEY_BITS-1:0]                  insert_key;
  logic [31:0]                          insert_signature;
  logic [1:0]                           insert_resp;
  logic [7:0]                           insert_len;
  logic                                 insert_dir;
  logic [NUM_BANKS-1:0]                 insert_bank;
  logic                                 insert_free;
  logic [NUM_BANKS-1:0]                 write_enable;
  logic [ENTRY_BITS-1:0]                write_entry;
  logic                                 release_insert;
  logic                                 discard;

  logic                                 lookup_valid;
  logic                                 framing_valid;
  logic [KEY_BITS-1:0]                  lookup_key;
  logic [1:0]                           lookup_resp;
  logic                                 lookup_dir;
  logic [2:0]                           response_number;
  logic [NUM_BANKS-1:0][6:0]            read_index;
  logic [NUM_BANKS-1:0][6:0]            compare_index;
  logic [KEY_BITS-1:0]                  compare_key;
  logic [NUM_BANKS-1:0]                 key_hit;
  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0] read_entry;
  logic [NUM_BANKS-1:0]                 snapshot;
  logic [NUM_BANKS-1:0]                 retire_bank;
  logic [NUM_BANKS-1:0][6:0]            retire_index;

  logic [6:0]                           scan_index;
  logic                                 squash;
  logic [NUM_BANKS-1:0][15:0]           entry_time;
  logic [NUM_BANKS-1:0]                 expired;
  logic                                 scan_decide;
  logic [NUM_BANKS-1:0]                 scan_found;
  logic                                 timeout_room;

  logic                                 event_valid;
  logic [127:0]                         event_record;
  logic                                 framing_record_valid;
  logic [127:0]                         framing_record;
  logic                                 unmatched;
  logic                                 timed_out;
  logic                                 context_valid;
  logic                                 context_matched;
  logic [2:0]                           context_number;
  logic [ENTRY_BITS-1:0]                context_entry;

  logic                                 check_valid;
  logic [127:0]                         check_record;
  logic                                 beat_dropped;
  logic                                 check_passed;
  logic                                 response_open;
  logic [2:0]                           dropped;
  logic                                 log_full;
  logic                                 log_empty;

  assign scan_out = 8'd0;

  // the decision logic looks two cycles ahead, so the time passes three registers
  // reset register at the pin, so the wide reset fan-out has a whole cycle
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    time_ahead <= timestamp;
    time_next <= time_ahead;
    channel_time <= time_next;
  end

  // registers and key table
  scb_channel_regs u_regs (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .reg_valid           (reg_valid),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_read_valid      (reg_read_valid),
    .reg_read_data       (reg_read_data),
    .polynomial          (polynomial),
    .timeout             (timeout),
    .clear_all           (clear_all),
    .flush               (flush),
    .polynomial_load     (polynomial_load),
    .load_polynomial     (load_polynomial),
    .enabled             (enabled),
    .enabled_next        (enabled_next),
    .rebuild             (rebuild),
    .rebuild_next        (rebuild_next),
    .backpressure        (buffer_full),
    .log_full            (log_full),
    .log_empty           (log_empty),
    .response_open       (response_open),
    .insert_count        (|write_enable),
    .match_count         (check_passed),
    .mismatch_count      (check_valid),
    .unmatched_count     (2'(unmatched) + 2'(framing_record_valid)),
    .timeout_count       (timed_out),
    .beat_drop_count     (beat_dropped),
    .record_drop_count   (dropped),
    .discard_count       (discard),
    .status_enabled      (status_enabled),
    .status_rebuild      (status_rebuild),
    .status_backpressure (status_backpressure),
    .status_log_full     (status_log_full),
    .status_dropped      (status_dropped)
  );

  scb_hash_table u_hash_table (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .load            (polynomial_load),
    .load_polynomial (load_polynomial),
    .polynomial      (polynomial),
    .remainders      (remainders),
    .busy            (rebuild),
    .busy_next       (rebuild_next)
  );

  // insert
  scb_ingest #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingest (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .enable           (enabled),
    .remainders       (remainders),
    .exp_valid        (exp_valid),
    .exp_header       (exp_header),
    .exp_signature    (exp_signature),
    .exp_ready        (exp_ready),
    .buffer_full      (buffer_full),
    .release_insert   (release_insert),
    .insert_valid     (insert_valid),
    .insert_index     (insert_index),
    .insert_upper     (insert_upper),
    .insert_lower     (insert_lower),
    .insert_key       (insert_key),
    .insert_signature (insert_signature),
    .insert_resp      (insert_resp),
    .insert_len       (insert_len),
    .insert_dir       (insert_dir)
  );

  // a polynomial write drops the waiting insert, a flush drops the one written now
  assign write_enable = clear_all ? '0 : insert_bank;
  assign release_insert = insert_free | polynomial_load;
  assign discard = polynomial_load ? insert_valid : (flush & insert_free);
  assign write_entry = {channel_time, insert_dir, insert_len, insert_resp, insert_signature, insert_key};

  scb_valid_array #(
    .NUM_BANKS (NUM_BANKS)
  ) u_valid (
    .clk            (clk),
    .rst_n          (reset_n),
    .clear_all      (clear_all),
    .insert_valid   (insert_valid),
    .insert_upper   (insert_upper),
    .insert_lower   (insert_lower),
    .insert_bank    (insert_bank),
    .insert_free    (insert_free),
    .retire_bank    (retire_bank),
    .retire_index   (retire_index),
    .snapshot_index (compare_index),
    .snapshot       (snapshot)
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    scb_bank u_bank (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .write_enable  (write_enable[bank]),
      .write_index   (insert_index[bank]),
      .write_entry   (write_entry),
      .read_index    (read_index[bank]),
      .compare_key   (compare_key),
      .entry         (read_entry[bank]),
      .key_hit       (key_hit[bank])
    );
  end

  // lookup, timeout and check
  scb_check u_check (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .enable          (enabled),
    .obs_valid       (obs_valid),
    .obs_header      (obs_header),
    .obs_beat        (obs_beat),
    .lookup_valid    (lookup_valid),
    .framing_valid   (framing_valid),
    .key             (lookup_key),
    .resp            (lookup_resp),
    .dir             (lookup_dir),
    .response_number (response_number),
    .context_valid   (context_valid),
    .context_matched (context_matched),
    .context_number  (context_number),
    .context_entry   (context_entry),
    .record_valid    (check_valid),
    .record          (check_record),
    .beat_dropped    (beat_dropped),
    .check_passed    (check_passed),
    .response_open   (response_open)
  );

  scb_match #(
    .NUM_BANKS (NUM_BANKS)
  ) u_match (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .enable               (enabled),
    .enable_next          (enabled_next),
    .timestamp            (channel_time),
    .time_next            (time_next),
    .remainders           (remainders),
    .lookup_valid         (lookup_valid),
    .framing_valid        (framing_valid),
    .key                  (lookup_key),
    .resp                 (lookup_resp),
    .dir                  (lookup_dir),
    .response_number      (response_number),
    .scan_index           (scan_index),
    .squash               (squash),
    .read_index           (read_index),
    .compare_index        (compare_index),
    .compare_key          (compare_key),
    .key_hit              (key_hit),
    .entry                (read_entry),
    .snapshot             (snapshot),
    .clear_all            (clear_all),
    .retire_bank          (retire_bank),
    .retire_index         (retire_index),
    .entry_time           (entry_time),
    .expired              (expired),
    .scan_decide          (scan_decide),
    .scan_found           (scan_found),
    .timeout_room         (timeout_room),
    .event_valid          (event_valid),
    .event_record         (event_record),
    .framing_record_valid (framing_record_valid),
    .framing_record       (framing_record),
    .unmatched            (unmatched),
    .timeout              (timed_out),
    .context_valid        (context_valid),
    .context_matched      (context_matched),
    .context_number       (context_number),
    .context_entry        (context_entry)
  );

  scb_age_scan #(
    .NUM_BANKS (NUM_BANKS)
  ) u_age_scan (
    .clk          (clk),
    .rst_n        (reset_n),
    .timeout      (timeout),
    .time_ahead   (time_ahead),
    .lookup_read  (lookup_valid),
    .scan_index   (scan_index),
    .squash       (squash),
    .entry_time   (entry_time),
    .expired      (expired),
    .decide       (scan_decide),
    .decide_index (retire_index[0]),
    .found        (scan_found)
  );

  // trace log
  scb_trace_log u_trace_log (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .check_valid    (check_valid),
    .check_record   (check_record),
    .event_valid    (event_valid),
    .event_record   (event_record),
    .framing_valid  (framing_record_valid),
    .framing_record (framing_record),
    .timeout_room   (timeout_room),
    .dropped        (dropped),
    .trace_ready    (trace_ready),
    .trace_valid    (trace_valid),
    .trace_data     (trace_data),
    .log_full       (log_full),
    .log_empty      (log_empty)
  );

endmodule
