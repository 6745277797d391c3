module scb_channel_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [5:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_read_valid,
  output logic [31:0] reg_read_data,

  output logic [15:0] polynomial,
  output logic [14:0] timeout,
  output logic        clear_all,
  output logic        flush,
  output logic        polynomial_load,
  output logic [15:0] load_polynomial,

  output logic        enabled,
  output logic        enabled_next,
  input  logic        rebuild,
  input  logic        rebuild_next,
  input  logic        backpressure,
  input  logic        log_full,
  input  logic        log_empty,
  input  logic        response_open,

  input  logic        insert_count,
  input  logic        match_count,
  input  logic        mismatch_count,
  input  logic [1:0]  unmatched_count,
  input  logic        timeout_count,
  input  logic        beat_drop_count,
  input  logic [2:0]  record_drop_count,
  input  logic        discard_count,

  output logic        status_enabled,
  output logic        status_rebuild,
  output logic        status_backpressure,
  output logic        status_log_full,
  output logic        status_dropped
);

  localparam logic [5:0] CONTROL = 6'd0;
  localparam logic [5:0] COMMAND = 6'd1;
  localparam logic [5:0] POLYNOMIAL = 6'd2;
  localparam logic [5:0] TIMEOUT = 6'd3;
  localparam logic [5:0] STATUS = 6'd4;
  localparam logic [2:0] BEAT_DROPS = 3'd5;
  localparam logic [2:0] RECORD_DROPS = 3'd6;
  localparam logic [2:0] DISCARDS = 3'd7;

  logic                 request;
  logic                 write;
  logic [5:0]           address;
  logic [31:0]          write_data;
  logic                 request_clk;
  logic                 flush_request;
  logic                 polynomial_request;
  logic                 write_access;
  logic [14:0]          clamped;
  logic                 control_enable;
  logic                 control_enable_next;
  logic                 read_pending;
  logic [5:0]           read_address;
  logic                 read_is_write;
  logic [31:0]          read_value;
  logic [7:0][31:0]     counter;
  logic [7:0][2:0]      increment;

  // input registers
  scb_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (reg_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write <= reg_write;
    address <= reg_address;
    write_data <= reg_write_data;
  end

  // flush and polynomial writes are decoded ahead of the input register,
  // because the clear they start reaches every valid bit in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      flush_request <= 1'b0;
      polynomial_request <= 1'b0;
    end else begin
      request <= reg_valid;
      flush_request <= reg_valid & reg_write & (reg_address == COMMAND) & reg_write_data[0];
      polynomial_request <= reg_valid & reg_write & (reg_address == POLYNOMIAL);
    end
  end

  // writes
  assign write_access = request & write;
  assign flush = flush_request & !control_enable;
  assign polynomial_load = polynomial_request & !control_enable;
  assign load_polynomial = write_data[15:0];
  assign clear_all = flush | polynomial_load;

  always_comb begin
    if (write_data == 32'd0) begin
      clamped = 15'd1;
    end else if (write_data > 32'd30720) begin
      clamped = 15'd30720;
    end else begin
      clamped = write_data[14:0];
    end
  end

  assign control_enable_next = (write_access & (address == CONTROL)) ? write_data[0] : control_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      polynomial <= 16'h1021;
      timeout <= 15'h4000;
    end else if (write_access) begin
      control_enable <= control_enable_next;
      if (polynomial_load) begin
        polynomial <= write_data[15:0];
      end
      if (address == TIMEOUT) begin
        timeout <= clamped;
      end
    end
  end

  // the effective enable has its own register, which always equals
  // control_enable & !rebuild, to keep the AND out of its wide fanout
  assign enabled_next = control_enable_next & !rebuild_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= enabled_next;
    end
  end

  // counters 8 to 15
  assign increment[0] = 3'(insert_count);
  assign increment[1] = 3'(match_count);
  assign increment[2] = 3'(mismatch_count);
  assign increment[3] = 3'(unmatched_count);
  assign increment[4] = 3'(timeout_count);
  assign increment[5] = 3'(beat_drop_count);
  assign increment[6] = record_drop_count;
  assign increment[7] = 3'(discard_count);

  // events are added one edge late so that late decisions stay out of the adders
  for (genvar index = 0; index < 8; index++) begin : g_counter
    logic        clear;
    logic [2:0]  pending;
    logic        counter_clk;
    logic [31:0] value;

    assign clear = write_access & (address == 6'(8 + index));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= 3'd0;
      end else begin
        pending <= increment[index];
      end
    end

    scb_clock_gate u_gate (
      .clk       (clk),
      .enable    (clear | (pending != 3'd0) | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'(pending);
      end
    end

    assign counter[index] = value;
  end

  // reads, one cycle to select and one to the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      read_address <= address;
      read_is_write <= write;
    end
  end

  always_comb begin
    case (read_address)
      CONTROL: read_value = {31'd0, control_enable};
      POLYNOMIAL: read_value = {16'd0, polynomial};
      TIMEOUT: read_value = {17'd0, timeout};
      STATUS: read_value = {26'd0, response_open, log_empty, log_full, backpressure, rebuild, enabled};
      6'd8, 6'd9, 6'd10, 6'd11, 6'd12, 6'd13, 6'd14, 6'd15: read_value = counter[read_address[2:0]];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_read_valid <= 1'b0;
      reg_read_data <= 32'd0;
    end else begin
      reg_read_valid <= read_pending;
      reg_read_data <= (read_pending & !read_is_write) ? read_value : 32'd0;
    end
  end

  // status outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_enabled <= 1'b0;
      status_rebuild <= 1'b0;
      status_backpressure <= 1'b0;
      status_log_full <= 1'b0;
      status_dropped <= 1'b0;
    end else begin
      status_enabled <= enabled;
      status_rebuild <= rebuild;
      status_backpressure <= backpressure;
      status_log_full <= log_full;
      status_dropped <= (counter[BEAT_DROPS] != 32'd0) | (counter[RECORD_DROPS] != 32'd0) | (counter[DISCARDS] != 32'd0);
    end
  end

endmodule
