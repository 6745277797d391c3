module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  bit          free_clocks;

  // each port clock comes from a gate that opens on that port's enable, so an
  // edge with the enable low means a broken gate. scan shift opens every gate
  // and passes +sram_free_clocks to turn this off
  initial free_clocks = $test$plusargs("sram_free_clocks");

  always @(posedge wclk) begin
    if (!free_clocks && !wen_in) $error("wclk rose with wen_in low");
  end

  always @(posedge rclk) begin
    if (!free_clocks && !ren_in) $error("rclk rose with ren_in low");
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // rclk and wclk are gated from one clock, and wclk rises at every edge at
  // which wen_in is high, so the write pins seen at the read edge belong to
  // the write on that edge
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
