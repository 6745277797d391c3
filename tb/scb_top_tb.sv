`timescale 1ns/1ps

module scb_top_tb;

  localparam int EVENT_MAX = 40000;
  localparam int RECORD_MAX = 12000;
  localparam int INSERT_MAX = 4096;
  localparam int FIFO_DEPTH = 1024;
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

  localparam int CHECK_EXACT = 0;
  localparam int CHECK_EITHER = 1;
  localparam int CHECK_FORWARD = 2;
  localparam int CHECK_ACCESSES = 3;
  localparam int CHECK_SCRATCH = 4;
  localparam int CHECK_TIMESTAMP = 5;
  localparam int CHECK_BEAT_DROPS = 6;
  localparam int CHECK_RECORD_DROPS = 7;
  localparam int CHECK_NO_RESPONSE = 8;

  localparam int TIME_NONE = 0;
  localparam int TIME_EXACT = 1;
  localparam int TIME_INSERT = 3;

  localparam int WRITE_CHAIN = 0;
  localparam int WRITE_UNKNOWN = 1;
  localparam int WRITE_NONE = 2;

  localparam int DECISION_BOUND = 7;
  localparam int TIMESTAMP_SLACK = 0;
  localparam int QUEUE_TO_PINS = 6;
  // entries at one index that expire together leave in consecutive scanner steps
  localparam int CLUSTER_SPREAD = 48;
  localparam int FORWARD_LATENCY = 5;
  localparam int RESPONSE_LATENCY = 9;
  localparam int ERROR_LATENCY = 6;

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

  // expected stream drivers
  int           fifo_number [8][FIFO_DEPTH];
  logic [71:0]  fifo_header [8][FIFO_DEPTH];
  logic [31:0]  fifo_signature [8][FIFO_DEPTH];
  bit           fifo_exact [8][FIFO_DEPTH];
  longint       fifo_offer [8][FIFO_DEPTH];
  int           fifo_head [8];
  int           fifo_tail [8];

  // inserts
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
  longint       cluster_first [256];

  // trace_ready
  int           trace_mode;
  int           trace_threshold;
  logic [31:0]  trace_lfsr;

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
  longint       ring_rx_edge;
  int           beat_drop_mask;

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
      if (accept_edge[channel][n] < 0) begin
        break;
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
    longint distance;
    distance = (value - (low + time_origin)) & 64'hFFFF;
    return distance <= high - low;
  endfunction

  function automatic longint time_edge(longint value, longint near);
    longint distance;
    distance = (value - (near + time_origin)) & 64'hFFFF;
    return distance >= 32768 ? near + distance - 65536 : near + distance;
  endfunction

  // insert time of a transfer at edge t is t - k, so the time field is the write edge (t + 3) minus k + 3
  function automatic void epoch_start(longint release_edge);
    time_origin = -(release_edge + 3);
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
  function automatic bit record_match(int index, logic [127:0] value, longint arrival, bit commit, output string why);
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
          if (records[index][282]) begin
            longint first_edge;
            longint last_edge;
            first_edge = write + longint'(records[index][415:384]);
            last_edge = write + longint'(records[index][447:416]);
            if (arrival < first_edge || arrival > last_edge) begin
              why = $sformatf("timeout record arrived at edge %0d, outside [%0d, %0d] from its write at %0d",
                              arrival, first_edge, last_edge, write);
              return 0;
            end
          end
        end
      end
      default: ;
    endcase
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
    if (records[index][551:544] != 0) begin
      int cluster;
      cluster = int'(records[index][551:544]);
      if (cluster_first[cluster] >= 0 && arrival - cluster_first[cluster] > CLUSTER_SPREAD) begin
        why = $sformatf("timeout arrived %0d edges after the first of entries that expired together",
                        arrival - cluster_first[cluster]);
        return 0;
      end
      if (commit && cluster_first[cluster] < 0) cluster_first[cluster] = arrival;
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

  task automatic receive_record(logic [127:0] value, longint arrival);
    int channel;
    bit found;
    string why;
    string first_why;
    channel = int'(value[8:6]);
    received_count[channel]++;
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
        if (record_match(index, value, arrival, 0, why)) begin
          void'(record_match(index, value, arrival, 1, why));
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
      if (channel_head[channel] < channel_length[channel]) begin
        $display("     expected (group %0d): %s (%s)", record_group(channel_list[channel][channel_head[channel]]),
                 record_text(records[channel_list[channel][channel_head[channel]]][127:0], 0), first_why);
      end
    end
    skip_settled(channel);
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
    raced = (ring_op_resets != core_resets) || events[op][256];
    if (!responded) begin
      if (check != CHECK_NO_RESPONSE && !ring_aborted) begin
        fail($sformatf("ring request %04h %04h got no response", sent[15:0], sent[31:16]));
      end
      if (ring_aborted && (kind == 0 || kind == 1) && hops == 0 && target <= 8) begin
        if (ring_word >= 4) begin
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
    if (check == CHECK_FORWARD) begin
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
      if (!time_fits(longint'(data[15:0]) - 2, first_edge, last_edge)) begin
        fail($sformatf("TIMESTAMP %04h read between edges %0d and %0d, the counter held %04h to %04h",
                       data[15:0], first_edge, last_edge, 16'(first_edge + time_origin + 2),
                       16'(last_edge + time_origin + 2)));
      end
      if (data[31:16] != 0) fail($sformatf("TIMESTAMP upper bits %04h", data[31:16]));
    end else if (check == CHECK_BEAT_DROPS) begin
      int channel;
      longint from;
      longint to;
      longint enabled;
      int fits;
      channel = int'(events[op][271:264]);
      from = segment_edge(int'(events[op][319:304]), longint'(events[op][303:272]));
      to = segment_edge(int'(events[op][319:304]), longint'(events[op][351:320]));
      enabled = change_edge[channel][0];
      fits = 0;
      for (int lag = 0; lag < 8; lag++) begin
        longint start;
        longint count;
        start = enabled - lag > from ? enabled - lag : from;
        count = to >= start ? to - start + 1 : 0;
        if (data == event_c(op) + count) fits |= (1 << lag);
      end
      if ((fits & beat_drop_mask) == 0) begin
        fail($sformatf("channel %0d BEAT_DROPS %0d fits no fixed enable lag: beats at [%0d, %0d], status_enabled rose at %0d (lags so far %02h, now %02h)",
                       channel, data, from, to, enabled, beat_drop_mask, fits));
      end else begin
        beat_drop_mask &= fits;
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
    if (ring_rx_edge - ring_sent_edge[0] != expected) begin
      fail($sformatf("%s to %04h %04h began %0d ring edges after word 0, expected %0d", what,
                     events[op][143:128], events[op][159:144], ring_rx_edge - ring_sent_edge[0], expected));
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

  always @(posedge ring_clk) begin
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

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!core_low_seen) begin
        core_low_seen <= 1;
        core_fall_edge <= edge_now + 1;
        core_resets <= core_resets + 1;
      end
    end else if (core_low_seen) begin
      core_low_seen <= 0;
      core_release_edge <= edge_now + 1;
    end
  end

  always @(posedge ring_clk) begin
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
    // everything the design held earlier the reset is gone
    settle_records(segment + 1, "a core reset");
    epoch++;
    epoch_segment = segment + 1;
    worlds_reset();
    for (int channel = 0; channel < 8; channel++) begin
      chain_valid[channel] = 0;
      dropped_count[channel] = 0;
    end
    begin_segment(release_at);
    epoch_start(release_at);
  endtask

  task automatic process_events(longint at_edge);
    while (event_pointer <= event_count && !waiting_barrier && !waiting_reset && !ended) begin
      int index;
      int kind;
      int channel;
      longint due;
      index = event_pointer;
      kind = event_type(index);
      channel = event_channel(index);
      due = segment_base[segment] + event_rel(index);
      if (due > at_edge) break;
      if (due < at_edge && kind != EVENT_BARRIER) begin
        fail($sformatf("event %0d (type %0d) due at edge %0d handled late", index, kind, due));
      end
      event_pointer++;
      case (kind)
        EVENT_OBS: begin
          obs_valid[channel] = 1;
          obs_header[64 * channel +: 64] = events[index][191:128];
          obs_beat[128 * channel +: 128] = events[index][319:192];
        end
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
          fifo_tail[channel]++;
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
          ring_queue[ring_queue_tail % RING_FIFO_DEPTH] = index;
          ring_queue_tail++;
        end
        EVENT_BARRIER: begin
          waiting_barrier = 1;
          barrier_flags = event_a(index);
          barrier_quiet = int'(event_b(index));
          barrier_extra = int'(event_c(index));
          trace_quiet_count = 0;
        end
        EVENT_TRACE_READY: begin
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
            if (!reset_target_set) core_reset_target = core_resets + 1;
            reset_target_set = 0;
            if (!events[index][48]) begin
              core_pulse(real'(event_b(index)) / 1000.0, real'(event_c(index)) / 1000.0);
            end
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
        default: fail($sformatf("event %0d has unknown type %0d", index, kind));
      endcase
    end
  endtask

  task automatic core_cycle();
    longint at_edge;
    at_edge = edge_now + 1;

    // outputs after the last_edge at_edge
    if (core_reset_armed && waiting_reset && core_resets >= core_reset_target && !core_low_seen
        && core_release_edge <= at_edge) begin
      waiting_reset = 0;
      core_reset_armed = 0;
      core_reset_seen(core_release_edge);
    end

    if (checking_outputs) begin
      bit in_reset;
      in_reset = (core_low_seen && at_edge >= core_fall_edge + 4)
                 || (!core_low_seen && core_release_edge > core_fall_edge && at_edge <= core_release_edge + 2
                     && at_edge >= core_fall_edge + 4);
      if (in_reset) begin
        if (exp_ready != 0) fail($sformatf("exp_ready %02h during a core reset", exp_ready));
        if (trace_valid) fail("trace_valid during a core reset");
      end
      run_checks(at_edge);
    end

    // barrier
    if (waiting_barrier) begin
      bit ready;
      ready = 1;
      if (trace_valid) trace_quiet_count = 0; else trace_quiet_count++;
      if (barrier_flags[0] && (ring_queue_head != ring_queue_tail || ring_state != 0)) ready = 0;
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
      default: begin
        trace_lfsr = {trace_lfsr[30:0], trace_lfsr[31] ^ trace_lfsr[21] ^ trace_lfsr[1] ^ trace_lfsr[0]};
        trace_ready = (trace_lfsr[15:0] < trace_threshold[15:0]) || trace_threshold >= 65536;
      end
    endcase
    if (checking_outputs && trace_valid && trace_ready) begin
      receive_record(trace_data, at_edge);
    end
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
        ring_judge(ring_op, 0);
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
          if (ring_state != 2) begin
            fail($sformatf("ring packet %04h %04h %04h %04h with no request outstanding", ring_rx[0], ring_rx[1],
                           ring_rx[2], ring_rx[3]));
          end else begin
            ring_judge(ring_op, 1);
            ring_latency(ring_op);
            ring_state = 0;
          end
        end
      end else if (ring_rx_count != 0) begin
        fail($sformatf("ring packet broken off after %0d words", ring_rx_count));
        ring_rx_count = 0;
      end
    end

    // deadlines and triggers
    if (ring_state == 1 || ring_state == 2) begin
      int trigger;
      int word;
      trigger = int'(events[ring_op][353:352]);
      word = int'(events[ring_op][356:354]);
      if (trigger != 0 && !ring_trigger_done && ring_word > word
          && at_edge >= ring_sent_edge[word] + longint'(events[ring_op][367:360])) begin
        real phase;
        real width;
        ring_trigger_done = 1;
        phase = real'(events[ring_op][383:368]) / 1000.0 + RING_PERIOD_NS / 2.0;
        width = real'(events[ring_op][415:384]) / 1000.0;
        if (trigger == 1) core_pulse(phase, width);
        else ring_pulse(phase, width);
      end
      if (ring_state == 2 && at_edge - ring_wait_since > 400) begin
        if (event_a(ring_op) == CHECK_NO_RESPONSE || trigger == 2) begin
          ring_judge(ring_op, 0);
        end else begin
          fail($sformatf("ring request %04h %04h: no response in 400 ring cycles", events[ring_op][143:128],
                         events[ring_op][159:144]));
        end
        ring_state = 0;
      end
    end

    // send
    ring_in_valid = 0;
    ring_in_data = 16'h0;
    if (ring_state == 0 && ring_queue_head != ring_queue_tail && at_edge >= ring_ready_edge) begin
      ring_op = ring_queue[ring_queue_head % RING_FIFO_DEPTH];
      ring_queue_head++;
      ring_state = 1;
      ring_word = 0;
      ring_aborted = 0;
      ring_trigger_done = 0;
      ring_op_resets = core_resets;
    end
    if (ring_state == 1) begin
      ring_in_valid = 1;
      ring_in_data = events[ring_op][128 + 16 * ring_word +: 16];
      ring_sent_edge[ring_word] = at_edge;
      ring_sent_core[ring_word] = edge_now;
      ring_word++;
      if (ring_word == 4) begin
        ring_state = 2;
        ring_wait_since = at_edge;
      end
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
    core_fall_edge = 0;
    core_release_edge = 0;
    ring_release_edge = 0;
    ring_ready_edge = 1 << 30;
    checking_outputs = 0;
    decisions_checked = 0;
    time_origin = 0;
    for (int cluster = 0; cluster < 256; cluster++) cluster_first[cluster] = -1;
    trace_mode = 1;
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
    beat_drop_mask = 8'hFF;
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

    rst_n = 0;
    ring_rst_n = 0;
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
      end
      begin
        #32.0;
        ring_rst_n = 1;
      end
    join_none

    // the first_edge segment starts where the first_edge core reset ends
    wait (core_release_edge != 0);
    segment_base[0] = core_release_edge;
    epoch_start(core_release_edge);
    @(negedge clk);
    checking_outputs = 1;
    while (!finished) begin
      core_cycle();
      if (ended) begin
        if (!records_outstanding() && ring_queue_head == ring_queue_tail && ring_state == 0) begin
          finished = 1;
        end else if (edge_now + 1 >= end_deadline) begin
          fail("watchdog: the run did not drain");
          finished = 1;
        end
      end
      if (!finished) @(negedge clk);
    end
    conclude();
  end

  initial begin
    @(negedge ring_clk);
    forever begin
      if (!finished) ring_cycle();
      @(negedge ring_clk);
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
