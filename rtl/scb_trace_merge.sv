module scb_trace_merge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    channel_trace_valid,
  output logic [7:0]    channel_trace_ready,
  input  logic [1023:0] channel_trace_data,
  output logic          trace_valid,
  input  logic          trace_ready,
  output logic [127:0]  trace_data
);

  logic [7:0]   head_valid;
  logic [127:0] head_record [8];
  logic [7:0]   grant;
  logic [2:0]   grant_index;
  logic [2:0]   last_grant;
  logic [2:0]   candidate;
  logic [127:0] selected;
  logic         out_load;
  logic         out_take;
  logic         out_clk;

  // output register
  assign out_load = ~trace_valid | trace_ready;
  assign out_take = out_load & (|head_valid);

  // per-channel slices
  for (genvar c = 0; c < 8; c++) begin : g_slice
    logic [127:0] main_record;
    logic [127:0] skid_record;
    logic         main_valid;
    logic         skid_valid;
    logic         ready;
    logic         in_fire;
    logic         main_free;
    logic         main_load;
    logic         skid_load;
    logic         main_valid_next;
    logic         skid_valid_next;
    logic         main_clk;
    logic         skid_clk;

    assign in_fire = channel_trace_valid[c] & ready;
    assign main_free = ~main_valid | (out_take & grant[c]);
    assign main_load = main_free & (skid_valid | in_fire);
    assign skid_load = in_fire & (skid_valid | ~main_free);
    assign main_valid_next = main_free ? (skid_valid | in_fire) : 1'b1;
    assign skid_valid_next = main_free ? (skid_valid & in_fire) : (skid_valid | in_fire);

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
      main_record <= skid_valid ? skid_record : channel_trace_data[128*c +: 128];
    end

    always_ff @(posedge skid_clk) begin
      skid_record <= channel_trace_data[128*c +: 128];
    end

    assign channel_trace_ready[c] = ready;
    assign head_valid[c] = main_valid;
    assign head_record[c] = main_record;
  end

  // round-robin choice, starting after the last channel served
  always_comb begin
    grant = 8'd0;
    grant_index = last_grant;
    for (int step = 8; step >= 1; step--) begin
      candidate = last_grant + step[2:0];
      if (head_valid[candidate]) begin
        grant = 8'd1 << candidate;
        grant_index = candidate;
      end
    end
  end

  always_comb begin
    selected = 128'd0;
    for (int c = 0; c < 8; c++) begin
      selected = selected | (head_record[c] & {128{grant[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_valid <= 1'b0;
      last_grant <= 3'd0;
    end else begin
      if (out_load) begin
        trace_valid <= |head_valid;
      end
      if (out_take) begin
        last_grant <= grant_index;
      end
    end
  end

  scb_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_take),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    trace_data <= {selected[127:9], grant_index, selected[5:0]};
  end

endmodule
