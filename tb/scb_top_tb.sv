`timescale 1ns/1ps

module scb_top_tb;

  localparam int EVENT_MAX = 40000;
  localparam int RECORD_MAX = 12000;
  localparam int INSERT_MAX = 4096;
  localparam int FIFO_DEPTH = 2048;
  localparam int RING_FIFO_DEPTH = 512;
  localparam int SEGMENT_MAX = 256;
  localparam int CHECK_MAX = 64;
  localparam real RING_PERIOD_NS = 10.0;

  localparam int EVENT_OBS = 1;
  localparam int EVENT_EXP = 2;
  localparam int EVENT_RING = 3;
  localparam int EVENT_BARRIER = 4;
  localparam int EVENT_TRACE_READY = 5;
  localparam int EVENT_CORE_RESET = 6;
  localparam int EVENT_STATUS_HOLD = 7;
  localparam int EVENT_STATUS_CHANGE = 8;
  localparam int EVENT_MARK = 9;
  localparam int EVENT_END = 10;
  localparam int EVENT_PROBE = 11;
  localparam int EVENT_TEST_MODE = 12;
  localparam int EVENT_RESET_TRAIN = 13;

  localparam int PROBE_REFILL = 1;
  localparam int PROBE_TRIPLE = 2;
  localparam int PROBE_ROUND_ROBIN = 3;
  localparam int PROBE_STALL = 4;
  localparam int PROBE_MAX = 32;

  localparam int CHECK_EXACT = 0;
  localparam int CHECK_EITHER = 1;
  localparam int CHECK_FORWARD = 2;
  localparam int CHECK_ACCESSES = 3;
  localparam int CHECK_SCRATCH = 4;
  localparam int CHECK_TIMESTAMP = 5;
  localparam int CHECK_BEAT_DROPS = 6;
  localparam int CHECK_RECORD_DROPS = 7;
  localparam int CHECK_NO_RESPONSE = 8;
  localparam int CHECK_TRIALS = 9;

  localparam int TIME_NONE = 0;
  localparam int TIME_EXACT = 1;
  localparam int TIME_INSERT = 3;

  localparam int WRITE_CHAIN = 0;
  localparam int WRITE_UNKNOWN = 1;
  localparam int WRITE_NONE = 2;

  localparam int DECISION_BOUND = 7;
  localparam int WAIT_LIMIT = 20000;
  // reset entry and release at the top's core logic, and at the status outputs one edge behind the channels
  localparam int TOP_RESET_DELAY = 2;
  localparam int STATUS_RESET_DELAY = 4;
  localparam int TIMESTAMP_SLACK = 0;
  localparam int QUEUE_TO_PINS = 7;
  localparam int REBUILD_CYCLES = 52;
  // a change of the effective enable at edge E is seen at status_enabled at the negedge after E + 2
  localparam int ENABLE_TO_STATUS = 3;
  localparam int FORWARD_LATENCY = 5;
  localparam int RESPONSE_LATENCY = 9;
  localparam int ERROR_LATENCY = 6;
  // while all eight channels have records waiting, each leaves one record in every eight
  localparam int ROUND_ROBIN_BOUND = 7;
  localparam int TRAIN_MAX = 8;
  localparam int PULSE_MAX = 1024;
  // a case may hold ring_rst_n high at power-up until rst_n is released, instead of low from the start
  localparam int POWERUP_RING_AT_RELEASE = 1;

  // design ports

  logic          clk;
  logic          rst_n;
  logic          ring_clk;
  logic          ring_rst_n;
  logic [7:0]    obs_valid;
  logic [511:0]  obs_header;
  logic [1023:0] obs_beat;
  logic [7:0]    exp_valid;
  logic [7:0]    exp_ready;
  logic [575:0]  exp_header;
  logic [255:0]  exp_signature;
  logic          trace_valid;
  logic          trace_ready;
  logic [127:0]  trace_data;
  logic [7:0]    status_enabled;
  logic [7:0]    status_rebuild;
  logic [7:0]    status_backpressure;
  logic [7:0]    status_log_full;
  logic [7:0]    status_dropped;
  logic          ring_in_valid;
  logic [15:0]   ring_in_data;
  logic          ring_out_valid;
  logic [15:0]   ring_out_data;
  logic          scan_en;
  logic          test_mode;
  logic [67:0]   scan_in;
  logic [67:0]   scan_out;

  scb_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .obs_valid           (obs_valid),
    .obs_header          (obs_header),
    .obs_beat            (obs_beat),
    .exp_valid           (exp_valid),
    .exp_ready           (exp_ready),
    .exp_header          (exp_header),
    .exp_signature       (exp_signature),
    .trace_valid         (trace_valid),
    .trace_ready         (trace_ready),
    .trace_data          (trace_data),
    .status_enabled      (status_enabled),
    .status_rebuild      (status_rebuild),
    .status_backpressure (status_backpressure),
    .status_log_full     (status_log_full),
    .status_dropped      (status_dropped),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // case data

  logic [511:0] events [EVENT_MAX];
  logic [575:0] records [RECORD_MAX];
  int           event_count;
  int           record_count;
  string        case_name;
  real          period_ns;

  // run state

  int           errors;
  longint       edge_now;
  longint       ring_edge_now;
  int           segment;
  longint       segment_base [SEGMENT_MAX];
  int           event_pointer;
  bit           ended;
  bit           finished;
  int           epoch;
  int           epoch_segment;
  int           core_resets;
  longint       core_fall_edge;
  longint       core_release_edge;
  bit           core_reset_armed;
  int           core_reset_target;
  bit           reset_target_set;
  int           ring_low_edges;
  bit           waiting_reset;
  bit           waiting_barrier;
  int           barrier_flags;
  int           barrier_quiet;
  int           barrier_extra;
  int           trace_quiet_count;
  longint       end_deadline;
  bit           checking_outputs;
  int           waiting_edges;

  // expected stream drivers
  int           fifo_number [8][FIFO_DEPTH];
  logic [71:0]  fifo_header [8][FIFO_DEPTH];
  logic [31:0]  fifo_signature [8][FIFO_DEPTH];
  bit           fifo_exact [8][FIFO_DEPTH];
  longint       fifo_offer [8][FIFO_DEPTH];
  longint       fifo_deadline [8][FIFO_DEPTH];
  int           fifo_head [8];
  int           fifo_tail [8];

  // inserts; an accept edge of -1 is not yet known, -2 a withdrawn insert
  logic [71:0]  insert_header [8][INSERT_MAX];
  logic [31:0]  insert_signature [8][INSERT_MAX];
  bit           insert_once [8][INSERT_MAX];
  longint       accept_edge [8][INSERT_MAX];
  int           accept_epoch [8][INSERT_MAX];
  int           write_mode [8][INSERT_MAX];
  bit           write_has_free [8][INSERT_MAX];
  int           free_segment [8][INSERT_MAX];
  longint       free_rel [8][INSERT_MAX];
  longint       write_edge [8][INSERT_MAX];
  bit           write_known [8][INSERT_MAX];
  int           write_computed [8];
  longint       chain_last [8];
  int           chain_epoch [8];
  bit           chain_valid [8];

  // expected records
  int           channel_list [8][RECORD_MAX];
  int           channel_length [8];
  int           channel_head [8];
  bit           consumed [RECORD_MAX];
  bit           dropped [RECORD_MAX];
  int           dropped_count [8];
  int           received_count [8];

  // time fields
  longint       time_origin;
  int           decisions_checked;
  longint       cluster_last [256];

  // arrivals, for anchored beats and for telling the queue-entry edge of a record
  longint       arrival_of [logic [54:0]];
  int           anchored [$];
  longint       last_taken;
  int           taken_run;

  // probes
  int           probe_count;
  int           probe_kind [PROBE_MAX];
  int           probe_channel [PROBE_MAX];
  logic [51:0]  probe_key [PROBE_MAX][3];
  int           probe_timeout [PROBE_MAX];
  int           probe_first [PROBE_MAX];
  int           probe_refill [PROBE_MAX];
  logic [31:0]  probe_first_signature [PROBE_MAX];
  logic [31:0]  probe_refill_signature [PROBE_MAX];
  logic [10:0]  probe_fields [PROBE_MAX];
  longint       probe_lookup [PROBE_MAX];
  longint       probe_origin [PROBE_MAX];
  logic [127:0] probe_value [PROBE_MAX][4];
  longint       probe_arrival [PROBE_MAX][4];
  int           probe_wait [PROBE_MAX][4];
  int           probe_seen [PROBE_MAX][4];
  int           probe_between [PROBE_MAX];
  bit           probe_crowded [PROBE_MAX];
  int           probe_of [logic [54:0]];
  int           once_of [logic [54:0]];
  int           once_seen [logic [54:0]];
  int           either_of [logic [54:0]];
  int           round_robin_left [8];
  int           round_robin_last;
  int           round_robin_column;
  int           round_robin_served [2];
  bit           round_robin_active;
  int           either_seen [logic [54:0]];
  longint       either_lookup [logic [54:0]];
  longint       enable_fall [8];
  bit           enabled_before [8];

  // disable trials, each judged against the first disable of its channel after its insert
  localparam int TRIAL_MAX = 2048;
  localparam int TRIAL_LIVE = 1;
  localparam int TRIAL_CHECKED = 2;
  localparam int TRIAL_RETIRED = 3;
  int           trial_of [logic [54:0]];
  int           trial_count;
  int           trial_channel [TRIAL_MAX];
  int           trial_number [TRIAL_MAX];
  int           trial_fate [TRIAL_MAX];
  longint       trial_fall [TRIAL_MAX];
  longint       trial_first [TRIAL_MAX];
  longint       trial_last [TRIAL_MAX];
  longint       trial_close [TRIAL_MAX];
  bit           trial_cut [TRIAL_MAX];
  int           trial_beats [TRIAL_MAX];
  logic [31:0]  trial_signature [TRIAL_MAX];
  logic [2:0]   trial_ending [TRIAL_MAX];
  longint       trial_answer [TRIAL_MAX];
  logic [2:0]   trial_answer_ending [TRIAL_MAX];
  int           trial_seen [TRIAL_MAX][2];
  logic [127:0] trial_value [TRIAL_MAX][2];
  longint       trial_arrival [TRIAL_MAX][2];
  int           trial_wait [TRIAL_MAX][2];
  int           trial_open [8];
  // MATCHES, MISMATCHES and UNMATCHED that the trials account for on each channel
  int           trial_tally [8][3];

  // trace export under stalls, one phase at a time
  bit           stall_active;
  bit           stall_rate;
  int           stall_mode;
  bit           stall_filled;
  bit           stall_fair;
  int           stall_left [8];
  int           stall_total [8];
  int           stall_passed [8];
  bit           stall_reported [8];
  int           stall_worst;
  int           stall_judged;
  longint       stall_rate_edges;
  int           stall_bubbles;
  int           stall_idle;
  longint       stall_first_edge;
  longint       stall_last_edge;

  // owner channel of each expected record's key, -1 where two channels share a key
  int           owner_of [logic [51:0]];

  // trace_ready
  int           trace_mode;
  longint       ready_since;
  int           trace_threshold;
  logic [31:0]  trace_lfsr;

  // status_enabled and status_rebuild, followed on every cycle from the ring accesses
  bit           control_bit [8];
  bit           control_known [8];
  longint       status_free_until [8];
  bit           poly_open [8];
  longint       rebuild_rise [8];
  bit           rebuild_seen [8];

  // status checks
  bit           check_active [CHECK_MAX];
  bit           check_change [CHECK_MAX];
  int           check_channel [CHECK_MAX];
  int           check_signal [CHECK_MAX];
  int           check_value [CHECK_MAX];
  longint       check_from [CHECK_MAX];
  longint       check_until [CHECK_MAX];
  longint       change_edge [8][8];
  int           change_count [8][8];
  int           check_reference [CHECK_MAX];
  longint       check_low [CHECK_MAX];
  longint       check_high [CHECK_MAX];
  int           check_seen [CHECK_MAX];

  // throughput
  int           measure_what;
  longint       insert_first [8];
  longint       insert_last [8];
  int           insert_total [8];
  longint       lookup_first [8];
  longint       lookup_last [8];
  int           lookup_total [8];
  longint       beat_first [8];
  longint       beat_last [8];
  int           beat_total [8];
  bit [2:0]     figures_taken;

  // ring master
  int           ring_queue [RING_FIFO_DEPTH];
  int           ring_queue_head;
  int           ring_queue_tail;
  int           ring_state;
  int           ring_op;
  int           ring_word;
  longint       ring_sent_edge [4];
  longint       ring_sent_core [4];
  longint       ring_wait_since;
  logic [15:0]  ring_rx [4];
  int           ring_rx_count;
  int           ring_op_resets;
  longint       ring_release_edge;
  longint       ring_ready_edge;
  bit           ring_aborted;
  bit           ring_trigger_done;
  int           ring_words;
  int           side_op;
  int           side_word;
  bit           side_busy;
  bit           side_forward;
  longint       side_sent_edge;
  real          ring_request_time;
  real          ring_arrival_time;
  real          core_ready_time;
  real          ring_fall_time;
  int           ring_hold;
  int           powerup;

  // core reset trains started from the ring master, and every core reset seen at rst_n
  int           train_count;
  int           train_width [TRAIN_MAX];
  int           train_gap [TRAIN_MAX];
  int           queued_train_count [RING_FIFO_DEPTH];
  int           queued_train_width [RING_FIFO_DEPTH][TRAIN_MAX];
  int           queued_train_gap [RING_FIFO_DEPTH][TRAIN_MAX];
  bit           train_running;
  int           pulse_count;
  real          pulse_fall [PULSE_MAX];
  real          pulse_enter [PULSE_MAX];
  real          pulse_leave [PULSE_MAX];
  int           reset_errors;
  int           reset_answers;
  int           trains;
  string        train_text;
  longint       ring_rx_edge;

  // top register worlds: SCRATCH and ACCESSES as they may stand after races
  int           world_count;
  logic [31:0]  world_scratch [8];
  logic [31:0]  world_accesses [8];

  // idle patterns make a design that ignores a valid bit produce records
  localparam logic [63:0]  OBS_IDLE_HEADER = 64'h01BF_FFFF_FFFF_FFFF;
  localparam logic [127:0] OBS_IDLE_BEAT = {4{32'hDEAD_BEEF}};
  localparam logic [71:0]  EXP_IDLE_HEADER = 72'hFF_7FFF_FFFF_FFFF_FFFF;

  // field access

  function automatic longint event_rel(int index);
    return longint'(events[index][31:0]);
  endfunction

  function automatic int event_type(int index);
    return int'(events[index][39:32]);
  endfunction

  function automatic int event_channel(int index);
    return int'(events[index][47:40]);
  endfunction

  function automatic int event_a(int index);
    return int'(events[index][63:48]);
  endfunction

  function automatic longint event_b(int index);
    return longint'(events[index][95:64]);
  endfunction

  function automatic longint event_c(int index);
    return longint'(events[index][127:96]);
  endfunction

  function automatic string record_text(logic [127:0] value, bit with_time = 1);
    return $sformatf("kind %0d flags sig %0d resp %0d len %0d framing %0d channel %0d %s signature %08h count %0d resp %0d dir %0d key %013h",
                     value[1:0], value[2], value[3], value[4], value[5], value[8:6],
                     with_time ? $sformatf("time %04h", value[31:16]) : "time from its edge",
                     value[63:32], value[71:64], value[73:72], value[74], value[127:76]);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("FAIL edge %0d: %s", edge_now, text);
  endfunction

  function automatic longint segment_edge(int number, longint rel);
    return segment_base[number] + rel;
  endfunction

  // write edges of inserts, rebuilt from accept edges

  function automatic bit insert_write(int channel, int number, output longint at_edge);
    while (write_computed[channel] <= number) begin
      int n;
      longint lower;
      n = write_computed[channel];
      write_known[channel][n] = 0;
      if (accept_edge[channel][n] == -1) begin
        break;
      end
      if (accept_edge[channel][n] == -2) begin
        write_computed[channel]++;
        continue;
      end
      if (chain_valid[channel] && chain_epoch[channel] != accept_epoch[channel][n]) begin
        chain_valid[channel] = 0;
      end
      if (write_mode[channel][n] != WRITE_NONE) begin
        lower = accept_edge[channel][n] + 3;
        if (chain_valid[channel] && chain_last[channel] + 1 > lower) begin
          lower = chain_last[channel] + 1;
        end
        if (write_has_free[channel][n]) begin
          longint free_edge;
          if (free_segment[channel][n] > segment) begin
            break;
          end
          free_edge = segment_edge(free_segment[channel][n], free_rel[channel][n]);
          if (free_edge > lower) begin
            lower = free_edge;
          end
        end
        write_edge[channel][n] = lower;
        write_known[channel][n] = (write_mode[channel][n] == WRITE_CHAIN);
        chain_last[channel] = lower;
        chain_epoch[channel] = accept_epoch[channel][n];
        chain_valid[channel] = 1;
      end
      write_computed[channel]++;
    end
    at_edge = write_edge[channel][number];
    return number < write_computed[channel] && write_known[channel][number];
  endfunction

  // time fields

  // the time field of a record decided at an edge e of this epoch is e + time_origin, modulo 2^16
  function automatic bit time_fits(longint value, longint low, longint high);
    return time_fits_at(value, low, high, time_origin);
  endfunction

  function automatic bit time_fits_at(longint value, longint low, longint high, longint origin);
    longint distance;
    distance = (value - (low + origin)) & 64'hFFFF;
    return distance <= high - low;
  endfunction

  function automatic longint time_edge(longint value, longint near);
    longint distance;
    distance = (value - (near + time_origin)) & 64'hFFFF;
    return distance >= 32768 ? near + distance - 65536 : near + distance;
  endfunction

  // insert time of a transfer at edge t is t - k, so the time field is the write edge (t + 3) minus k + 3
  function automatic void epoch_start(longint release_edge);
    time_origin = -(release_edge + 5);
  endfunction

  // expected records

  function automatic int record_group(int index);
    return int'(records[index][279:264]);
  endfunction

  function automatic bit record_droppable(int index);
    return records[index][280] || records[index][281];
  endfunction

  function automatic int record_segment(int index);
    return int'(records[index][511:500]);
  endfunction

  // checks one expected record against a received one; commit applies its time constraints
  function automatic bit record_match(int index, logic [127:0] value, longint arrival, int wait_edges, bit commit,
                                      output string why);
    logic [127:0] expected;
    logic [127:0] mask;
    int mode;
    int channel;
    longint low;
    longint high;
    longint time_value;
    expected = records[index][127:0];
    mask = records[index][255:128];
    channel = int'(records[index][258:256]);
    why = "";
    if ((value & mask) != (expected & mask)) begin
      why = "fields differ";
      return 0;
    end
    mode = int'(records[index][287:284]);
    time_value = longint'(value[31:16]);
    case (mode)
      TIME_EXACT: begin
        low = segment_edge(int'(records[index][303:288]), longint'(records[index][335:304]));
        high = low;
      end
      TIME_INSERT: begin
        longint write;
        int number;
        number = int'(records[index][383:368]);
        if (!insert_write(channel, number, write)) begin
          mode = TIME_NONE;
        end else begin
          low = write;
          high = write;
          // a timeout found outside its window is still this record, and fails on its timing alone
          if (records[index][282] && commit) begin
            longint first_edge;
            longint last_edge;
            first_edge = write + longint'(records[index][415:384]);
            last_edge = write + longint'(records[index][447:416]);
            if (arrival < first_edge || arrival > last_edge) begin
              fail($sformatf("channel %0d timeout record of key %013h taken at edge %0d, outside [%0d, %0d] for its write at %0d",
                             channel, value[127:76], arrival, first_edge, last_edge, write));
            end
          end
        end
      end
      default: ;
    endcase
    // with trace_ready held high a record is taken seven edges after it enters the queue, later only
    // by the records taken on the edges just before it
    if (commit && trace_mode == 1 && records[index][575:568] != 8'hFF && !record_droppable(index)) begin
      longint first_edge;
      longint last_edge;
      first_edge = segment_edge(int'(records[index][511:500]), longint'(records[index][543:512]));
      last_edge = first_edge + longint'(records[index][575:568]);
      if (ready_since <= first_edge && arrival > last_edge + QUEUE_TO_PINS + wait_edges) begin
        fail($sformatf("channel %0d record of key %013h taken at edge %0d, expected by %0d (queue entry by edge %0d, %0d records taken just before it)",
                       channel, value[127:76], arrival, last_edge + QUEUE_TO_PINS + wait_edges, last_edge, wait_edges));
      end
    end
    if (arrival < segment_edge(int'(records[index][511:500]), longint'(records[index][543:512])) + QUEUE_TO_PINS) begin
      why = $sformatf("record taken at edge %0d, before it could have passed the queue (earliest %0d)", arrival,
                      segment_edge(int'(records[index][511:500]), longint'(records[index][543:512])) + QUEUE_TO_PINS);
      return 0;
    end
    if (mode != TIME_NONE && !time_fits(time_value, low, high)) begin
      why = $sformatf("time %04h, expected the time of edges [%0d, %0d], %04h", time_value, low, high,
                      16'(low + time_origin));
      return 0;
    end
    // entries that expired together at one index leave in consecutive scanner steps
    if (records[index][551:544] != 0 && commit) begin
      int cluster;
      cluster = int'(records[index][551:544]);
      if (cluster_last[cluster] >= 0 && arrival - cluster_last[cluster] > longint'(records[index][567:552])) begin
        longint write;
        void'(insert_write(channel, int'(records[index][383:368]), write));
        fail($sformatf("channel %0d timeout of key %013h (written at edge %0d, expired from edge %0d) taken at edge %0d, %0d edges after the one before it of entries that expired together at one index, more than %0d",
                       channel, value[127:76], write, write + longint'(records[index][415:384]), arrival,
                       arrival - cluster_last[cluster], records[index][567:552]));
      end
      cluster_last[cluster] = arrival;
    end
    if (commit && records[index][496]) begin
      longint decision;
      longint origin;
      origin = segment_edge(int'(records[index][463:448]), longint'(records[index][495:464]));
      decision = time_edge(time_value, origin);
      decisions_checked++;
      decision_bound: assert (decision - (origin + 1) <= DECISION_BOUND)
        else $error("lookup decided %0d cycles after its header reached the partition", decision - origin - 1);
      if (decision - (origin + 1) > DECISION_BOUND) begin
        fail($sformatf("lookup of the first beat at edge %0d decided at edge %0d, more than %0d cycles after it reached the partition",
                       origin, decision, DECISION_BOUND));
      end
    end
    return 1;
  endfunction

  task automatic skip_settled(int channel);
    while (channel_head[channel] < channel_length[channel]
           && (consumed[channel_list[channel][channel_head[channel]]]
               || dropped[channel_list[channel][channel_head[channel]]])) begin
      channel_head[channel]++;
    end
  endtask

  // probes

  task automatic refill_record(int probe, logic [127:0] value, longint arrival, int wait_edges);
    int slot;
    if (value[1:0] == 2 && value[63:32] == probe_first_signature[probe]) slot = 0;
    else if (value[1:0] == 2 && value[63:32] == probe_refill_signature[probe]) slot = 1;
    else if (value[1:0] == 1 && !value[5]) slot = 2;
    else if (value[1:0] == 0) slot = 3;
    else begin
      fail($sformatf("channel %0d refill case: record that no outcome allows: %s", probe_channel[probe], record_text(value)));
      return;
    end
    probe_seen[probe][slot]++;
    if (probe_seen[probe][slot] > 1) begin
      fail($sformatf("channel %0d refill case: a second record of one entry or lookup: %s", probe_channel[probe],
                     record_text(value)));
    end
    probe_value[probe][slot] = value;
    probe_arrival[probe][slot] = arrival;
    probe_wait[probe][slot] = wait_edges;
  endtask

  // the fields of an entry's timeout record, its time aside
  function automatic logic [127:0] timeout_fields(logic [71:0] header, logic [31:0] signature);
    return {header[51:0], 1'b0, header[62], header[53:52], header[61:54], signature, 16'h0, 16'h2};
  endfunction

  // every field but the time and the channel
  localparam logic [127:0] FIELD_MASK = ~((128'hFFFF << 16) | (128'h7 << 6));

  task automatic once_record(int channel, int number, logic [127:0] value);
    logic [54:0] key;
    key = {3'(channel), value[127:76]};
    if (accept_edge[channel][number] < 0) begin
      fail($sformatf("channel %0d record of an insert that was never taken: %s", channel, record_text(value)));
      return;
    end
    once_seen[key] = once_seen.exists(key) ? once_seen[key] + 1 : 1;
    if (once_seen[key] > 1) fail($sformatf("channel %0d second record of one entry: %s", channel, record_text(value)));
    if ((value & FIELD_MASK) != (timeout_fields(insert_header[channel][number], insert_signature[channel][number])
                                & FIELD_MASK)) begin
      fail($sformatf("channel %0d record %s, expected the timeout of insert %0d: %s", channel, record_text(value),
                     number, record_text(timeout_fields(insert_header[channel][number],
                                                        insert_signature[channel][number]), 0)));
    end
  endtask

  task automatic triple_record(int channel, logic [127:0] value, longint arrival);
    for (int probe = 0; probe < probe_count; probe++) begin
      int slot;
      if (probe_kind[probe] != PROBE_TRIPLE || probe_seen[probe][2] != 0) continue;
      // a record of another channel in between may have delayed these at the export
      if (probe_channel[probe] != channel) begin
        if (probe_seen[probe][0] != 0 || probe_seen[probe][1] != 0) probe_crowded[probe] = 1;
        continue;
      end
      slot = -1;
      if (value[127:76] == probe_key[probe][0] && value[1:0] == 1 && !value[5]) slot = 0;
      if (value[127:76] == probe_key[probe][1] && value[1:0] == 0) slot = 1;
      if (value[127:76] == probe_key[probe][2] && value[1:0] == 1 && value[5]) slot = 2;
      if (slot < 0 && (probe_seen[probe][0] != 0 || probe_seen[probe][1] != 0)) begin
        if (value[1:0] == 2 && probe_seen[probe][0] != 0 && probe_seen[probe][1] != 0) begin
          probe_between[probe]++;
          probe_arrival[probe][3] = arrival;
        end else begin
          fail($sformatf("channel %0d record inside the three-record case: %s", channel, record_text(value)));
        end
      end
      if (slot >= 0) begin
        probe_seen[probe][slot]++;
        probe_arrival[probe][slot] = arrival;
      end
    end
  endtask

  // while records wait on several channels, the output stage alternates between the columns of even and
  // odd channels as long as both have records, and each column serves the first of its channels with a
  // record after the one it served last
  task automatic round_robin_record(int channel);
    int column;
    bit other_waiting;
    bit left;
    column = channel % 2;
    other_waiting = 0;
    for (int source = 1 - column; source < 8; source += 2) if (round_robin_left[source] > 0) other_waiting = 1;
    if (round_robin_column >= 0 && column == round_robin_column && other_waiting) begin
      fail($sformatf("round-robin export: channel %0d served after channel %0d of the same column while the other column had records",
                     channel, round_robin_last));
    end
    if (round_robin_served[column] >= 0) begin
      int expected;
      expected = -1;
      for (int step = 1; step <= 4 && expected < 0; step++) begin
        int source;
        source = (round_robin_served[column] + 2 * step) % 8;
        if (round_robin_left[source] > 0) expected = source;
      end
      if (channel != expected) begin
        fail($sformatf("round-robin export: channel %0d served after channel %0d in its column, expected channel %0d",
                       channel, round_robin_served[column], expected));
      end
    end
    if (round_robin_left[channel] == 0) fail($sformatf("round-robin export: record of channel %0d, which had none waiting", channel));
    else round_robin_left[channel]--;
    round_robin_last = channel;
    round_robin_column = column;
    round_robin_served[column] = channel;
    left = 0;
    for (int source = 0; source < 8; source++) if (round_robin_left[source] > 0) left = 1;
    round_robin_active = left;
  endtask

  // trace export under stalls

  task automatic stall_start(int index);
    if (stall_active) stall_judge();
    stall_active = 1;
    stall_rate = events[index][56];
    stall_mode = trace_mode;
    stall_filled = 0;
    stall_fair = 0;
    stall_worst = 0;
    stall_judged = 0;
    stall_rate_edges = 0;
    stall_bubbles = 0;
    stall_idle = 0;
    stall_first_edge = -1;
    stall_last_edge = -1;
    for (int channel = 0; channel < 8; channel++) begin
      stall_total[channel] = int'(events[index][128 + 16 * channel +: 16]);
      stall_left[channel] = stall_total[channel];
      stall_passed[channel] = 0;
      stall_reported[channel] = 0;
    end
  endtask

  function automatic int stall_remaining();
    int remaining;
    remaining = 0;
    for (int channel = 0; channel < 8; channel++) remaining += stall_left[channel];
    return remaining;
  endfunction

  // while every channel waits, none is passed over by more than ROUND_ROBIN_BOUND records of the others.
  // every channel waits from the edge at which each has had one record taken until the first one runs out
  task automatic stall_record(int channel, longint arrival);
    bit all_served;
    if (stall_left[channel] == 0) begin
      fail($sformatf("trace stall phase: record of channel %0d beyond the %0d it logged", channel,
                     stall_total[channel]));
      return;
    end
    if (stall_first_edge < 0) stall_first_edge = arrival;
    stall_last_edge = arrival;
    stall_left[channel]--;
    for (int other = 0; other < 8; other++) begin
      if (other != channel) stall_passed[other]++;
    end
    stall_passed[channel] = 0;
    stall_reported[channel] = 0;
    all_served = 1;
    for (int other = 0; other < 8; other++) begin
      if (stall_left[other] == stall_total[other]) all_served = 0;
    end
    if (!stall_filled && all_served) begin
      stall_filled = 1;
      stall_fair = 1;
    end
    if (stall_fair) begin
      stall_judged++;
      for (int other = 0; other < 8; other++) begin
        if (stall_passed[other] > stall_worst) stall_worst = stall_passed[other];
        if (stall_passed[other] > ROUND_ROBIN_BOUND && !stall_reported[other]) begin
          stall_reported[other] = 1;
          fail($sformatf("trace stall phase: channel %0d passed over by %0d records of other channels at edge %0d while it had %0d records to come, more than %0d",
                         other, stall_passed[other], arrival, stall_left[other], ROUND_ROBIN_BOUND));
        end
      end
    end
    if (stall_left[channel] == 0) stall_fair = 0;
    if (stall_remaining() == 0) stall_judge();
  endtask

  // while records wait, trace_valid is high at every edge with trace_ready high once the export has filled
  task automatic stall_edge(longint at_edge);
    if (!stall_active || !stall_filled) return;
    // records that never come close the phase once the export has stood idle for a while
    stall_idle = trace_valid ? 0 : stall_idle + 1;
    if (stall_idle > 200) begin
      stall_judge();
      return;
    end
    if (!stall_rate || !trace_ready) return;
    stall_rate_edges++;
    if (!trace_valid) begin
      stall_bubbles++;
      if (stall_bubbles <= 4) begin
        fail($sformatf("trace stall phase: no record at edge %0d with trace_ready high and %0d records still to come",
                       at_edge, stall_remaining()));
      end
    end
  endtask

  task automatic stall_judge();
    int remaining;
    remaining = stall_remaining();
    stall_active = 0;
    $display("trace stall phase with trace_ready %0s: records at edges %0d to %0d, pass-over judged on %0d records, worst %0d (bound %0d), %0d edges judged for one record a cycle, %0d without one",
             stall_mode == 1 ? "high" : stall_mode == 3 ? "toggling" : "random", stall_first_edge, stall_last_edge,
             stall_judged, stall_worst, ROUND_ROBIN_BOUND, stall_rate_edges, stall_bubbles);
    if (remaining != 0) begin
      for (int channel = 0; channel < 8; channel++) begin
        if (stall_left[channel] != 0) begin
          fail($sformatf("trace stall phase: %0d of the %0d records of channel %0d never reached trace_data",
                         stall_left[channel], stall_total[channel], channel));
        end
      end
    end
    if (stall_judged == 0) fail("trace stall phase: the channels never all waited at once, so round-robin fairness was not judged");
    if (stall_rate && stall_rate_edges == 0) fail("trace stall phase: no edge was judged for one record a cycle");
    if (stall_bubbles > 4) fail($sformatf("trace stall phase: %0d edges without a record in all", stall_bubbles));
  endtask

  // decision edges of a record taken at edge a: a - 7 when nothing was ahead of it, earlier by at
  // most the run of records taken on the edges just before
  function automatic longint queue_high(int probe, int slot);
    return probe_arrival[probe][slot] - QUEUE_TO_PINS;
  endfunction

  function automatic longint queue_low(int probe, int slot);
    return probe_arrival[probe][slot] - QUEUE_TO_PINS - probe_wait[probe][slot];
  endfunction

  function automatic logic [127:0] refill_expected(int probe, int slot);
    logic [71:0] header;
    logic [127:0] value;
    header = {9'd0, probe_fields[probe][10], probe_fields[probe][9:2], probe_fields[probe][1:0], probe_key[probe][0]};
    case (slot)
      0: value = timeout_fields(header, probe_first_signature[probe]);
      1: value = timeout_fields(header, probe_refill_signature[probe]);
      2: value = {probe_key[probe][0], 1'b0, probe_fields[probe][10], probe_fields[probe][1:0], 8'd0, 32'd0, 16'd0,
                  16'h1};
      default: value = {probe_key[probe][0], 1'b0, probe_fields[probe][10], probe_fields[probe][1:0],
                        probe_fields[probe][9:2], probe_first_signature[probe], 16'd0, 16'h4};
    endcase
    return value;
  endfunction

  int refill_window_hits;
  int triples_seen;

  task automatic refill_judge(int probe);
    int channel;
    longint lookup;
    longint first_write;
    longint refill_write_low;
    longint refill_write_high;
    int outcome;
    string seen;
    channel = probe_channel[probe];
    lookup = probe_lookup[probe];
    seen = $sformatf("%0d%0d%0d%0d", probe_seen[probe][0], probe_seen[probe][1], probe_seen[probe][2],
                     probe_seen[probe][3]);
    if (lookup < 0) begin
      fail($sformatf("channel %0d refill case: its lookup was never driven", channel));
      return;
    end
    if (!insert_write(channel, probe_first[probe], first_write)) begin
      fail($sformatf("channel %0d refill case: write edge of the first entry unknown", channel));
      return;
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (probe_seen[probe][slot] != 0
          && (probe_value[probe][slot] & FIELD_MASK) != (refill_expected(probe, slot) & FIELD_MASK)) begin
        fail($sformatf("channel %0d refill case: %s, expected %s", channel, record_text(probe_value[probe][slot]),
                       record_text(refill_expected(probe, slot), 0)));
      end
    end
    if (probe_seen[probe][2] != 0 && !time_fits_at(longint'(probe_value[probe][2][31:16]), lookup + 4, lookup + 4, probe_origin[probe])) begin
      fail($sformatf("channel %0d refill case: unmatched record time %04h, expected the decision edge %0d", channel,
                     probe_value[probe][2][31:16], lookup + 4));
    end
    if (probe_seen[probe][0] != 0) begin
      if (queue_high(probe, 0) < first_write + probe_timeout[probe] + 1) begin
        fail($sformatf("channel %0d refill case: first entry timed out by edge %0d, before it expired at %0d", channel,
                       queue_high(probe, 0), first_write + probe_timeout[probe] + 1));
      end
      if (!time_fits_at(longint'(probe_value[probe][0][31:16]), first_write, first_write, probe_origin[probe])) begin
        fail($sformatf("channel %0d refill case: timeout record time %04h, expected the write edge %0d", channel,
                       probe_value[probe][0][31:16], first_write));
      end
    end

    // the outcome, and the write edge of the waiting insert that it implies
    outcome = 0;
    if (seen == "0100") begin
      outcome = 1;
      refill_write_low = lookup + 5;
      refill_write_high = lookup + 5;
    end else if (seen == "1001" && queue_low(probe, 0) <= lookup + 1) begin
      outcome = 2;
      refill_write_low = queue_low(probe, 0) + 1;
      refill_write_high = (queue_high(probe, 0) < lookup + 1 ? queue_high(probe, 0) : lookup + 1) + 1;
    end else if (seen == "1110" && queue_low(probe, 0) <= lookup + 3 && queue_high(probe, 0) >= lookup + 2) begin
      outcome = 3;
      refill_write_low = queue_low(probe, 0) + 1;
      refill_write_high = queue_high(probe, 0) + 1;
      if (queue_low(probe, 0) == lookup + 3 && queue_high(probe, 0) == lookup + 3) refill_window_hits++;
    end else if (seen == "1110" && queue_low(probe, 1) < lookup + 4) begin
      outcome = 4;
      refill_write_low = queue_low(probe, 0) + 1;
      refill_write_high = queue_high(probe, 0) + 1;
    end
    $display("refill case channel %0d: lookup at edge %0d, first entry timed out at %s, outcome %0d", channel, lookup,
             probe_seen[probe][0] != 0 ? $sformatf("edge %0d to %0d", queue_low(probe, 0), queue_high(probe, 0))
                                       : "no edge", outcome);
    if (outcome == 0) begin
      fail($sformatf("channel %0d refill case: records %s (timeouts of the first and the waiting entry, unmatched, mismatch) fit no outcome for the lookup at edge %0d",
                     channel, seen, lookup));
      return;
    end
    for (int slot = 1; slot < 4; slot += 2) begin
      if (probe_seen[probe][slot] != 0 && !time_fits_at(longint'(probe_value[probe][slot][31:16]), refill_write_low,
                                                       refill_write_high, probe_origin[probe])) begin
        fail($sformatf("channel %0d refill case: %s time %04h, expected the write edge of the waiting insert in [%0d, %0d]",
                       channel, slot == 1 ? "timeout" : "mismatch", probe_value[probe][slot][31:16],
                       refill_write_low, refill_write_high));
      end
    end
    if (probe_seen[probe][1] != 0 && queue_high(probe, 1) < refill_write_low + probe_timeout[probe] + 1) begin
      fail($sformatf("channel %0d refill case: waiting entry timed out by edge %0d, before it expired", channel,
                     queue_high(probe, 1)));
    end
  endtask

  task automatic triple_judge(int probe);
    int channel;
    longint lookup_arrival;
    longint check_arrival;
    longint framing_arrival;
    channel = probe_channel[probe];
    if (probe_seen[probe][0] != 1 || probe_seen[probe][1] != 1 || probe_seen[probe][2] != 1) begin
      fail($sformatf("channel %0d three-record case: lookup, check and framing records seen %0d, %0d, %0d times",
                     channel, probe_seen[probe][0], probe_seen[probe][1], probe_seen[probe][2]));
      return;
    end
    lookup_arrival = probe_arrival[probe][0];
    check_arrival = probe_arrival[probe][1];
    framing_arrival = probe_arrival[probe][2];
    if (probe_between[probe] > 1) begin
      fail($sformatf("channel %0d three-record case: %0d timeouts between the check and framing records", channel,
                     probe_between[probe]));
    end
    // the records leave the queue one a cycle, so with nothing else on the export they arrive on consecutive edges
    if (!probe_crowded[probe]) begin
      longint later;
      later = check_arrival > lookup_arrival ? check_arrival : lookup_arrival;
      if (check_arrival != lookup_arrival + 1 && check_arrival != lookup_arrival - 1) begin
        fail($sformatf("channel %0d three-record case: check record at edge %0d, lookup record at %0d", channel,
                       check_arrival, lookup_arrival));
      end
      if (framing_arrival != later + 1 + probe_between[probe]) begin
        fail($sformatf("channel %0d three-record case: framing record at edge %0d, expected %0d", channel,
                       framing_arrival, later + 1 + probe_between[probe]));
      end
      if (probe_between[probe] == 1 && probe_arrival[probe][3] != later + 1) begin
        fail($sformatf("channel %0d three-record case: timeout at edge %0d, expected %0d", channel,
                       probe_arrival[probe][3], later + 1));
      end
    end
    $display("three-record case channel %0d: lookup, check, framing records at edges %0d, %0d, %0d, %0d timeout between",
             channel, lookup_arrival, check_arrival, framing_arrival, probe_between[probe]);
    if (check_arrival > lookup_arrival && probe_between[probe] == 1) triples_seen++;
  endtask

  // disable trials

  function automatic logic [31:0] signature_step(logic [31:0] state, logic [127:0] beat);
    for (int position = 127; position >= 0; position--) begin
      bit feedback;
      feedback = state[31] ^ beat[position];
      state = {state[30:0], 1'b0};
      if (feedback) state = state ^ 32'h04C1_1DB7;
    end
    return state;
  endfunction

  task automatic trial_add(int channel, int number, logic [51:0] key);
    int trial;
    if (trial_count >= TRIAL_MAX) begin
      fail("too many disable trials");
      return;
    end
    trial = trial_count;
    trial_count++;
    trial_of[{3'(channel), key}] = trial;
    trial_channel[trial] = channel;
    trial_number[trial] = number;
    trial_fate[trial] = 0;
    trial_first[trial] = -1;
    trial_last[trial] = -1;
    trial_close[trial] = -1;
    trial_cut[trial] = 0;
    trial_beats[trial] = 0;
    trial_signature[trial] = 32'hFFFF_FFFF;
    trial_answer[trial] = -1;
    trial_seen[trial][0] = 0;
    trial_seen[trial][1] = 0;
  endtask

  // the first response of a trial's key is the trial and the second its answer. A first beat closes
  // the trial still open on its channel, which is then cut short
  task automatic trial_beat(int channel, logic [63:0] header, logic [127:0] beat, longint at_edge);
    logic [54:0] key;
    int trial;
    key = {3'(channel), header[51:0]};
    if (header[55] && trial_open[channel] >= 0) begin
      trial_close[trial_open[channel]] = at_edge;
      trial_cut[trial_open[channel]] = 1;
      trial_open[channel] = -1;
    end
    if (!trial_of.exists(key)) return;
    trial = trial_of[key];
    if (header[55] && trial_first[trial] < 0) begin
      trial_first[trial] = at_edge;
      trial_open[channel] = trial;
    end else if (header[55]) begin
      if (trial_fate[trial] == 0) begin
        fail($sformatf("channel %0d key %013h answered before a disable judged its trial", channel, header[51:0]));
      end
      trial_answer[trial] = at_edge;
      trial_answer_ending[trial] = header[54:52];
      trial_tally[channel][trial_fate[trial] == TRIAL_LIVE ? 0 : 2]++;
      return;
    end
    if (trial_open[channel] != trial) return;
    trial_beats[trial]++;
    trial_signature[trial] = signature_step(trial_signature[trial], beat);
    trial_ending[trial] = header[54:52];
    trial_last[trial] = at_edge;
    if (header[56]) begin
      trial_close[trial] = at_edge;
      trial_open[channel] = -1;
    end
  endtask

  // the check-mismatch record of a checked trial, its time and channel aside
  function automatic logic [127:0] trial_expected(int trial);
    logic [71:0] header;
    bit sig_bad;
    bit resp_bad;
    bit len_bad;
    header = insert_header[trial_channel[trial]][trial_number[trial]];
    sig_bad = trial_signature[trial] != insert_signature[trial_channel[trial]][trial_number[trial]];
    resp_bad = trial_ending[trial] != {header[62], header[53:52]};
    len_bad = trial_beats[trial] != int'(header[61:54]) || trial_cut[trial];
    return {header[51:0], 1'b0, trial_ending[trial], 8'(trial_beats[trial]), trial_signature[trial], 16'h0, 10'h0,
            1'b0, len_bad, resp_bad, sig_bad, 2'd0};
  endfunction

  // a record enters the queue two edges after the later of the decision and the final signature, which
  // a cutting first beat may leave anywhere from its own edge to three edges later
  function automatic longint trial_check_edge(int trial, bit late);
    longint result;
    result = trial_first[trial] + 4;
    if (trial_last[trial] + 3 > result && !(trial_cut[trial] && late)) result = trial_last[trial] + 3;
    if (trial_cut[trial] && late && trial_close[trial] + 3 > result) result = trial_close[trial] + 3;
    if (trial_cut[trial] && !late && trial_close[trial] > result) result = trial_close[trial];
    return result + 2;
  endfunction

  // a beat sampled at the pins at edge p reaches the channel's ports at p + 1, and is taken only if
  // that is before the edge at which the effective enable falls
  task automatic trials_fall(int channel, longint fall);
    for (int trial = 0; trial < trial_count; trial++) begin
      if (trial_channel[trial] != channel || trial_fate[trial] != 0) continue;
      trial_fall[trial] = fall;
      if (trial_first[trial] < 0 || trial_first[trial] + 4 > fall) begin
        trial_fate[trial] = TRIAL_LIVE;
      end else if (trial_close[trial] >= 0 && trial_close[trial] + 1 < fall) begin
        logic [127:0] expected;
        expected = trial_expected(trial);
        trial_fate[trial] = TRIAL_CHECKED;
        trial_tally[channel][expected[4:2] != 0 ? 1 : 0]++;
      end else begin
        trial_fate[trial] = TRIAL_RETIRED;
      end
    end
  endtask

  task automatic trial_record(int trial, logic [127:0] value, longint arrival, int wait_edges);
    int slot;
    if (value[1:0] > 1 || value[5]) begin
      fail($sformatf("channel %0d disable trial: record that no outcome allows: %s", trial_channel[trial],
                     record_text(value)));
      return;
    end
    slot = int'(value[1:0]);
    trial_seen[trial][slot]++;
    if (trial_seen[trial][slot] == 1) begin
      trial_value[trial][slot] = value;
      trial_arrival[trial][slot] = arrival;
      trial_wait[trial][slot] = wait_edges;
    end
  endtask

  function automatic string trial_text(int trial);
    return $sformatf("channel %0d key %013h, %0d beats from edge %0d, closed at edge %0d, enable falling at edge %0d",
                     trial_channel[trial], insert_header[trial_channel[trial]][trial_number[trial]][51:0],
                     trial_beats[trial], trial_first[trial], trial_close[trial], trial_fall[trial]);
  endfunction

  task automatic trial_arrival_judge(int trial, int slot, longint low, longint high, string what);
    if (trial_arrival[trial][slot] < low + QUEUE_TO_PINS
        || (trace_mode == 1 && trial_arrival[trial][slot] > high + QUEUE_TO_PINS + trial_wait[trial][slot])) begin
      fail($sformatf("%s: %s taken at edge %0d, expected from edge %0d to %0d (%0d records taken just before it)",
                     trial_text(trial), what, trial_arrival[trial][slot], low + QUEUE_TO_PINS,
                     high + QUEUE_TO_PINS + trial_wait[trial][slot], trial_wait[trial][slot]));
    end
  endtask

  task automatic trials_judge();
    longint reached [32];
    int span [32];
    int total [32];
    int fates [4];
    for (int code = 0; code < 32; code++) begin
      reached[code] = 0;
      span[code] = 0;
      total[code] = 0;
    end
    for (int fate = 0; fate < 4; fate++) fates[fate] = 0;
    for (int trial = 0; trial < trial_count; trial++) begin
      logic [127:0] expected;
      bit checked;
      bit answered;
      fates[trial_fate[trial]]++;
      if (trial_fate[trial] == 0) begin
        fail($sformatf("%s: never judged, its channel was not seen disabled after its insert", trial_text(trial)));
        continue;
      end

      // check-mismatch record of the trial
      expected = trial_expected(trial);
      checked = trial_fate[trial] == TRIAL_CHECKED && expected[4:2] != 0;
      if (trial_seen[trial][0] != int'(checked)) begin
        fail($sformatf("%s: %0d check-mismatch records, expected %0d", trial_text(trial), trial_seen[trial][0], checked));
      end else if (checked) begin
        longint write;
        if ((trial_value[trial][0] & FIELD_MASK) != (expected & FIELD_MASK)) begin
          fail($sformatf("%s: record %s, expected %s", trial_text(trial), record_text(trial_value[trial][0]),
                         record_text(expected, 0)));
        end
        if (insert_write(trial_channel[trial], trial_number[trial], write)
            && !time_fits(longint'(trial_value[trial][0][31:16]), write, write)) begin
          fail($sformatf("%s: check-mismatch time %04h, expected the insert time %04h", trial_text(trial),
                         trial_value[trial][0][31:16], 16'(write + time_origin)));
        end
        trial_arrival_judge(trial, 0, trial_check_edge(trial, 0), trial_check_edge(trial, 1), "check-mismatch record");
      end

      // unmatched record of the answer, whose entry is gone unless the trial left it live
      answered = trial_answer[trial] >= 0 && trial_fate[trial] != TRIAL_LIVE;
      if (trial_seen[trial][1] != int'(answered)) begin
        fail($sformatf("%s: answer at edge %0d gave %0d unmatched records, expected %0d", trial_text(trial),
                       trial_answer[trial], trial_seen[trial][1], answered));
      end else if (answered) begin
        expected = {insert_header[trial_channel[trial]][trial_number[trial]][51:0], 1'b0, trial_answer_ending[trial],
                    8'h0, 32'h0, 16'h0, 14'h0, 2'd1};
        if ((trial_value[trial][1] & FIELD_MASK) != (expected & FIELD_MASK)) begin
          fail($sformatf("%s: answer record %s, expected %s", trial_text(trial), record_text(trial_value[trial][1]),
                         record_text(expected, 0)));
        end
        if (!time_fits(longint'(trial_value[trial][1][31:16]), trial_answer[trial] + 4, trial_answer[trial] + 4)) begin
          fail($sformatf("%s: answer record time %04h, expected the decision at edge %0d", trial_text(trial),
                         trial_value[trial][1][31:16], trial_answer[trial] + 4));
        end
        trial_arrival_judge(trial, 1, trial_answer[trial] + 4, trial_answer[trial] + 4, "answer record");
      end

      // edges of the disable reached for each shape, from the first beat's edge to three past the check
      if (trial_first[trial] >= 0 && trial_beats[trial] < 8) begin
        int code;
        longint offset;
        expected = trial_expected(trial);
        code = 4 * trial_beats[trial] + 2 * int'(expected[4:2] == 0) + int'(trial_cut[trial]);
        offset = trial_fall[trial] - trial_first[trial];
        if (offset >= 0 && offset < 64) reached[code] |= longint'(1) << offset;
        if (trial_check_edge(trial, 1) + 3 - trial_first[trial] > span[code]) begin
          span[code] = int'(trial_check_edge(trial, 1) + 3 - trial_first[trial]);
        end
        total[code]++;
      end
    end
    $display("disable trials: %0d left live, %0d checked, %0d retired by a decision with the response still open",
             fates[TRIAL_LIVE], fates[TRIAL_CHECKED], fates[TRIAL_RETIRED]);
    for (int code = 0; code < 32; code++) begin
      string shape;
      string missing;
      if (total[code] == 0) continue;
      shape = $sformatf("%0d beats, %s signature", code / 4, code[1] ? "right" : "wrong");
      if (code[0]) shape = {shape, ", cut by a first beat"};
      missing = "";
      for (int offset = 0; offset <= span[code]; offset++) begin
        if (!reached[code][offset]) missing = {missing, $sformatf(" %0d", offset)};
      end
      if (missing == "") begin
        $display("disable trials of %s: %0d, the enable falling at every edge 0 to %0d after the first beat", shape,
                 total[code], span[code]);
      end else begin
        fail($sformatf("disable trials of %s: the enable never fell%s edges after the first beat", shape, missing));
      end
    end
  endtask

  task automatic probes_judge();
    int refills;
    int triples;
    int dropped_lookups;
    int decided_lookups;
    refills = 0;
    triples = 0;
    for (int probe = 0; probe < probe_count; probe++) begin
      if (probe_kind[probe] == PROBE_REFILL) begin
        refills++;
        refill_judge(probe);
      end else if (probe_kind[probe] == PROBE_ROUND_ROBIN) begin
        if (round_robin_active) fail("round-robin export: not every waiting record was taken");
      end else if (probe_kind[probe] == PROBE_STALL) begin
        continue;
      end else begin
        triples++;
        triple_judge(probe);
      end
    end
    if (refills != 0 && refill_window_hits == 0) begin
      fail("refill case: no lookup read its entry on the edge before the refill was written, so the case did not reach its window");
    end
    if (triples != 0 && triples_seen == 0) begin
      fail("three-record case: no cycle gave a check, a timeout and a framing record together");
    end
    // a lookup decided after the disable edge E is dropped and its entry later times out; one decided
    // on or before E matches
    dropped_lookups = 0;
    decided_lookups = 0;
    foreach (either_of[key]) begin
      int channel;
      bit dropped_lookup;
      int seen;
      channel = int'(key[54:52]);
      if (enable_fall[channel] < 0) begin
        fail($sformatf("channel %0d was never seen disabled, so its dropped lookups cannot be judged", channel));
        break;
      end
      dropped_lookup = !either_lookup.exists(key) || either_lookup[key] + 4 > enable_fall[channel];
      // the first beat reached the channel while it was enabled and the decision came after the disable
      if (either_lookup.exists(key) && either_lookup[key] + 1 < enable_fall[channel] && dropped_lookup) dropped_lookups++;
      if (!dropped_lookup) decided_lookups++;
      seen = either_seen.exists(key) ? either_seen[key] : 0;
      if (seen != int'(dropped_lookup)) begin
        fail($sformatf("channel %0d key %013h with its first beat at edge %0d and the disable at edge %0d gave %0d timeout records, expected %0d",
                       channel, key[51:0], either_lookup.exists(key) ? either_lookup[key] : -1, enable_fall[channel],
                       seen, dropped_lookup));
      end
    end
    if (either_of.size() != 0) begin
      $display("disable case: %0d lookups decided before the disable, %0d dropped undecided", decided_lookups,
               dropped_lookups);
      if (dropped_lookups == 0 || decided_lookups == 0) fail("disable case: the disable did not fall inside the stream of lookups");
    end
    foreach (once_of[key]) begin
      int channel;
      int number;
      channel = int'(key[54:52]);
      number = once_of[key];
      if (accept_edge[channel][number] >= 0 && !(once_seen.exists(key) && once_seen[key] == 1)) begin
        fail($sformatf("channel %0d insert %0d of key %013h was taken and gave no timeout record", channel, number,
                       key[51:0]));
      end
    end
  endtask

  task automatic receive_record(logic [127:0] value, longint arrival);
    int channel;
    bit found;
    string why;
    string first_why;
    int wait_edges;
    logic [54:0] key;
    bit taken_before;
    channel = int'(value[8:6]);
    received_count[channel]++;
    key = {3'(channel), value[127:76]};
    wait_edges = last_taken == arrival - 1 ? taken_run : 0;
    taken_run = wait_edges + 1;
    last_taken = arrival;
    taken_before = arrival_of.exists(key);
    if (!taken_before) arrival_of[key] = arrival;
    triple_record(channel, value, arrival);
    if (round_robin_active) round_robin_record(channel);
    if (stall_active) stall_record(channel, arrival);
    if (probe_of.exists(key)) begin
      refill_record(probe_of[key], value, arrival, wait_edges);
      return;
    end
    if (once_of.exists(key)) begin
      once_record(channel, once_of[key], value);
      return;
    end
    if (either_of.exists(key)) begin
      either_seen[key] = either_seen.exists(key) ? either_seen[key] + 1 : 1;
      once_record(channel, either_of[key], value);
      return;
    end
    if (trial_of.exists(key)) begin
      trial_record(trial_of[key], value, arrival, wait_edges);
      return;
    end
    found = 0;
    first_why = "";
    skip_settled(channel);
    while (!found) begin
      int group;
      bit only_droppable;
      if (channel_head[channel] >= channel_length[channel]) begin
        break;
      end
      group = record_group(channel_list[channel][channel_head[channel]]);
      only_droppable = 1;
      for (int position = channel_head[channel];
           position < channel_length[channel] && record_group(channel_list[channel][position]) == group;
           position++) begin
        int index;
        index = channel_list[channel][position];
        if (consumed[index] || dropped[index]) continue;
        if (record_match(index, value, arrival, wait_edges, 0, why)) begin
          void'(record_match(index, value, arrival, wait_edges, 1, why));
          consumed[index] = 1;
          found = 1;
          break;
        end
        if (first_why == "") first_why = why;
        if (!record_droppable(index)) only_droppable = 0;
      end
      if (found || !only_droppable) begin
        break;
      end
      for (int position = channel_head[channel];
           position < channel_length[channel] && record_group(channel_list[channel][position]) == group;
           position++) begin
        int index;
        index = channel_list[channel][position];
        if (!consumed[index] && !dropped[index]) begin
          dropped[index] = 1;
          dropped_count[channel]++;
        end
      end
      skip_settled(channel);
    end
    if (!found) begin
      fail($sformatf("channel %0d unexpected trace record: %s", channel, record_text(value)));
      record_blame(channel, value, arrival, taken_before);
      if (channel_head[channel] < channel_length[channel]) begin
        $display("     expected (group %0d): %s (%s)", record_group(channel_list[channel][channel_head[channel]]),
                 record_text(records[channel_list[channel][channel_head[channel]]][127:0], 0), first_why);
      end
    end
    skip_settled(channel);
  endtask

  // why a record fits nothing: a second copy, a wrong channel field, or a record ahead of its channel's order
  task automatic record_blame(int channel, logic [127:0] value, longint arrival, bit taken_before);
    string why;
    if (taken_before) begin
      $display("     a record of channel %0d with this key was taken before, at edge %0d", channel,
               arrival_of[{3'(channel), value[127:76]}]);
    end
    if (owner_of.exists(value[127:76]) && owner_of[value[127:76]] >= 0 && owner_of[value[127:76]] != channel) begin
      $display("     channel field [8:6] is %0d, but the record belongs to channel %0d", channel,
               owner_of[value[127:76]]);
    end
    for (int position = channel_head[channel]; position < channel_length[channel]; position++) begin
      int index;
      int earlier;
      index = channel_list[channel][position];
      if (consumed[index] || dropped[index] || !record_match(index, value, arrival, 0, 0, why)) continue;
      earlier = 0;
      for (int ahead = channel_head[channel]; ahead < position; ahead++) begin
        if (!consumed[channel_list[channel][ahead]] && !dropped[channel_list[channel][ahead]]) earlier++;
      end
      $display("     taken ahead of %0d %0s of channel %0d that entered its queue before it", earlier,
               earlier == 1 ? "record" : "records", channel);
      break;
    end
  endtask

  function automatic bit records_outstanding();
    for (int channel = 0; channel < 8; channel++) begin
      for (int position = channel_head[channel]; position < channel_length[channel]; position++) begin
        int index;
        index = channel_list[channel][position];
        if (!consumed[index] && !dropped[index] && !record_droppable(index)) return 1;
      end
    end
    return 0;
  endfunction

  task automatic settle_records(int before_segment, string reason);
    for (int channel = 0; channel < 8; channel++) begin
      int missing;
      missing = 0;
      for (int position = channel_head[channel]; position < channel_length[channel]; position++) begin
        int index;
        index = channel_list[channel][position];
        if (consumed[index] || dropped[index] || record_segment(index) >= before_segment) continue;
        if (record_droppable(index)) begin
          dropped[index] = 1;
          if (!records[index][281]) dropped_count[channel]++;
        end else begin
          if (missing < 4) begin
            fail($sformatf("channel %0d record never seen before %s: %s", channel, reason,
                           record_text(records[index][127:0], 0)));
          end else if (missing == 4) begin
            errors++;
          end else begin
            errors++;
          end
          missing++;
          dropped[index] = 1;
        end
      end
      if (missing > 4) $display("     channel %0d: %0d records missing in all", channel, missing);
      skip_settled(channel);
    end
  endtask

  // status outputs

  function automatic bit status_value(int channel, int signal);
    case (signal)
      0: return status_enabled[channel];
      1: return status_rebuild[channel];
      2: return status_backpressure[channel];
      3: return status_log_full[channel];
      4: return status_dropped[channel];
      5: return exp_ready[channel];
      default: return trace_valid;
    endcase
  endfunction

  function automatic string signal_name(int signal);
    case (signal)
      0: return "status_enabled";
      1: return "status_rebuild";
      2: return "status_backpressure";
      3: return "status_log_full";
      4: return "status_dropped";
      5: return "exp_ready";
      default: return "trace_valid";
    endcase
  endfunction

  task automatic add_check(bit change, int channel, int signal, int value, longint from, longint final_edge,
                           int reference, longint low, longint high);
    for (int slot = 0; slot < CHECK_MAX; slot++) begin
      if (!check_active[slot]) begin
        check_active[slot] = 1;
        check_reference[slot] = reference;
        check_low[slot] = low;
        check_high[slot] = high;
        check_seen[slot] = reference >= 0 ? change_count[channel][reference] : 0;
        check_change[slot] = change;
        check_channel[slot] = channel;
        check_signal[slot] = signal;
        check_value[slot] = value;
        check_from[slot] = from;
        check_until[slot] = final_edge;
        return;
      end
    end
    fail("too many status checks open");
  endtask

  // status_enabled and status_rebuild change only through a ring write to CONTROL or POLYNOMIAL of
  // their channel, so outside those accesses they are fixed on every cycle
  task automatic status_follow(longint at_edge);
    for (int channel = 0; channel < 8; channel++) begin
      if (!status_enabled[channel] && enabled_before[channel]) begin
        enable_fall[channel] = at_edge - ENABLE_TO_STATUS;
        if (trial_count != 0) trials_fall(channel, enable_fall[channel]);
      end
      enabled_before[channel] = status_enabled[channel];
      if (status_enabled[channel] && status_rebuild[channel]) begin
        fail($sformatf("channel %0d status_enabled high during a rebuild", channel));
      end
      if (status_rebuild[channel] && !rebuild_seen[channel]) begin
        rebuild_seen[channel] = 1;
        rebuild_rise[channel] = at_edge;
      end else if (!status_rebuild[channel] && rebuild_seen[channel]) begin
        rebuild_seen[channel] = 0;
        if (at_edge - rebuild_rise[channel] != REBUILD_CYCLES) begin
          fail($sformatf("channel %0d status_rebuild high for %0d cycles, expected %0d", channel,
                         at_edge - rebuild_rise[channel], REBUILD_CYCLES));
        end
      end
      if (at_edge > status_free_until[channel] && control_known[channel]) begin
        if (status_enabled[channel] != control_bit[channel] || status_rebuild[channel]) begin
          fail($sformatf("channel %0d status_enabled %0d status_rebuild %0d, expected %0d and 0 with no access open",
                         channel, status_enabled[channel], status_rebuild[channel], control_bit[channel]));
          control_known[channel] = 0;
        end
      end
    end
  endtask

  task automatic run_checks(longint at_edge);
    for (int slot = 0; slot < CHECK_MAX; slot++) begin
      if (check_active[slot] && check_reference[slot] >= 0) begin
        // wait for the reference signal's own change, then open the window after it
        if (change_count[check_channel[slot]][check_reference[slot]] == check_seen[slot]) continue;
        check_from[slot] = change_edge[check_channel[slot]][check_reference[slot]] + check_low[slot];
        check_until[slot] = change_edge[check_channel[slot]][check_reference[slot]] + check_high[slot];
        check_reference[slot] = -1;
      end
      if (!check_active[slot] || at_edge < check_from[slot]) continue;
      if (check_change[slot]) begin
        if (status_value(check_channel[slot], check_signal[slot]) == check_value[slot][0]) begin
          change_edge[check_channel[slot]][check_signal[slot]] = at_edge;
          change_count[check_channel[slot]][check_signal[slot]]++;
          check_active[slot] = 0;
        end else if (at_edge >= check_until[slot]) begin
          fail($sformatf("channel %0d %s did not become %0d in edges [%0d, %0d]", check_channel[slot],
                         signal_name(check_signal[slot]), check_value[slot], check_from[slot], check_until[slot]));
          check_active[slot] = 0;
        end
      end else begin
        if (status_value(check_channel[slot], check_signal[slot]) != check_value[slot][0]) begin
          fail($sformatf("channel %0d %s is %0d at edge %0d, expected %0d through [%0d, %0d]",
                         check_channel[slot], signal_name(check_signal[slot]),
                         status_value(check_channel[slot], check_signal[slot]), at_edge, check_value[slot],
                         check_from[slot], check_until[slot]));
          check_active[slot] = 0;
        end else if (at_edge >= check_until[slot]) begin
          check_active[slot] = 0;
        end
      end
    end
  endtask

  // top register worlds

  task automatic worlds_reset();
    world_count = 1;
    world_scratch[0] = 0;
    world_accesses[0] = 0;
  endtask

  task automatic worlds_fork();
    for (int world = 0; world < world_count && world_count < 8; world++) begin
      world_scratch[world_count + world] = world_scratch[world];
      world_accesses[world_count + world] = world_accesses[world];
    end
    if (world_count < 8) world_count = world_count * 2 > 8 ? 8 : world_count * 2;
  endtask

  task automatic worlds_perform(int from, int to, bit write, int target, int index, logic [31:0] data);
    for (int world = from; world < to; world++) begin
      if (write && target == 8 && index == 2) world_scratch[world] = data;
      world_accesses[world] = world_accesses[world] + 1;
    end
  endtask

  task automatic worlds_keep(logic [31:0] value, bit scratch);
    int kept;
    kept = 0;
    for (int world = 0; world < world_count; world++) begin
      if ((scratch ? world_scratch[world] : world_accesses[world]) == value) begin
        world_scratch[kept] = world_scratch[world];
        world_accesses[kept] = world_accesses[world];
        kept++;
      end
    end
    if (kept == 0) begin
      fail($sformatf("%s read %08h fits no history of performed accesses (first candidate %08h)",
                     scratch ? "SCRATCH" : "ACCESSES", value, scratch ? world_scratch[0] : world_accesses[0]));
      world_count = 1;
      if (scratch) world_scratch[0] = value; else world_accesses[0] = value;
    end else begin
      world_count = kept;
    end
  endtask

  // requests of a reset train are judged by where word 3 arrived against every core reset seen at rst_n.
  // from edge j, the first to see rst_n low, to edge k + 2 only the error flag is right, because an access
  // cannot complete before the reset reaches the core logic at edge j + 2

  localparam int ARRIVAL_READY = 0;
  localparam int ARRIVAL_IN_RESET = 1;
  localparam int ARRIVAL_CUT = 2;
  localparam int ARRIVAL_RELEASE = 3;

  function automatic int arrival_class(real arrival, real answered, output int found);
    int first;
    first = pulse_count > PULSE_MAX ? pulse_count - PULSE_MAX : 0;
    found = -1;
    for (int pulse = first; pulse < pulse_count; pulse++) begin
      if (pulse_enter[pulse % PULSE_MAX] <= arrival && arrival < pulse_leave[pulse % PULSE_MAX]) begin
        found = pulse % PULSE_MAX;
        return ARRIVAL_IN_RESET;
      end
    end
    // a reset that starts while the access is open may find it done, and then clears what it did
    for (int pulse = first; pulse < pulse_count; pulse++) begin
      if (pulse_enter[pulse % PULSE_MAX] > arrival && pulse_fall[pulse % PULSE_MAX] < answered) begin
        found = pulse % PULSE_MAX;
        return ARRIVAL_CUT;
      end
    end
    // the ring side sees the core leave reset up to five ring_clk cycles after edge k + 2
    for (int pulse = first; pulse < pulse_count; pulse++) begin
      if (pulse_leave[pulse % PULSE_MAX] <= arrival
          && arrival < pulse_leave[pulse % PULSE_MAX] + 5.0 * RING_PERIOD_NS) begin
        found = pulse % PULSE_MAX;
        return ARRIVAL_RELEASE;
      end
    end
    return ARRIVAL_READY;
  endfunction

  task automatic reset_judge(int op, bit error, logic [31:0] data, bit write, int target, int index,
                              logic [31:0] request_data);
    int found;
    int kind;
    string what;
    logic [63:0] expected;
    expected = events[op][255:192];
    kind = arrival_class(ring_arrival_time, $realtime, found);
    what = $sformatf("%s of target %0d index %0d, word 3 at %.1f ns", write ? "write" : "read", target, index,
                     ring_arrival_time);
    if (error) begin
      reset_errors++;
      if (data != 0) fail($sformatf("ring error response to the %s carries data %08h", what, data));
      if (kind == ARRIVAL_READY) fail($sformatf("ring %s answered with the error flag, with no core reset near it", what));
      return;
    end
    reset_answers++;
    if (kind == ARRIVAL_IN_RESET) begin
      fail($sformatf("ring %s answered without the error flag, though it arrived during the core reset seen low at %.1f ns, with core logic out of reset at %.1f ns",
                     what, pulse_enter[found], pulse_leave[found]));
      return;
    end
    if (write && data != 0) fail($sformatf("ring %s: write response carries data %08h", what, data));
    if (!write && event_a(op) == CHECK_EXACT && data != {expected[47:32], expected[63:48]}) begin
      fail($sformatf("ring %s gave %08h, expected %08h", what, data, {expected[47:32], expected[63:48]}));
    end
    if (kind == ARRIVAL_CUT) return;
    if (!write && target == 8 && index == 3) worlds_keep(data, 0);
    else if (!write && target == 8 && index == 2) worlds_keep(data, 1);
    worlds_perform(0, world_count, write, target, index, request_data);
  endtask

  // ring responses

  task automatic ring_judge(int op, bit responded);
    logic [63:0] sent;
    logic [63:0] expected;
    int check;
    bit write;
    int target;
    int index;
    int kind;
    int hops;
    logic [31:0] data;
    logic [31:0] request_data;
    bit error;
    bit raced;
    sent = events[op][191:128];
    expected = events[op][255:192];
    check = event_a(op);
    kind = int'(sent[15:14]);
    hops = int'(sent[13:10]);
    target = int'(sent[9:6]);
    index = int'(sent[5:0]);
    write = (kind == 0);
    request_data = {sent[47:32], sent[63:48]};
    // the ring side may answer with the error flag until five ring_clk cycles after edge k + 2
    raced = (ring_op_resets != core_resets) || ring_request_time <= core_ready_time;
    if (write && hops == 0 && target < 8 && (index == 0 || index == 2)) begin
      status_free_until[target] = edge_now + (index == 2 ? REBUILD_CYCLES + 8 : 4);
      if (index == 0) begin
        control_known[target] = responded && !ring_rx[1][0];
        control_bit[target] = request_data[0];
      end
    end
    if (!responded) begin
      if (check != CHECK_NO_RESPONSE && !ring_aborted) begin
        fail($sformatf("ring request %04h %04h got no response", sent[15:0], sent[31:16]));
      end
      if (ring_aborted && (kind == 0 || kind == 1) && hops == 0 && target <= 8) begin
        // the core side takes no request once it sees ring_rst_n low, so a request that the ring node
        // raises two clk periods or more after the pin falls is never performed
        if (ring_word >= 4 && ring_fall_time > ring_arrival_time + RING_PERIOD_NS - 2.0 * period_ns) begin
          int earlier;
          earlier = world_count;
          worlds_fork();
          worlds_perform(earlier, world_count, write, target, index, request_data);
        end
      end
      return;
    end
    data = {ring_rx[2], ring_rx[3]};
    error = ring_rx[1][0];
    if (check == CHECK_NO_RESPONSE) begin
      fail($sformatf("ring request %04h %04h answered, expected to be dropped", sent[15:0], sent[31:16]));
    end
    if (check == CHECK_FORWARD) begin
      for (int word = ring_words; word < 4; word++) ring_rx[word] = expected[16 * word +: 16];
      if ({ring_rx[3], ring_rx[2], ring_rx[1], ring_rx[0]} != expected) begin
        fail($sformatf("forwarded packet %04h %04h %04h %04h, expected %04h %04h %04h %04h",
                       ring_rx[0], ring_rx[1], ring_rx[2], ring_rx[3],
                       expected[15:0], expected[31:16], expected[47:32], expected[63:48]));
      end
      return;
    end
    if (ring_rx[0] != {2'd2, sent[13:0]} || ring_rx[1][15:8] != sent[31:24] || ring_rx[1][7:1] != 0) begin
      fail($sformatf("ring response header %04h %04h to request %04h %04h", ring_rx[0], ring_rx[1],
                     sent[15:0], sent[31:16]));
      return;
    end
    if (events[op][468]) begin
      reset_judge(op, error, data, write, target, index, request_data);
      return;
    end
    if (error) begin
      if (data != 0) fail($sformatf("ring error response to %04h carries data %08h", sent[15:0], data));
      if (target <= 8 && hops == 0 && !raced) begin
        fail($sformatf("ring request %04h %04h answered with the error flag", sent[15:0], sent[31:16]));
      end
      if (target > 8 && expected[16] != 1) fail("error flag not expected");
      return;
    end
    if (target > 8) begin
      fail($sformatf("ring request for target %0d answered without the error flag", target));
      return;
    end
    if (raced) begin
      int earlier;
      earlier = world_count;
      worlds_fork();
      worlds_perform(earlier, world_count, write, target, index, request_data);
      if (write && data != 0) fail($sformatf("ring write response carries data %08h", data));
      // no reset changes IDENTITY, so a normal answer to its read stays exact
      if (!write && target == 8 && index == 0 && data != {expected[47:32], expected[63:48]}) begin
        fail($sformatf("ring read of IDENTITY answered normally across a core reset gave %08h, expected %08h", data,
                       {expected[47:32], expected[63:48]}));
      end
      return;
    end
    if (!write && target == 8 && index == 3) begin
      worlds_keep(data, 0);
    end else if (!write && target == 8 && index == 2) begin
      worlds_keep(data, 1);
    end else if (check == CHECK_TIMESTAMP) begin
      // the counter holds e - k - 1 after edge e, two more than the channel time offset
      longint first_edge;
      longint last_edge;
      first_edge = ring_sent_core[3] - TIMESTAMP_SLACK;
      last_edge = edge_now + TIMESTAMP_SLACK;
      if (!time_fits(longint'(data[15:0]) - 4, first_edge, last_edge)) begin
        fail($sformatf("TIMESTAMP %04h read between edges %0d and %0d, the counter held %04h to %04h",
                       data[15:0], first_edge, last_edge, 16'(first_edge + time_origin + 4),
                       16'(last_edge + time_origin + 4)));
      end
      if (data[31:16] != 0) fail($sformatf("TIMESTAMP upper bits %04h", data[31:16]));
    end else if (check == CHECK_BEAT_DROPS) begin
      int channel;
      longint from;
      longint to;
      longint enabled;
      longint start;
      longint count;
      channel = int'(events[op][271:264]);
      from = segment_edge(int'(events[op][319:304]), longint'(events[op][303:272]));
      to = segment_edge(int'(events[op][319:304]), longint'(events[op][351:320]));
      enabled = change_edge[channel][0];
      // status_enabled is seen high at the negedge after edge E + 2, and beats sampled at the pins
      // from edge E - 1 on reach the channel's ports from edge E on and are taken
      start = enabled - ENABLE_TO_STATUS - 1 > from ? enabled - ENABLE_TO_STATUS - 1 : from;
      count = to >= start ? to - start + 1 : 0;
      if (data != event_c(op) + count) begin
        fail($sformatf("channel %0d BEAT_DROPS %0d, expected %0d: beats every edge of [%0d, %0d], status_enabled seen high at edge %0d",
                       channel, data, event_c(op) + count, from, to, enabled));
      end
    end else if (check == CHECK_RECORD_DROPS) begin
      int channel;
      int count;
      channel = int'(events[op][271:264]);
      count = 0;
      for (int position = 0; position < channel_length[channel]; position++) begin
        int item;
        item = channel_list[channel][position];
        if (records[item][280] && !consumed[item] && record_segment(item) >= epoch_segment) count++;
      end
      if (data != event_c(op) + count) begin
        fail($sformatf("channel %0d RECORD_DROPS %0d, expected %0d (records not seen at the trace port)",
                       channel, data, event_c(op) + count));
      end
    end else if (check == CHECK_TRIALS) begin
      string name;
      name = index == 9 ? "MATCHES" : index == 10 ? "MISMATCHES" : "UNMATCHED";
      if (index < 9 || index > 11) begin
        fail($sformatf("ring read of channel %0d index %0d cannot be judged from the disable trials", target, index));
      end else if (data != event_c(op) + trial_tally[target][index - 9]) begin
        fail($sformatf("channel %0d %s %0d, expected %0d from the disable trials", target, name, data,
                       event_c(op) + trial_tally[target][index - 9]));
      end
    end else if (check == CHECK_EITHER) begin
      logic [31:0] alternative;
      alternative = events[op][95:64];
      if (data != {expected[47:32], expected[63:48]} && data != alternative) begin
        fail($sformatf("ring read %04h gave %08h, expected %08h or %08h", sent[15:0], data,
                       {expected[47:32], expected[63:48]}, alternative));
      end
    end else if (check == CHECK_EXACT) begin
      if (data != {expected[47:32], expected[63:48]}) begin
        fail($sformatf("ring %s target %0d index %0d gave %08h, expected %08h", write ? "write" : "read",
                       target, index, data, {expected[47:32], expected[63:48]}));
      end
    end
    worlds_perform(0, world_count, write, target, index, request_data);
  endtask

  // a failure judged on a request that belongs to a core reset train names the train
  task automatic ring_judged(int op, bit responded);
    int earlier;
    earlier = errors;
    ring_judge(op, responded);
    if (events[op][468] && errors > earlier) $display("     request of the core reset train %s", train_text);
  endtask

  task automatic ring_latency(int op);
    int expected;
    string what;
    if (event_a(op) == CHECK_FORWARD) begin
      expected = FORWARD_LATENCY;
      what = "forwarded";
    end else if (ring_rx[1][0]) begin
      expected = ERROR_LATENCY;
      what = "error response";
    end else begin
      expected = RESPONSE_LATENCY;
      what = "response";
    end
    // after a core reset during the access, or one just ended, the core side is not idle
    if (ring_op_resets != core_resets || events[op][256]) return;
    // the response latency holds in functional mode only
    if (test_mode && expected == RESPONSE_LATENCY) return;
    if (ring_rx_edge - ring_sent_edge[0] != expected) begin
      fail($sformatf("%s to %04h %04h began %0d ring edges after word 0, expected %0d", what,
                     events[op][143:128], events[op][159:144], ring_rx_edge - ring_sent_edge[0], expected));
    end
  endtask

  // a packet that passes the node while it holds an access keeps its own latency, and the response waits
  task automatic side_judge();
    logic [63:0] expected;
    side_forward = 0;
    expected = events[side_op][255:192];
    if ({ring_rx[3], ring_rx[2], ring_rx[1], ring_rx[0]} != expected) begin
      fail($sformatf("packet forwarded during an access %04h %04h %04h %04h, expected %04h %04h %04h %04h",
                     ring_rx[0], ring_rx[1], ring_rx[2], ring_rx[3],
                     expected[15:0], expected[31:16], expected[47:32], expected[63:48]));
    end
    if (ring_rx_edge - side_sent_edge != FORWARD_LATENCY) begin
      fail($sformatf("packet forwarded during an access began %0d ring edges after its word 0, expected %0d",
                     ring_rx_edge - side_sent_edge, FORWARD_LATENCY));
    end
  endtask

  // clocks

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #0.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    edge_now <= edge_now + 1;
  end

  // with test_mode high the ring node runs on clk, and so does the ring master
  wire ring_node_clock = test_mode ? clk : ring_clk;

  always @(posedge ring_node_clock) begin
    ring_edge_now <= ring_edge_now + 1;
  end

  // core reset pulses

  task automatic core_pulse(real delay_ns, real width_ns);
    fork
      begin
        #(delay_ns);
        rst_n = 0;
        #(width_ns);
        rst_n = 1;
      end
    join_none
  endtask

  // a run of core resets, each pulse followed by its gap
  task automatic core_train(real delay_ns, int slot);
    int count;
    real width [TRAIN_MAX];
    real gap [TRAIN_MAX];
    count = queued_train_count[slot];
    trains++;
    train_text = $sformatf("from %.1f ns:", $realtime + delay_ns);
    for (int pulse = 0; pulse < count; pulse++) begin
      width[pulse] = real'(queued_train_width[slot][pulse]) / 1000.0;
      gap[pulse] = real'(queued_train_gap[slot][pulse]) / 1000.0;
      train_text = {train_text, $sformatf(" %.0f ns low", width[pulse])};
      if (pulse < count - 1) train_text = {train_text, $sformatf(", %.0f ns high,", gap[pulse])};
    end
    train_text = {train_text, $sformatf(", word 3 of the request at %.1f ns",
                                        $realtime + 3.5 * RING_PERIOD_NS + RING_PERIOD_NS * ring_hold)};
    train_running = 1;
    fork
      begin
        #(delay_ns);
        for (int pulse = 0; pulse < count; pulse++) begin
          rst_n = 0;
          #(width[pulse]);
          rst_n = 1;
          if (pulse < count - 1) #(gap[pulse]);
        end
      end
    join_none
  endtask

  task automatic ring_pulse(real delay_ns, real width_ns);
    fork
      begin
        #(delay_ns);
        ring_rst_n = 0;
        #(width_ns);
        ring_rst_n = 1;
      end
    join_none
  endtask

  // reset edges as seen at the pins

  bit core_low_seen;
  bit ring_low_seen;
  bit ports_reset;
  bit status_reset;
  bit trace_held;
  logic [127:0] trace_held_data;

  // with edge j the first to see rst_n low and k the first to see it high, a reset that acts DELAY
  // edges after the pin clears its outputs after edges j + DELAY to k + DELAY - 1
  function automatic bit core_reset_window(longint after_edge, int delay);
    if (after_edge < core_fall_edge + delay) return 0;
    return core_low_seen || (core_release_edge > core_fall_edge && after_edge < core_release_edge + delay);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!core_low_seen) begin
        core_low_seen <= 1;
        core_ready_time = 1.0e18;
        if (pulse_count > 0) pulse_enter[(pulse_count - 1) % PULSE_MAX] = $realtime;
        core_fall_edge <= edge_now + 1;
        core_resets <= core_resets + 1;
      end
    end else if (core_low_seen) begin
      core_low_seen <= 0;
      core_release_edge <= edge_now + 1;
      core_ready_time = $realtime + 2.0 * period_ns + 5.0 * RING_PERIOD_NS;
      // core logic leaves reset at edge k + 2
      if (pulse_count > 0) pulse_leave[(pulse_count - 1) % PULSE_MAX] = $realtime + 2.0 * period_ns;
      // within a train every release clears what was performed before it
      if (train_running) worlds_reset();
    end
  end

  always @(negedge ring_rst_n) begin
    ring_fall_time = $realtime;
  end

  always @(negedge rst_n) begin
    pulse_fall[pulse_count % PULSE_MAX] = $realtime;
    pulse_enter[pulse_count % PULSE_MAX] = 1.0e18;
    pulse_leave[pulse_count % PULSE_MAX] = 1.0e18;
    pulse_count++;
  end

  always @(posedge ring_node_clock) begin
    if (!ring_rst_n) begin
      ring_low_seen <= 1;
    end else if (ring_low_seen) begin
      ring_low_seen <= 0;
      ring_release_edge <= ring_edge_now + 1;
      ring_ready_edge <= ring_edge_now + 3;
    end
  end

  // core side

  task automatic load_case();
    string path;
    path = $sformatf("tests/cases/%s/events.hex", case_name);
    $readmemh(path, events);
    event_count = int'(events[0][31:0]);
    path = $sformatf("tests/cases/%s/records.hex", case_name);
    $readmemh(path, records);
    record_count = int'(records[0][31:0]);
    if (event_count <= 0 || event_count >= EVENT_MAX || record_count < 0 || record_count >= RECORD_MAX) begin
      $display("FAIL: case %s could not be read (%0d events, %0d records)", case_name, event_count, record_count);
      $display("BENCH FAIL");
      $finish;
    end
    for (int channel = 0; channel < 8; channel++) channel_length[channel] = 0;
    for (int index = 1; index <= record_count; index++) begin
      int channel;
      channel = int'(records[index][258:256]);
      channel_list[channel][channel_length[channel]] = index;
      channel_length[channel]++;
      if (owner_of.exists(records[index][127:76]) && owner_of[records[index][127:76]] != channel) begin
        owner_of[records[index][127:76]] = -1;
      end else begin
        owner_of[records[index][127:76]] = channel;
      end
      consumed[index] = 0;
      dropped[index] = 0;
    end
  endtask

  task automatic drive_idle();
    obs_valid = 0;
    for (int channel = 0; channel < 8; channel++) begin
      obs_header[64 * channel +: 64] = OBS_IDLE_HEADER;
      obs_beat[128 * channel +: 128] = OBS_IDLE_BEAT;
      exp_header[72 * channel +: 72] = EXP_IDLE_HEADER;
      exp_signature[32 * channel +: 32] = 32'hFFFF_FFFF;
    end
    exp_valid = 0;
  endtask

  task automatic begin_segment(longint base);
    segment++;
    segment_base[segment] = base;
  endtask

  task automatic core_reset_seen(longint release_at);
    train_running = 0;
    // everything the design held earlier the reset is gone
    settle_records(segment + 1, "a core reset");
    epoch++;
    epoch_segment = segment + 1;
    worlds_reset();
    for (int channel = 0; channel < 8; channel++) begin
      chain_valid[channel] = 0;
      dropped_count[channel] = 0;
      control_bit[channel] = 0;
      control_known[channel] = 1;
      rebuild_seen[channel] = 0;
    end
    begin_segment(release_at);
    epoch_start(release_at);
  endtask

  task automatic drive_beat(int index, int channel, longint at_edge);
    logic [54:0] key;
    obs_valid[channel] = 1;
    obs_header[64 * channel +: 64] = events[index][191:128];
    obs_beat[128 * channel +: 128] = events[index][319:192];
    key = {3'(channel), events[index][179:128]};
    if (events[index][183] && probe_of.exists(key)) probe_lookup[probe_of[key]] = at_edge;
    if (events[index][183] && either_of.exists(key) && !either_lookup.exists(key)) either_lookup[key] = at_edge;
    if (trial_count != 0) trial_beat(channel, events[index][191:128], events[index][319:192], at_edge);
  endtask

  // beats that follow an anchor record by a fixed number of edges; when the anchors come too late
  // (the scanner passed the case before them) the beats go out at once and in order, and the case
  // is still judged, only its aim is lost
  task automatic drive_anchored(longint at_edge);
    int waiting [$];
    bit [7:0] driven;
    driven = 0;
    foreach (anchored[position]) begin
      int index;
      logic [54:0] anchor;
      logic [54:0] second;
      longint due;
      index = anchored[position];
      anchor = {events[index][442:440], events[index][371:320]};
      second = {events[index][442:440], events[index][435:384]};
      // with two anchors the beat is placed by extending the spacing of their records
      if (!arrival_of.exists(anchor) || (events[index][443] && !arrival_of.exists(second))) begin
        due = at_edge + 1;
      end else if (events[index][443]) begin
        due = 2 * arrival_of[second] - arrival_of[anchor] + longint'(signed'(events[index][95:64]));
      end else begin
        due = arrival_of[anchor] + longint'(signed'(events[index][95:64]));
      end
      if (due > at_edge || driven[event_channel(index)]) begin
        waiting.push_back(index);
      end else begin
        if (due < at_edge) $display("note: anchored beat of channel %0d due at edge %0d driven at %0d",
                                    event_channel(index), due, at_edge);
        drive_beat(index, event_channel(index), at_edge);
        driven[event_channel(index)] = 1;
      end
    end
    anchored = waiting;
  endtask

  task automatic process_events(longint at_edge);
    drive_anchored(at_edge);
    while (event_pointer <= event_count && !waiting_barrier && !waiting_reset && !ended) begin
      int index;
      int kind;
      int channel;
      longint due;
      index = event_pointer;
      kind = event_type(index);
      channel = event_channel(index);
      due = segment_base[segment] + event_rel(index);
      // an anchored beat waits aside for its anchor record, and the events after it go on
      if (kind == EVENT_OBS && events[index][48]) begin
        anchored.push_back(index);
        event_pointer++;
        continue;
      end
      if (due > at_edge) break;
      if (due < at_edge && kind != EVENT_BARRIER) begin
        fail($sformatf("event %0d (type %0d) due at edge %0d handled late", index, kind, due));
      end
      event_pointer++;
      case (kind)
        EVENT_OBS: drive_beat(index, channel, at_edge);
        EVENT_EXP: begin
          int slot;
          int number;
          slot = fifo_tail[channel] % FIFO_DEPTH;
          number = int'(event_b(index));
          fifo_number[channel][slot] = number;
          fifo_header[channel][slot] = events[index][391:320];
          fifo_signature[channel][slot] = events[index][423:392];
          fifo_exact[channel][slot] = events[index][48];
          fifo_offer[channel][slot] = at_edge;
          fifo_deadline[channel][slot] = events[index][474] ? segment_base[segment] + longint'(events[index][511:480]) : -1;
          fifo_tail[channel]++;
          insert_header[channel][number] = events[index][391:320];
          insert_signature[channel][number] = events[index][423:392];
          insert_once[channel][number] = events[index][473];
          if (events[index][473]) once_of[{3'(channel), events[index][371:320]}] = number;
          if (events[index][475]) either_of[{3'(channel), events[index][371:320]}] = number;
          if (events[index][476]) trial_add(channel, number, events[index][371:320]);
          write_mode[channel][number] = int'(events[index][471:464]);
          write_has_free[channel][number] = events[index][472];
          free_segment[channel][number] = int'(events[index][463:448]);
          free_rel[channel][number] = event_c(index);
          accept_edge[channel][number] = -1;
          if (events[index][48] && fifo_tail[channel] - fifo_head[channel] > 1) begin
            fail($sformatf("channel %0d insert %0d offered at edge %0d behind %0d inserts not yet taken",
                           channel, number, at_edge, fifo_tail[channel] - fifo_head[channel] - 1));
          end
        end
        EVENT_RING: begin
          int slot;
          slot = ring_queue_tail % RING_FIFO_DEPTH;
          ring_queue[slot] = index;
          ring_queue_tail++;
          queued_train_count[slot] = events[index][353:352] == 3 ? train_count : 0;
          for (int pulse = 0; pulse < TRAIN_MAX; pulse++) begin
            queued_train_width[slot][pulse] = train_width[pulse];
            queued_train_gap[slot][pulse] = train_gap[pulse];
          end
        end
        EVENT_BARRIER: begin
          waiting_barrier = 1;
          barrier_flags = event_a(index);
          barrier_quiet = int'(event_b(index));
          barrier_extra = int'(event_c(index));
          trace_quiet_count = 0;
        end
        EVENT_TRACE_READY: begin
          if (event_a(index) == 1 && trace_mode != 1) ready_since = at_edge;
          trace_mode = event_a(index);
          trace_threshold = int'(event_b(index));
          trace_lfsr = 32'(event_c(index)) | 32'h1;
        end
        EVENT_CORE_RESET: begin
          if (events[index][49]) begin
            core_pulse(real'(event_b(index)) / 1000.0, real'(event_c(index)) / 1000.0);
            core_reset_target = core_resets + 1;
            reset_target_set = 1;
          end else begin
            waiting_reset = 1;
            core_reset_armed = 1;
            if (!reset_target_set) begin
              core_reset_target = core_resets + (events[index][63:56] == 0 ? 1 : int'(events[index][63:56]));
            end
            reset_target_set = 0;
            if (!events[index][48]) begin
              core_pulse(real'(event_b(index)) / 1000.0, real'(event_c(index)) / 1000.0);
            end
          end
          if (events[index][159:128] != 0) begin
            ring_pulse(real'(events[index][191:160]) / 1000.0, real'(events[index][159:128]) / 1000.0);
          end
        end
        EVENT_STATUS_HOLD, EVENT_STATUS_CHANGE: begin
          int reference;
          reference = int'(events[index][55:52]);
          if (reference == 0) begin
            add_check(kind == EVENT_STATUS_CHANGE, channel, int'(events[index][51:48]), int'(events[index][56]),
                      at_edge, segment_base[segment] + event_c(index), -1, 0, 0);
          end else begin
            add_check(kind == EVENT_STATUS_CHANGE, channel, int'(events[index][51:48]), int'(events[index][56]),
                      0, 0, reference - 1, event_b(index), event_c(index));
          end
        end
        EVENT_MARK: begin
          int what;
          what = int'(event_b(index));
          if (event_a(index) == 1) begin
            measure_what |= what;
            for (int c = 0; c < 8; c++) begin
              if (what[0]) insert_total[c] = 0;
              if (what[1]) lookup_total[c] = 0;
              if (what[2]) beat_total[c] = 0;
            end
          end else begin
            measure_what &= ~what;
            figures_taken |= what[2:0];
          end
        end
        EVENT_END: begin
          ended = 1;
          end_deadline = at_edge + event_b(index);
        end
        EVENT_PROBE: begin
          int probe;
          probe = probe_count;
          probe_count++;
          probe_kind[probe] = int'(events[index][55:48]);
          probe_channel[probe] = channel;
          if (probe_kind[probe] == PROBE_ROUND_ROBIN) begin
            for (int source = 0; source < 8; source++) round_robin_left[source] = int'(events[index][128 + 8 * source +: 8]);
            round_robin_last = -1;
            round_robin_column = -1;
            round_robin_served[0] = -1;
            round_robin_served[1] = -1;
            round_robin_active = 1;
          end
          if (probe_kind[probe] == PROBE_STALL) stall_start(index);
          probe_lookup[probe] = -1;
          probe_origin[probe] = time_origin;
          probe_between[probe] = 0;
          probe_crowded[probe] = 0;
          for (int slot = 0; slot < 4; slot++) probe_seen[probe][slot] = 0;
          if (probe_kind[probe] == PROBE_REFILL) begin
            probe_key[probe][0] = events[index][179:128];
            probe_timeout[probe] = int'(event_b(index));
            probe_first[probe] = int'(events[index][207:192]);
            probe_refill[probe] = int'(events[index][223:208]);
            probe_first_signature[probe] = events[index][255:224];
            probe_refill_signature[probe] = events[index][287:256];
            probe_fields[probe] = events[index][298:288];
            probe_of[{3'(channel), events[index][179:128]}] = probe;
          end else begin
            for (int position = 0; position < 3; position++) begin
              probe_key[probe][position] = events[index][128 + 64 * position +: 52];
            end
          end
        end
        EVENT_TEST_MODE: test_mode = event_a(index) != 0;
        EVENT_RESET_TRAIN: begin
          train_count = event_a(index);
          for (int pulse = 0; pulse < TRAIN_MAX; pulse++) begin
            train_width[pulse] = int'(events[index][128 + 32 * pulse +: 16]);
            train_gap[pulse] = int'(events[index][144 + 32 * pulse +: 16]);
          end
        end
        default: fail($sformatf("event %0d has unknown type %0d", index, kind));
      endcase
    end
  endtask

  task automatic core_cycle();
    longint at_edge;
    at_edge = edge_now + 1;

    // the outputs seen now are those after edge at_edge - 1
    if (core_reset_armed && waiting_reset && core_resets >= core_reset_target && !core_low_seen
        && core_release_edge <= at_edge) begin
      waiting_reset = 0;
      core_reset_armed = 0;
      core_reset_seen(core_release_edge);
    end

    ports_reset = core_reset_window(at_edge - 1, TOP_RESET_DELAY);
    status_reset = core_reset_window(at_edge - 1, STATUS_RESET_DELAY);

    // status_enabled keeps its value until the reset reaches the status outputs
    if (status_reset) begin
      for (int channel = 0; channel < 8; channel++) begin
        enabled_before[channel] = 0;
        control_bit[channel] = 0;
        control_known[channel] = 1;
        rebuild_seen[channel] = 0;
      end
    end

    if (checking_outputs) begin
      if (trace_held && !ports_reset && (!trace_valid || trace_data != trace_held_data)) begin
        fail($sformatf("trace record withdrawn before it was taken: %s", record_text(trace_held_data)));
      end
      if (ports_reset) begin
        if (exp_ready != 0) fail($sformatf("exp_ready %02h during a core reset", exp_ready));
        if (trace_valid) fail("trace_valid during a core reset");
      end
      if (status_reset) begin
        if ((status_enabled | status_rebuild | status_backpressure | status_log_full | status_dropped) != 0) begin
          fail($sformatf("status outputs %02h %02h %02h %02h %02h during a core reset", status_enabled,
                         status_rebuild, status_backpressure, status_log_full, status_dropped));
        end
      end
      // exp_ready first rises after edge k + 2, on every channel at once
      if (!core_low_seen && at_edge - 1 == core_release_edge + TOP_RESET_DELAY && exp_ready != 8'hFF) begin
        fail($sformatf("exp_ready %02h after edge k + 2 of the core reset that ended at edge %0d", exp_ready,
                       core_release_edge));
      end
      if (!status_reset) status_follow(at_edge);
      run_checks(at_edge);
    end

    // barrier
    if (waiting_barrier) begin
      bit ready;
      ready = 1;
      if (trace_valid) trace_quiet_count = 0; else trace_quiet_count++;
      if (barrier_flags[0] && (ring_queue_head != ring_queue_tail || ring_state != 0)) ready = 0;
      if (anchored.size() != 0) ready = 0;
      if (barrier_flags[1]) begin
        for (int channel = 0; channel < 8; channel++) begin
          if (fifo_head[channel] != fifo_tail[channel]) ready = 0;
        end
      end
      if (trace_quiet_count < barrier_quiet) ready = 0;
      if (ready) begin
        waiting_barrier = 0;
        begin_segment(at_edge + barrier_extra);
      end
    end

    drive_idle();
    process_events(at_edge);

    // expected streams
    for (int channel = 0; channel < 8; channel++) begin
      while (fifo_head[channel] != fifo_tail[channel] && fifo_deadline[channel][fifo_head[channel] % FIFO_DEPTH] >= 0
             && at_edge > fifo_deadline[channel][fifo_head[channel] % FIFO_DEPTH]) begin
        accept_edge[channel][fifo_number[channel][fifo_head[channel] % FIFO_DEPTH]] = -2;
        fifo_head[channel]++;
      end
      if (fifo_head[channel] != fifo_tail[channel]) begin
        int slot;
        slot = fifo_head[channel] % FIFO_DEPTH;
        exp_valid[channel] = 1;
        exp_header[72 * channel +: 72] = fifo_header[channel][slot];
        exp_signature[32 * channel +: 32] = fifo_signature[channel][slot];
        if (exp_ready[channel]) begin
          int number;
          number = fifo_number[channel][slot];
          accept_edge[channel][number] = at_edge;
          accept_epoch[channel][number] = epoch;
          fifo_head[channel]++;
          if (measure_what[0]) begin
            if (insert_total[channel] == 0) insert_first[channel] = at_edge;
            insert_last[channel] = at_edge;
            insert_total[channel]++;
          end
        end else if (fifo_exact[channel][slot] && fifo_offer[channel][slot] == at_edge) begin
          fail($sformatf("channel %0d exp_ready low at edge %0d for insert %0d, which nothing holds up",
                         channel, at_edge, fifo_number[channel][slot]));
        end
      end
    end

    // observed streams
    if (measure_what != 0) begin
      for (int channel = 0; channel < 8; channel++) begin
        if (obs_valid[channel] && measure_what[2]) begin
          if (beat_total[channel] == 0) beat_first[channel] = at_edge;
          beat_last[channel] = at_edge;
          beat_total[channel]++;
        end
        if (obs_valid[channel] && obs_header[64 * channel + 55] && measure_what[1]) begin
          if (lookup_total[channel] == 0) lookup_first[channel] = at_edge;
          lookup_last[channel] = at_edge;
          lookup_total[channel]++;
        end
      end
    end

    // trace export
    case (trace_mode)
      0: trace_ready = 0;
      1: trace_ready = 1;
      3: trace_ready = !trace_ready;
      default: begin
        trace_lfsr = {trace_lfsr[30:0], trace_lfsr[31] ^ trace_lfsr[21] ^ trace_lfsr[1] ^ trace_lfsr[0]};
        trace_ready = (trace_lfsr[15:0] < trace_threshold[15:0]) || trace_threshold >= 65536;
      end
    endcase
    if (checking_outputs) stall_edge(at_edge);
    if (checking_outputs && trace_valid && trace_ready) begin
      receive_record(trace_data, at_edge);
    end
    trace_held = checking_outputs && trace_valid && !trace_ready;
    trace_held_data = trace_data;
  endtask

  // ring side

  task automatic ring_cycle();
    longint at_edge;
    at_edge = ring_edge_now + 1;

    if (!ring_rst_n || ring_low_seen) begin
      ring_low_edges++;
      if (ring_low_edges > 3 && ring_out_valid) fail("ring_out_valid during a ring reset");
      if (ring_state == 1 || ring_state == 2) begin
        ring_aborted = 1;
        ring_judged(ring_op, 0);
        ring_state = 0;
      end
      ring_rx_count = 0;
      ring_in_valid = 0;
      ring_in_data = 16'h0;
      return;
    end

    ring_low_edges = 0;

    // receive
    if (at_edge > ring_release_edge + 1) begin
      if (ring_out_valid) begin
        if (ring_rx_count == 0) ring_rx_edge = at_edge;
        ring_rx[ring_rx_count] = ring_out_data;
        ring_rx_count++;
        if (ring_rx_count == 4) begin
          ring_rx_count = 0;
          if (side_forward) begin
            side_judge();
          end else if (ring_state != 2) begin
            fail($sformatf("ring packet %04h %04h %04h %04h with no request outstanding", ring_rx[0], ring_rx[1],
                           ring_rx[2], ring_rx[3]));
          end else begin
            ring_judged(ring_op, 1);
            ring_latency(ring_op);
            ring_state = 0;
          end
        end
      end else if (ring_rx_count != 0) begin
        // a packet cut short on its way past the node leaves it cut short
        if (ring_state == 2 && ring_words < 4 && ring_rx_count == ring_words && event_a(ring_op) == CHECK_FORWARD) begin
          ring_judged(ring_op, 1);
          ring_latency(ring_op);
          ring_state = 0;
        end else begin
          fail($sformatf("ring packet broken off after %0d words", ring_rx_count));
        end
        ring_rx_count = 0;
      end
    end

    // deadlines and triggers
    if (ring_state == 1 || ring_state == 2) begin
      int trigger;
      int word;
      trigger = int'(events[ring_op][353:352]);
      word = int'(events[ring_op][356:354]);
      if (trigger != 0 && trigger != 3 && !ring_trigger_done && ring_word > word
          && at_edge >= ring_sent_edge[word] + longint'(events[ring_op][367:360])) begin
        real phase;
        real width;
        ring_trigger_done = 1;
        phase = real'(events[ring_op][383:368]) / 1000.0 + RING_PERIOD_NS / 2.0;
        width = real'(events[ring_op][415:384]) / 1000.0;
        if (trigger == 1) core_pulse(phase, width);
        else ring_pulse(phase, width);
      end
      if (ring_state == 2 && at_edge - ring_wait_since > (event_a(ring_op) == CHECK_NO_RESPONSE ? 60 : 400)) begin
        if (event_a(ring_op) == CHECK_NO_RESPONSE || trigger == 2) begin
          ring_judged(ring_op, 0);
        end else begin
          fail($sformatf("ring request %04h %04h: no response in 400 ring cycles", events[ring_op][143:128],
                         events[ring_op][159:144]));
          if (events[ring_op][468]) $display("     request of the core reset train %s", train_text);
        end
        ring_state = 0;
      end
    end

    // send
    ring_in_valid = 0;
    ring_in_data = 16'h0;
    if (ring_state == 0 && ring_queue_head != ring_queue_tail && at_edge >= ring_ready_edge) begin
      logic [15:0] head;
      int slot;
      slot = ring_queue_head % RING_FIFO_DEPTH;
      ring_op = ring_queue[slot];
      ring_queue_head++;
      ring_state = 1;
      ring_word = 0;
      ring_hold = 0;
      // a reset train is placed against the edge that samples word 3, holding the packet back if it starts earlier
      if (events[ring_op][353:352] == 3) begin
        real offset;
        offset = real'(signed'(events[ring_op][415:384])) / 1000.0;
        while (3.5 * RING_PERIOD_NS + RING_PERIOD_NS * ring_hold + offset < 1.0) ring_hold++;
        core_train(3.5 * RING_PERIOD_NS + RING_PERIOD_NS * ring_hold + offset, slot);
      end
      ring_words = events[ring_op][466:464] == 0 ? 4 : int'(events[ring_op][466:464]);
      ring_aborted = 0;
      ring_trigger_done = 0;
      ring_op_resets = core_resets;
      head = events[ring_op][143:128];
      if (head[15:14] == 0 && head[13:10] == 0 && head[9:6] < 8 && (head[5:0] == 0 || head[5:0] == 2)) begin
        status_free_until[head[9:6]] = 64'd1 << 60;
      end
    end
    if (ring_state == 1 && ring_hold > 0) begin
      ring_hold--;
    end else if (ring_state == 1) begin
      ring_in_valid = 1;
      ring_in_data = events[ring_op][128 + 16 * ring_word +: 16];
      ring_sent_edge[ring_word] = at_edge;
      ring_sent_core[ring_word] = edge_now;
      ring_request_time = $realtime;
      ring_word++;
      if (ring_word == ring_words) begin
        ring_state = 2;
        ring_wait_since = at_edge;
        ring_arrival_time = $realtime + RING_PERIOD_NS / 2.0;
      end
    end

    // a request sent while the node still holds the one before is dropped, with no response and no effect
    if (ring_state == 2 && !side_busy && ring_queue_head != ring_queue_tail
        && events[ring_queue[ring_queue_head % RING_FIFO_DEPTH]][467] && at_edge >= ring_sent_edge[ring_words - 1] + 2) begin
      side_op = ring_queue[ring_queue_head % RING_FIFO_DEPTH];
      ring_queue_head++;
      side_busy = 1;
      side_word = 0;
    end
    if (side_busy) begin
      if (side_word == 0 && event_a(side_op) == CHECK_FORWARD) begin
        side_forward = 1;
        side_sent_edge = at_edge;
      end
      ring_in_valid = 1;
      ring_in_data = events[side_op][128 + 16 * side_word +: 16];
      side_word++;
      if (side_word == 4) side_busy = 0;
    end
  endtask

  // main

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    errors = 0;
    edge_now = 0;
    ring_edge_now = 0;
    segment = 0;
    epoch = 0;
    epoch_segment = 0;
    core_resets = 0;
    core_reset_target = 0;
    reset_target_set = 0;
    ring_low_edges = 0;
    event_pointer = 1;
    ended = 0;
    finished = 0;
    waiting_barrier = 0;
    waiting_reset = 0;
    core_reset_armed = 0;
    core_low_seen = 0;
    ring_low_seen = 0;
    trace_held = 0;
    core_fall_edge = 0;
    core_release_edge = 0;
    // nothing from ring_out counts before the first ring reset has ended
    ring_release_edge = 1 << 30;
    ring_ready_edge = 1 << 30;
    checking_outputs = 0;
    waiting_edges = 0;
    decisions_checked = 0;
    time_origin = 0;
    for (int cluster = 0; cluster < 256; cluster++) cluster_last[cluster] = -1;
    probe_count = 0;
    trial_count = 0;
    round_robin_active = 0;
    stall_active = 0;
    refill_window_hits = 0;
    triples_seen = 0;
    last_taken = -10;
    taken_run = 0;
    trace_mode = 1;
    ready_since = 0;
    trace_threshold = 0;
    trace_lfsr = 32'h1;
    measure_what = 0;
    figures_taken = 0;
    ring_queue_head = 0;
    ring_queue_tail = 0;
    ring_state = 0;
    ring_op = 0;
    ring_word = 0;
    ring_rx_count = 0;
    ring_aborted = 0;
    ring_trigger_done = 0;
    ring_op_resets = 0;
    ring_words = 4;
    side_busy = 0;
    side_forward = 0;
    ring_request_time = 0;
    ring_arrival_time = 0;
    ring_hold = 0;
    train_count = 0;
    train_running = 0;
    pulse_count = 0;
    reset_errors = 0;
    reset_answers = 0;
    trains = 0;
    core_ready_time = 0;
    ring_fall_time = 0;
    end_deadline = 0;
    worlds_reset();
    for (int channel = 0; channel < 8; channel++) begin
      fifo_head[channel] = 0;
      fifo_tail[channel] = 0;
      write_computed[channel] = 0;
      chain_valid[channel] = 0;
      chain_last[channel] = 0;
      chain_epoch[channel] = 0;
      channel_head[channel] = 0;
      dropped_count[channel] = 0;
      control_bit[channel] = 0;
      control_known[channel] = 1;
      status_free_until[channel] = 0;
      enable_fall[channel] = -1;
      enabled_before[channel] = 0;
      trial_open[channel] = -1;
      for (int counter = 0; counter < 3; counter++) trial_tally[channel][counter] = 0;
      rebuild_seen[channel] = 0;
      received_count[channel] = 0;
      insert_total[channel] = 0;
      lookup_total[channel] = 0;
      beat_total[channel] = 0;
      for (int signal = 0; signal < 8; signal++) begin
        change_edge[channel][signal] = 0;
        change_count[channel][signal] = 0;
      end
    end
    for (int slot = 0; slot < CHECK_MAX; slot++) check_active[slot] = 0;
    for (int channel = 0; channel < 8; channel++) begin
      for (int number = 0; number < INSERT_MAX; number++) begin
        accept_edge[channel][number] = -1;
        write_known[channel][number] = 0;
      end
    end
    load_case();
    powerup = int'(events[0][39:32]);

    rst_n = 0;
    ring_rst_n = powerup == POWERUP_RING_AT_RELEASE;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    trace_ready = 0;
    ring_in_valid = 0;
    ring_in_data = 16'h0;
    drive_idle();
    fork
      begin
        #(8.3 * period_ns);
        rst_n = 1;
        ring_rst_n = 0;
      end
      // the ring side leaves reset more than five ring_clk cycles after the core, so that the
      // first request is never answered with the error flag
      begin
        #62.0;
        ring_rst_n = 1;
      end
    join_none

    // the first segment starts where the first core reset ends
    wait (core_release_edge != 0);
    segment_base[0] = core_release_edge;
    epoch_start(core_release_edge);
    @(negedge clk);
    checking_outputs = 1;
    while (!finished) begin
      core_cycle();
      if (waiting_reset || waiting_barrier) begin
        waiting_edges++;
      end else begin
        waiting_edges = 0;
      end
      if (ended) begin
        if (!records_outstanding() && ring_queue_head == ring_queue_tail && ring_state == 0) begin
          finished = 1;
        end else if (edge_now + 1 >= end_deadline) begin
          fail("watchdog: the run did not drain");
          finished = 1;
        end
      end else if (waiting_edges > WAIT_LIMIT) begin
        fail($sformatf("watchdog: still waiting for %s after %0d edges", waiting_reset ? "a core reset" : "a barrier",
                       WAIT_LIMIT));
        finished = 1;
      end
      if (!finished) @(negedge clk);
    end
    conclude();
  end

  initial begin
    @(negedge ring_node_clock);
    forever begin
      if (!finished) ring_cycle();
      @(negedge ring_node_clock);
    end
  end

  task automatic figure(string name, longint first_edge [8], longint last_edge [8], int total [8]);
    longint least;
    least = -1;
    for (int channel = 0; channel < 8; channel++) begin
      longint value;
      value = total[channel] == 0 ? 0 : (1000 * longint'(total[channel])) / (last_edge[channel] - first_edge[channel] + 1);
      if (least < 0 || value < least) least = value;
    end
    $display("FIGURE %s %0d", name, least);
  endtask

  task automatic conclude();
    settle_records(SEGMENT_MAX, "the end of the run");
    for (int slot = 0; slot < CHECK_MAX; slot++) begin
      if (check_active[slot] && check_change[slot]) begin
        fail($sformatf("channel %0d %s never became %0d", check_channel[slot], signal_name(check_signal[slot]),
                       check_value[slot]));
      end
    end
    if (event_pointer <= event_count) fail($sformatf("only %0d of %0d events were reached", event_pointer - 1, event_count));
    probes_judge();
    if (trial_count != 0) trials_judge();
    if (stall_active) stall_judge();
    if (trains != 0) begin
      $display("core reset trains: %0d, requests judged against them %0d with the error flag and %0d without",
               trains, reset_errors, reset_answers);
    end
    if (figures_taken[0]) figure("insert_per_kcycle", insert_first, insert_last, insert_total);
    if (figures_taken[1]) figure("lookup_per_kcycle", lookup_first, lookup_last, lookup_total);
    if (figures_taken[2]) figure("beat_per_kcycle", beat_first, beat_last, beat_total);
    $display("FIGURE cycles %0d", edge_now);
    $display("case %s: %0d records checked, %0d dropped as allowed, %0d decision times judged",
             case_name, received_count[0] + received_count[1] + received_count[2] + received_count[3]
             + received_count[4] + received_count[5] + received_count[6] + received_count[7],
             dropped_count[0] + dropped_count[1] + dropped_count[2] + dropped_count[3] + dropped_count[4]
             + dropped_count[5] + dropped_count[6] + dropped_count[7], decisions_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
