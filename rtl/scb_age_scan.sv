module scb_age_scan #(
  parameter int NUM_BANKS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [14:0]                timeout,
  input  logic [15:0]                time_ahead,

  input  logic                       lookup_read,
  output logic [6:0]                 scan_index,
  output logic                       squash,

  input  logic [NUM_BANKS-1:0][15:0] entry_time,
  output logic [NUM_BANKS-1:0]       expired,

  input  logic                       decide,
  input  logic [6:0]                 decide_index,
  input  logic [NUM_BANKS-1:0]       found
);

  localparam int STEP_BITS = $clog2(NUM_BANKS + 1);

  logic [15:0] oldest_fresh;
  logic [15:0] newest_expired;
  logic        window_wraps;
  logic [6:0]  next_index;
  logic        revisit;
  logic [STEP_BITS-1:0] revisits;

  // expired insert times form the circular window from decision time + 1 up
  // to decision time - timeout - 1, set up a cycle ahead of the read data
  always_ff @(posedge clk) begin
    oldest_fresh <= time_ahead + 16'd1;
    newest_expired <= time_ahead - {1'b0, timeout} - 16'd1;
    window_wraps <= (time_ahead + 16'd1) > (time_ahead - {1'b0, timeout} - 16'd1);
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_expired
    logic above;
    logic below;
    assign above = entry_time[bank] >= oldest_fresh;
    assign below = entry_time[bank] <= newest_expired;
    assign expired[bank] = window_wraps ? (above | below) : (above & below);
  end

  // the revisit is decided from the registered read result, without the
  // live bits, so that the index can be read again two cycles after the last read
  assign revisit = decide & (|found) & (revisits != STEP_BITS'(NUM_BANKS));
  assign squash = revisit;
  assign scan_index = revisit ? decide_index : next_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= 7'd0;
    end else if (lookup_read) begin
      next_index <= scan_index;
    end else begin
      next_index <= scan_index + 7'd1;
    end
  end

  // the index is left after NUM_BANKS + 1 steps even if its last read found
  // an expired entry, because inserts that keep refilling it would hold the
  // scanner there for good
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      revisits <= '0;
    end else if (decide) begin
      revisits <= revisit ? revisits + STEP_BITS'(1) : '0;
    end
  end

endmodule
