// ============================================================================
// lmt_hash.sv : folded CRC-32C of a lookup key
// ============================================================================

module lmt_hash
  import lmt_pkg::*;
(
  input  logic [KEY_W-1:0]  key,
  output logic [SEED_W-1:0] fold
);

  // CRC-32C, reflected form
  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // Fold of the CRC of a key with only bit position set, from a zero register
  function automatic logic [SEED_W-1:0] key_bit_fold(input int position);
    logic [31:0] crc;
    logic        feedback;
    crc = '0;
    for (int i = 0; i < KEY_W; i++) begin
      feedback = crc[0] ^ (i == position);
      crc      = crc >> 1;
      if (feedback) begin
        crc = crc ^ POLYNOMIAL;
      end
    end
    return crc[9:0] ^ crc[19:10] ^ crc[29:20] ^ {8'b0, crc[31:30]};
  endfunction

  // Key bits that feed one fold bit
  function automatic logic [KEY_W-1:0] fold_mask(input logic [$clog2(SEED_W)-1:0] fold_bit);
    logic [SEED_W-1:0] column;
    logic [KEY_W-1:0]  mask;
    for (int position = 0; position < KEY_W; position++) begin
      column         = key_bit_fold(position);
      mask[position] = column[fold_bit];
    end
    return mask;
  endfunction

  // XOR network
  for (genvar b = 0; b < SEED_W; b++) begin : g_fold
    localparam logic [KEY_W-1:0] MASK = fold_mask(b);
    assign fold[b] = ^(key & MASK);
  end

endmodule
