module scb_check
  import scb_channel_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,

  input  logic                  obs_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           obs_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0]          obs_beat,

  output logic                  lookup_valid,
  output logic                  framing_valid,
  output logic [KEY_BITS-1:0]   key,
  output logic [1:0]            resp,
  output logic                  dir,
  output logic [2:0]            response_number,

  input  logic                  context_valid,
  input  logic                  context_matched,
  input  logic [2:0]            context_number,
  input  logic [ENTRY_BITS-1:0] context_entry,

  output logic                  record_valid,
  output logic [127:0]          record,
  output logic                  beat_dropped,
  output logic                  check_passed,
  output logic                  response_open
);

  // final: number, signature, count, resp, dir, truncated
  localparam int FINAL_BITS = 3 + 32 + 9 + 2 + 1 + 1;
  // context: number, matched, entry
  localparam int CONTEXT_BITS = 3 + 1 + ENTRY_BITS;

  logic                 l0_valid;
  logic [56:0]          l0_header;
  logic [127:0]         l0_beat;
  logic                 l0_clk;
  logic                 l0_first;
  logic                 l0_last;

  logic                 accept;
  logic                 first;
  logic                 continuing;
  logic                 taken;
  logic                 previous_first;
  logic [2:0]           number;
  logic                 looked_up;
  logic [8:0]           count;
  logic [8:0]           count_next;
  logic [1:0]           last_resp;
  logic                 last_dir;

  logic                 c2_valid;
  logic                 c2_first;
  logic                 c2_last;
  logic                 c2_truncate;
  logic                 c2_checked;
  logic [2:0]           c2_number;
  logic [8:0]           c2_count;
  logic [1:0]           c2_resp;
  logic                 c2_dir;
  logic [2:0]           c2_old_number;
  logic [8:0]           c2_old_count;
  logic [1:0]           c2_old_resp;
  logic                 c2_old_dir;
  logic                 c2_clk;
  logic                 c2_young;
  logic [31:0]          signature;
  logic [31:0]          folded;

  logic                 push_truncated;
  logic                 push_last;
  logic [FINAL_BITS-1:0] truncated_final;
  logic [FINAL_BITS-1:0] last_final;
  logic [1:0][FINAL_BITS-1:0] finals;
  logic [1:0][FINAL_BITS-1:0] finals_next;
  logic [1:0][FINAL_BITS-1:0] finals_kept;
  logic [1:0][FINAL_BITS-1:0] finals_popped;
  logic [FINAL_BITS-1:0] first_final;
  logic [1:0]           final_count;
  logic [1:0]           final_count_next;
  logic [1:0][CONTEXT_BITS-1:0] contexts;
  logic [1:0][CONTEXT_BITS-1:0] contexts_next;
  logic [1:0][CONTEXT_BITS-1:0] contexts_kept;
  logic [1:0][CONTEXT_BITS-1:0] contexts_popped;
  logic [CONTEXT_BITS-1:0] new_context;
  logic [1:0]           context_count;
  logic [1:0]           context_count_next;
  logic                 final_clk;
  logic                 context_clk;
  logic                 record_clk;
  logic                 enable_was;
  logic                 fell;
  logic                 final_young;
  logic                 drop_final;
  logic                 drop_context;
  logic [2:0]           tail_number;

  logic [FINAL_BITS-1:0]   final_head;
  logic [CONTEXT_BITS-1:0] context_head;
  logic                 both;
  logic                 pair;
  logic                 context_older;
  logic                 pop_final;
  logic                 pop_context;
  logic [2:0]           head_distance;
  logic [ENTRY_BITS-1:0] expected;
  logic [31:0]          observed_signature;
  logic [8:0]           observed_count;
  logic [1:0]           observed_resp;
  logic                 observed_dir;
  logic                 sig_bad;
  logic                 resp_bad;
  logic                 len_bad;
  logic                 mismatch;

  // l0 input register
  scb_clock_gate u_l0_gate (
    .clk       (clk),
    .enable    (obs_valid),
    .scan_en   (scan_en),
    .gated_clk (l0_clk)
  );

  always_ff @(posedge l0_clk) begin
    l0_header <= obs_header[56:0];
    l0_beat <= obs_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l0_valid <= 1'b0;
    end else begin
      l0_valid <= obs_valid;
    end
  end

  assign l0_first = l0_header[55];
  assign l0_last = l0_header[56];

  // l1 response framing
  assign accept = l0_valid & enable;
  assign first = accept & l0_first;
  assign continuing = accept & !l0_first & response_open;
  assign taken = first | continuing;
  assign beat_dropped = accept & !l0_first & !response_open;

  assign lookup_valid = first & !previous_first;
  assign framing_valid = first & previous_first;
  assign key = l0_header[KEY_BITS-1:0];
  assign resp = l0_header[53:52];
  assign dir = l0_header[54];

  // the count stops at 256, which can never equal len
  always_comb begin
    if (first) begin
      count_next = 9'd1;
    end else if (count[8]) begin
      count_next = count;
    end else begin
      count_next = count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      response_open <= 1'b0;
      previous_first <= 1'b0;
    end else begin
      previous_first <= first;
      if (taken) begin
        response_open <= !l0_last;
      end
    end
  end

  assign response_number = number + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      number <= 3'd0;
    end else if (first) begin
      number <= response_number;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      count <= count_next;
      last_resp <= resp;
      last_dir <= dir;
    end
    if (first) begin
      looked_up <= lookup_valid;
    end
  end

  // c2 signature fold and final values
  scb_crc32 u_crc (
    .clk       (clk),
    .scan_en   (scan_en),
    .load_term (taken),
    .beat      (l0_beat),
    .fold      (c2_valid),
    .restart   (c2_first),
    .state     (signature),
    .folded    (folded)
  );

  scb_clock_gate u_c2_gate (
    .clk       (clk),
    .enable    (taken),
    .scan_en   (scan_en),
    .gated_clk (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_first <= first;
    c2_last <= l0_last;
    c2_truncate <= first & response_open & looked_up;
    c2_checked <= first ? lookup_valid : looked_up;
    c2_number <= first ? response_number : number;
    c2_count <= count_next;
    c2_resp <= resp;
    c2_dir <= dir;
    c2_old_number <= number;
    c2_old_count <= count;
    c2_old_resp <= last_resp;
    c2_old_dir <= last_dir;
    c2_young <= previous_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= taken;
    end
  end

  // disable: the first cycle with the enable low drops what the fall
  // discards. lookups whose first beat reached l0 in the last two enabled
  // cycles are undecided, so the finals of their responses are not pushed
  // or are taken back, and the context of the open response is taken back.
  // closed responses with decided lookups are still checked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_was <= 1'b0;
      final_young <= 1'b0;
    end else begin
      enable_was <= enable;
      final_young <= push_last & c2_first;
    end
  end

  assign fell = enable_was & !enable;

  // a first beat that is also a last beat can close two responses at once
  assign push_truncated = c2_valid & c2_truncate & !(fell & c2_young);
  assign push_last = c2_valid & c2_last & c2_checked & !(fell & (c2_first | c2_young));
  assign truncated_final = {c2_old_number, signature, c2_old_count, c2_old_resp, c2_old_dir, 1'b1};
  assign last_final = {c2_number, folded, c2_count, c2_resp, c2_dir, 1'b0};

  // pairing by response number
  assign final_head = finals[0];
  assign context_head = contexts[0];
  assign head_distance = final_head[FINAL_BITS-1 -: 3] - context_head[CONTEXT_BITS-1 -: 3];
  assign both = (final_count != 2'd0) & (context_count != 2'd0);
  assign pair = both & (head_distance == 3'd0);
  assign context_older = head_distance < 3'd4;
  assign pop_final = pair | (both & !pair & !context_older);
  assign pop_context = pair | (both & !pair & context_older);

  // each slot is chosen for both outcomes of the pop, and the pop, which
  // comes late from the pairing compare, picks between them last
  assign first_final = push_truncated ? truncated_final : last_final;
  assign new_context = {context_number, context_matched, context_entry};

  always_comb begin
    case (final_count)
      2'd0: begin
        finals_kept[0] = first_final;
        finals_kept[1] = last_final;
      end
      2'd1: begin
        finals_kept[0] = finals[0];
        finals_kept[1] = first_final;
      end
      default: begin
        finals_kept = finals;
      end
    endcase
    if (final_count == 2'd2) begin
      finals_popped[0] = finals[1];
      finals_popped[1] = first_final;
    end else begin
      finals_popped[0] = first_final;
      finals_popped[1] = last_final;
    end
  end

  always_comb begin
    contexts_kept = contexts;
    if (context_count == 2'd0) begin
      contexts_kept[0] = new_context;
    end
    if (context_count == 2'd1) begin
      contexts_kept[1] = new_context;
    end
    contexts_popped[0] = (context_count == 2'd2) ? contexts[1] : new_context;
    contexts_popped[1] = new_context;
  end

  assign finals_next = pop_final ? finals_popped : finals_kept;
  assign contexts_next = pop_context ? contexts_popped : contexts_kept;
  // no final is pushed in the cycle that takes one back
  assign drop_final = fell & final_young;
  assign tail_number = (context_count == 2'd2) ? contexts[1][CONTEXT_BITS-1 -: 3] : contexts[0][CONTEXT_BITS-1 -: 3];
  assign drop_context = fell & response_open & (context_count != 2'd0) & (tail_number == number);

  assign final_count_next = final_count - 2'(pop_final) + 2'(push_truncated) + 2'(push_last) - 2'(drop_final);
  assign context_count_next = context_count - 2'(pop_context) + 2'(context_valid) - 2'(drop_context);

  scb_clock_gate u_final_gate (
    .clk       (clk),
    .enable    (pop_final | push_truncated | push_last),
    .scan_en   (scan_en),
    .gated_clk (final_clk)
  );

  scb_clock_gate u_context_gate (
    .clk       (clk),
    .enable    (pop_context | context_valid),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  always_ff @(posedge final_clk) begin
    finals <= finals_next;
  end

  always_ff @(posedge context_clk) begin
    contexts <= contexts_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_count <= 2'd0;
      context_count <= 2'd0;
    end else begin
      final_count <= final_count_next;
      context_count <= context_count_next;
    end
  end

  // compare
  assign expected = context_head[ENTRY_BITS-1:0];
  assign observed_signature = final_head[FINAL_BITS-4 -: 32];
  assign observed_count = final_head[12:4];
  assign observed_resp = final_head[3:2];
  assign observed_dir = final_head[1];

  assign sig_bad = observed_signature != expected[ENTRY_SIGNATURE +: 32];
  assign resp_bad = (observed_resp != expected[ENTRY_RESP +: 2]) | (observed_dir != expected[ENTRY_DIR]);
  assign len_bad = final_head[0] | (observed_count != {1'b0, expected[ENTRY_LEN +: 8]});
  assign mismatch = sig_bad | resp_bad | len_bad;
  assign check_passed = pair & context_head[ENTRY_BITS] & !mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= pair & context_head[ENTRY_BITS] & mismatch;
    end
  end

  scb_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (pair),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= make_record(KIND_MISMATCH, sig_bad, resp_bad, len_bad, 1'b0,
                          expected[ENTRY_TIME +: 16], observed_signature,
                          observed_count[8] ? 8'hFF : observed_count[7:0],
                          observed_resp, observed_dir, expected[KEY_BITS-1:0]);
  end

endmodule
