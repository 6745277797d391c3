module scb_key_hash
  import scb_channel_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic [KEY_BITS-1:0]       key,
  input  logic [TABLE_BITS-1:0]     remainders,
  output logic [NUM_BANKS-1:0][6:0] index
);

  logic [15:0] hash;

  // crc bit j is the xor of the key bits whose remainder has bit j set
  for (genvar j = 0; j < 16; j++) begin : g_hash
    logic [KEY_BITS-1:0] column;
    for (genvar i = 0; i < KEY_BITS; i++) begin : g_column
      assign column[i] = remainders[16*i + j];
    end
    assign hash[j] = ^(column & key);
  end

  // rotate left by 3 bits per bank, then fold to seven bits
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_fold
    localparam int SHIFT = (3 * bank) % 16;
    logic [15:0] rotated;
    assign rotated = 16'({hash, hash} >> (16 - SHIFT));
    assign index[bank] = rotated[6:0] ^ rotated[13:7] ^ {5'd0, rotated[15:14]};
  end

endmodule
