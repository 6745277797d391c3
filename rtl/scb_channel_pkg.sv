package scb_channel_pkg;

  localparam int KEY_BITS = 52;
  localparam int TABLE_BITS = KEY_BITS * 16;

  // entry layout, bits [127:111] are always zero
  localparam int ENTRY_BITS = 111;
  localparam int ENTRY_SIGNATURE = 52;
  localparam int ENTRY_RESP = 84;
  localparam int ENTRY_LEN = 86;
  localparam int ENTRY_DIR = 94;
  localparam int ENTRY_TIME = 95;

  localparam logic [1:0] KIND_MISMATCH = 2'd0;
  localparam logic [1:0] KIND_UNMATCHED = 2'd1;
  localparam logic [1:0] KIND_TIMEOUT = 2'd2;

  localparam logic [15:0] DEFAULT_POLYNOMIAL = 16'h1021;
  localparam logic [31:0] SIGNATURE_POLYNOMIAL = 32'h04C11DB7;

  function automatic logic [15:0] remainder_step(input logic [15:0] remainder, input logic [15:0] polynomial);
    return {remainder[14:0], 1'b0} ^ (remainder[15] ? polynomial : 16'h0000);
  endfunction

  // x^(16+i) mod P for key bit i, entry i in bits [16*i+15:16*i]
  function automatic logic [TABLE_BITS-1:0] default_remainders();
    logic [TABLE_BITS-1:0] table_bits;
    logic [15:0] remainder;
    remainder = DEFAULT_POLYNOMIAL;
    for (int i = 0; i < KEY_BITS; i++) begin
      table_bits[16*i +: 16] = remainder;
      remainder = remainder_step(remainder, DEFAULT_POLYNOMIAL);
    end
    return table_bits;
  endfunction

  function automatic logic [31:0] signature_beat(input logic [31:0] state, input logic [127:0] beat);
    logic [31:0] result;
    result = state;
    for (int i = 127; i >= 0; i--) begin
      result = {result[30:0], 1'b0} ^ ((result[31] ^ beat[i]) ? SIGNATURE_POLYNOMIAL : 32'h0);
    end
    return result;
  endfunction

  // row j selects the beat bits whose XOR gives bit j of the data term
  function automatic logic [32*128-1:0] signature_beat_rows();
    logic [32*128-1:0] rows;
    logic [31:0] column;
    for (int i = 0; i < 128; i++) begin
      column = signature_beat(32'h0, 128'(1) << i);
      for (int j = 0; j < 32; j++) begin
        rows[128*j + i] = column[j];
      end
    end
    return rows;
  endfunction

  // row j selects the state bits whose XOR gives bit j of the state after 128 zero bits
  function automatic logic [32*32-1:0] signature_state_rows();
    logic [32*32-1:0] rows;
    logic [31:0] column;
    for (int k = 0; k < 32; k++) begin
      column = signature_beat(32'(1) << k, 128'h0);
      for (int j = 0; j < 32; j++) begin
        rows[32*j + k] = column[j];
      end
    end
    return rows;
  endfunction

  function automatic logic [127:0] make_record(
    input logic [1:0]          kind,
    input logic                sig_bad,
    input logic                resp_bad,
    input logic                len_bad,
    input logic                framing,
    input logic [15:0]         event_time,
    input logic [31:0]         signature,
    input logic [7:0]          count,
    input logic [1:0]          resp,
    input logic                dir,
    input logic [KEY_BITS-1:0] key
  );
    return {key, 1'b0, dir, resp, count, signature, event_time, 7'd0, 3'd0, framing, len_bad, resp_bad, sig_bad, kind};
  endfunction

endpackage
