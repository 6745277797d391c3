module scb_hash_table
  import scb_channel_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  load,
  input  logic [15:0]           load_polynomial,
  input  logic [15:0]           polynomial,
  output logic [TABLE_BITS-1:0] remainders,
  output logic                  busy,
  output logic                  busy_next
);

  localparam logic [TABLE_BITS-1:0] DEFAULT_TABLE = default_remainders();

  logic [15:0] generator;
  logic [5:0]  step;
  logic        table_clk;

  assign busy_next = load | (busy & (step != 6'(KEY_BITS - 1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else begin
      busy <= busy_next;
      if (load) begin
        step <= '0;
      end else if (busy) begin
        step <= step + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      generator <= load_polynomial;
    end else if (busy) begin
      generator <= remainder_step(generator, polynomial);
    end
  end

  // the table shifts down one entry a cycle, entry 51 taking the next remainder
  scb_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (busy | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      remainders <= DEFAULT_TABLE;
    end else begin
      remainders <= {generator, remainders[TABLE_BITS-1:16]};
    end
  end

endmodule
