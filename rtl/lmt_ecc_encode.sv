// ============================================================================
// lmt_ecc_encode.sv : SEC-DED (128,120) code word encoder
// ============================================================================

module lmt_ecc_encode
  import lmt_pkg::*;
  import lmt_ecc_pkg::*;
(
  input  logic [ENTRY_W-1:0] entry,
  output logic [WORD_W-1:0]  word
);

  logic [CHECK_W-1:0] check;
  logic               parity;

  // Hamming check bits
  for (genvar j = 0; j < CHECK_W; j++) begin : g_check
    localparam logic [ENTRY_W-1:0] COVER = check_mask(3'(j));
    assign check[j] = ^(entry & COVER);
  end

  // The overall parity is taken from the data bits alone so that it runs in
  // parallel with the check bits instead of after them.
  localparam logic [ENTRY_W-1:0] PARITY_COVER = parity_mask();
  assign parity = ^(entry & PARITY_COVER);

  assign word = {parity, check, entry};

endmodule
