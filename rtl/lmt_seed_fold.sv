// ============================================================================
// lmt_seed_fold.sv : folded CRC-32C contribution of a hash seed
// ============================================================================

module lmt_seed_fold
  import lmt_pkg::*;
(
  input  logic [31:0]       seed,
  output logic [SEED_W-1:0] fold
);

  // CRC-32C, reflected form
  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // Fold after 64 zero key bits, from a register holding one seed bit
  function automatic logic [SEED_W-1:0] seed_bit_fold(input int position);
    logic [31:0] crc;
    crc = 32'b1 << position;
    for (int i = 0; i < KEY_W; i++) begin
      if (crc[0]) begin
        crc = (crc >> 1) ^ POLYNOMIAL;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc[9:0] ^ crc[19:10] ^ crc[29:20] ^ {8'b0, crc[31:30]};
  endfunction

  // Seed bits that feed one fold bit
  function automatic logic [31:0] fold_mask(input int fold_bit);
    logic [SEED_W-1:0] column;
    logic [31:0]       mask;
    for (int position = 0; position < 32; position++) begin
      column         = seed_bit_fold(position);
      mask[position] = |(column & (SEED_W'(1) << fold_bit));
    end
    return mask;
  endfunction

  // XOR network
  for (genvar b = 0; b < SEED_W; b++) begin : g_fold
    localparam logic [31:0] MASK = fold_mask(b);
    assign fold[b] = ^(seed & MASK);
  end

endmodule
