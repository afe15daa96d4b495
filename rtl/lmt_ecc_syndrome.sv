// ============================================================================
// lmt_ecc_syndrome.sv : syndrome and overall parity of a read word
// ============================================================================

module lmt_ecc_syndrome
  import lmt_pkg::*;
  import lmt_ecc_pkg::*;
(
  input  logic [WORD_W-1:0]  word,
  output logic [CHECK_W-1:0] syndrome,
  output logic               parity_error
);

  for (genvar j = 0; j < CHECK_W; j++) begin : g_syndrome
    localparam logic [ENTRY_W-1:0] COVER = check_mask(3'(j));
    assign syndrome[j] = word[ENTRY_W+j] ^ (^(word[ENTRY_W-1:0] & COVER));
  end

  assign parity_error = ^word;

endmodule
