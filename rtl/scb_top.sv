module scb_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  input  logic [7:0]    obs_valid,
  input  logic [511:0]  obs_header,
  input  logic [1023:0] obs_beat,

  input  logic [7:0]    exp_valid,
  output logic [7:0]    exp_ready,
  input  logic [575:0]  exp_header,
  input  logic [255:0]  exp_signature,

  output logic          trace_valid,
  input  logic          trace_ready,
  output logic [127:0]  trace_data,

  output logic [7:0]    status_enabled,
  output logic [7:0]    status_rebuild,
  output logic [7:0]    status_backpressure,
  output logic [7:0]    status_log_full,
  output logic [7:0]    status_dropped,

  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,

  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [67:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [67:0]   scan_out
);

  logic          core_rst_n;
  logic          ring_node_clk;
  logic          ring_sync_rst_n;
  logic          ring_node_rst_n;
  logic [15:0]   timestamp;

  logic [7:0]    channel_obs_valid;
  logic [511:0]  channel_obs_header;
  logic [1023:0] channel_obs_beat;
  logic [7:0]    channel_exp_valid;
  logic [7:0]    channel_exp_ready;
  logic [575:0]  channel_exp_header;
  logic [255:0]  channel_exp_signature;
  logic [7:0]    channel_trace_valid;
  logic [7:0]    channel_trace_ready;
  logic [1023:0] channel_trace_data;
  logic [7:0]    channel_enabled;
  logic [7:0]    channel_rebuild;
  logic [7:0]    channel_backpressure;
  logic [7:0]    channel_log_full;
  logic [7:0]    channel_dropped;

  logic [7:0]    reg_valid;
  logic          reg_write;
  logic [5:0]    reg_address;
  logic [31:0]   reg_write_data;
  logic [7:0]    reg_read_valid;
  logic [255:0]  reg_read_data;

  logic          request;
  logic          request_read;
  logic [3:0]    request_target;
  logic [5:0]    request_index;
  logic [31:0]   request_data;
  logic          ring_reset_pending;
  logic          ring_reset_shown;
  logic          core_reset_echo;
  logic          acknowledge;
  logic [31:0]   response_data;
  logic          core_reset_event;
  logic          ring_reset_seen;

  // resets and ring clock
  scb_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n       (core_rst_n)
  );

  scb_clock_mux u_ring_clock_mux (
    .func_clk  (ring_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .out_clk   (ring_node_clk)
  );

  scb_reset_sync u_ring_reset (
    .clk         (ring_node_clk),
    .rst_n_async (ring_rst_n),
    .rst_n       (ring_sync_rst_n)
  );

  // in test mode the ring node runs on clk and takes the core reset with it
  assign ring_node_rst_n = test_mode ? core_rst_n : ring_sync_rst_n;

  // the core side takes the ring side as in reset from the moment ring_rst_n falls, because the
  // ring node runs two ring_clk edges on its power-up state before its synchronizer asserts
  assign ring_reset_shown = ring_reset_pending | (~test_mode & ~(ring_rst_n & ring_sync_rst_n));

  // west edge
  scb_obs_ports u_obs_ports (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .obs_valid          (obs_valid),
    .obs_header         (obs_header),
    .obs_beat           (obs_beat),
    .channel_obs_valid  (channel_obs_valid),
    .channel_obs_header (channel_obs_header),
    .channel_obs_beat   (channel_obs_beat)
  );

  // north edge
  scb_exp_ports u_exp_ports (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .exp_valid             (exp_valid),
    .exp_ready             (exp_ready),
    .exp_header            (exp_header),
    .exp_signature         (exp_signature),
    .channel_exp_valid     (channel_exp_valid),
    .channel_exp_ready     (channel_exp_ready),
    .channel_exp_header    (channel_exp_header),
    .channel_exp_signature (channel_exp_signature)
  );

  scb_timestamp u_timestamp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .timestamp (timestamp)
  );

  scb_ring_node u_ring_node (
    .clk                (ring_node_clk),
    .rst_n              (ring_node_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .request            (request),
    .request_read       (request_read),
    .request_target     (request_target),
    .request_index      (request_index),
    .request_data       (request_data),
    .ring_reset_pending (ring_reset_pending),
    .core_reset_echo    (core_reset_echo),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .core_reset_event   (core_reset_event),
    .ring_reset_seen    (ring_reset_seen)
  );

  scb_reg_master u_reg_master (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .timestamp          (timestamp),
    .request            (request),
    .request_read       (request_read),
    .request_target     (request_target),
    .request_index      (request_index),
    .request_data       (request_data),
    .ring_reset_pending (ring_reset_shown),
    .core_reset_echo    (core_reset_echo),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .core_reset_event   (core_reset_event),
    .ring_reset_seen    (ring_reset_seen),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_valid     (reg_read_valid),
    .reg_read_data      (reg_read_data)
  );

  // east edge
  scb_trace_merge u_trace_merge (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .channel_trace_valid (channel_trace_valid),
    .channel_trace_ready (channel_trace_ready),
    .channel_trace_data  (channel_trace_data),
    .trace_valid         (trace_valid),
    .trace_ready         (trace_ready),
    .trace_data          (trace_data)
  );

  scb_status u_status (
    .clk                  (clk),
    .channel_enabled      (channel_enabled),
    .channel_rebuild      (channel_rebuild),
    .channel_backpressure (channel_backpressure),
    .channel_log_full     (channel_log_full),
    .channel_dropped      (channel_dropped),
    .status_enabled       (status_enabled),
    .status_rebuild       (status_rebuild),
    .status_backpressure  (status_backpressure),
    .status_log_full      (status_log_full),
    .status_dropped       (status_dropped)
  );

  // top chains are stitched after placement
  assign scan_out[3:0] = 4'd0;

  // channels
  scb_channel u_channel_0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .timestamp           (timestamp),
    .obs_valid           (channel_obs_valid[0]),
    .obs_header          (channel_obs_header[63:0]),
    .obs_beat            (channel_obs_beat[127:0]),
    .exp_valid           (channel_exp_valid[0]),
    .exp_ready           (channel_exp_ready[0]),
    .exp_header          (channel_exp_header[71:0]),
    .exp_signature       (channel_exp_signature[31:0]),
    .trace_valid         (channel_trace_valid[0]),
    .trace_ready         (channel_trace_ready[0]),
    .trace_data          (channel_trace_data[127:0]),
    .reg_valid           (reg_valid[0]),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_read_valid      (reg_read_valid[0]),
    .reg_read_data       (reg_read_data[31:0]),
    .status_enabled      (channel_enabled[0]),
    .status_rebuild      (channel_rebuild[0]),
    .status_backpressure (channel_backpressure[0]),
    .status_log_full     (channel_log_full[0]),
    .status_dropped      (channel_dropped[0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[11:4]),
    .scan_out            (scan_out[11:4])
  );

  scb_channel u_channel_1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .timestamp           (timestamp),
    .obs_valid           (channel_obs_valid[1]),
    .obs_header          (channel_obs_header[127:64]),
    .obs_beat            (channel_obs_beat[255:128]),
    .exp_valid           (channel_exp_valid[1]),
    .exp_ready           (channel_exp_ready[1]),
    .exp_header          (channel_exp_header[143:72]),
    .exp_signature       (channel_exp_signature[63:32]),
    .trace_valid         (channel_trace_valid[1]),
    .trace_ready         (channel_trace_ready[1]),
    .trace_data          (channel_trace_data[255:128]),
    .reg_valid           (reg_valid[1]),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_read_valid      (reg_read_valid[1]),
    .reg_read_data       (reg_read_data[63:32]),
    .status_enabled      (channel_enabled[1]),
    .status_rebuild      (channel_rebuild[1]),
    .status_backpressure (channel_backpressure[1]),
    .status_log_full     (channel_log_full[1]),
    .status_dropped      (channel_dropped[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[19:12]),
    .scan_out            (scan_out[19:12])
  );

  scb_channel u_channel_2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .timestamp           (timestamp),
    .obs_valid           (channel_obs_valid[2]),
    .obs_header          (channel_obs_header[191:128]),
    .obs_beat            (channel_obs_beat[383:256]),
    .exp_valid           (channel_exp_valid[2]),
    .exp_ready           (channel_exp_ready[2]),
    .exp_header          (channel_exp_header[215:144]),
    .exp_signature       (channel_exp_signature[95:64]),
    .trace_valid         (channel_trace_valid[2]),
    .trace_ready         (channel_trace_ready[2]),
    .trace_data          (channel_trace_data[383:256]),
    .reg_valid           (reg_valid[2]),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_read_valid      (reg_read_valid[2]),
    .reg_read_data       (reg_read_data[95:64]),
    .status_enabled      (channel_enabled[2]),
    .status_rebuild      (channel_rebuild[2]),
    .status_backpressure (channel_backpressure[2]),
    .status_log_full     (channel_log_full[2]),
    .status_dropped      (channel_dropped[2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[27:20]),
    .scan_out            (scan_out[27:20])
  );

  scb_channel u_channel_3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .timestamp           (timestamp),
    .obs_valid           (channel_obs_valid[3]),
    .obs_header          (channel_obs_header[255:192]),
    .obs_beat            (channel_obs_beat[511:384]),
    .exp_valid           (channel_exp_valid[3]),
    .exp_ready           (channel_exp_ready[3]),
    .exp_header          (channel_exp_header[287:216]),
    .exp_signature       (channel_exp_signature[127:96]),
    .trace_valid         (channel_trace_valid[3]),
    .trace_ready         (channel_trace_ready[3]),
    .trace_data          (channel_trace_data[511:384]),
    .reg_valid           (reg_valid[3]),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_read_valid      (reg_read_valid[3]),
    .reg_read_data       (reg_read_data[127:96]),
    .status_enabled      (channel_enabled[3]),
    .status_rebuild      (channel_rebuild[3]),
    .status_backpressure (channel_backpressure[3]),
    .status_log_full     (channel_log_full[3]),
    .status_dropped      (channel_dropped[3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[35:28]),
    .scan_out            (scan_out[35:28])
  );

  scb_channel u_channel_4 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .timestamp           (timestamp),
    .obs_valid           (channel_obs_valid[4]),
    .obs_header          (channel_obs_header[319:256]),
    .obs_beat            (channel_obs_beat[639:512]),
    .exp_valid           (channel_exp_valid[4]),
    .exp_ready           (channel_exp_ready[4]),
    .exp_header          (channel_exp_header[359:288]),
    .exp_signature       (channel_exp_signature[159:128]),
    .trace_valid         (channel_trace_valid[4]),
    .trace_ready         (channel_trace_ready[4]),
    .trace_data          (channel_trace_data[639:512]),
    .reg_valid           (reg_valid[4]),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_read_valid      (reg_read_valid[4]),
    .reg_read_data       (reg_read_data[159:128]),
    .status_enabled      (channel_enabled[4]),
    .status_rebuild      (channel_rebuild[4]),
    .status_backpressure (channel_backpressure[4]),
    .status_log_full     (channel_log_full[4]),
    .status_dropped      (channel_dropped[4]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[43:36]),
    .scan_out            (scan_out[43:36])
  );

  scb_channel u_channel_5 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .timestamp           (timestamp),
    .obs_valid           (channel_obs_valid[5]),
    .obs_header          (channel_obs_header[383:320]),
    .obs_beat            (channel_obs_beat[767:640]),
    .exp_valid           (channel_exp_valid[5]),
    .exp_ready           (channel_exp_ready[5]),
    .exp_header          (channel_exp_header[431:360]),
    .exp_signature       (channel_exp_signature[191:160]),
    .trace_valid         (channel_trace_valid[5]),
    .trace_ready         (channel_trace_ready[5]),
    .trace_data          (channel_trace_data[767:640]),
    .reg_valid           (reg_valid[5]),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_read_valid      (reg_read_valid[5]),
    .reg_read_data       (reg_read_data[191:160]),
    .status_enabled      (channel_enabled[5]),
    .status_rebuild      (channel_rebuild[5]),
    .status_backpressure (channel_backpressure[5]),
    .status_log_full     (channel_log_full[5]),
    .status_dropped      (channel_dropped[5]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[51:44]),
    .scan_out            (scan_out[51:44])
  );

  scb_channel u_channel_6 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .timestamp           (timestamp),
    .obs_valid           (channel_obs_valid[6]),
    .obs_header          (channel_obs_header[447:384]),
    .obs_beat            (channel_obs_beat[895:768]),
    .exp_valid           (channel_exp_valid[6]),
    .exp_ready           (channel_exp_ready[6]),
    .exp_header          (channel_exp_header[503:432]),
    .exp_signature       (channel_exp_signature[223:192]),
    .trace_valid         (channel_trace_valid[6]),
    .trace_ready         (channel_trace_ready[6]),
    .trace_data          (channel_trace_data[895:768]),
    .reg_valid           (reg_valid[6]),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_read_valid      (reg_read_valid[6]),
    .reg_read_data       (reg_read_data[223:192]),
    .status_enabled      (channel_enabled[6]),
    .status_rebuild      (channel_rebuild[6]),
    .status_backpressure (channel_backpressure[6]),
    .status_log_full     (channel_log_full[6]),
    .status_dropped      (channel_dropped[6]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[59:52]),
    .scan_out            (scan_out[59:52])
  );

  scb_channel u_channel_7 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .timestamp           (timestamp),
    .obs_valid           (channel_obs_valid[7]),
    .obs_header          (channel_obs_header[511:448]),
    .obs_beat            (channel_obs_beat[1023:896]),
    .exp_valid           (channel_exp_valid[7]),
    .exp_ready           (channel_exp_ready[7]),
    .exp_header          (channel_exp_header[575:504]),
    .exp_signature       (channel_exp_signature[255:224]),
    .trace_valid         (channel_trace_valid[7]),
    .trace_ready         (channel_trace_ready[7]),
    .trace_data          (channel_trace_data[1023:896]),
    .reg_valid           (reg_valid[7]),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_read_valid      (reg_read_valid[7]),
    .reg_read_data       (reg_read_data[255:224]),
    .status_enabled      (channel_enabled[7]),
    .status_rebuild      (channel_rebuild[7]),
    .status_backpressure (channel_backpressure[7]),
    .status_log_full     (channel_log_full[7]),
    .status_dropped      (channel_dropped[7]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[67:60]),
    .scan_out            (scan_out[67:60])
  );

endmodule
