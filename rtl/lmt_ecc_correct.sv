// ============================================================================
// lmt_ecc_correct.sv : SEC-DED data bit correction and status
// ============================================================================

module lmt_ecc_correct
  import lmt_pkg::*;
  import lmt_ecc_pkg::*;
(
  input  logic [CHECK_W-1:0] syndrome,
  input  logic               parity_error,
  output logic [ENTRY_W-1:0] flip,
  output logic               corrected,
  output logic               uncorrectable
);

  for (genvar i = 0; i < ENTRY_W; i++) begin : g_flip
    localparam logic [CHECK_W-1:0] POSITION = code_position(i);
    assign flip[i] = parity_error & (syndrome == POSITION);
  end

  assign corrected     = parity_error;
  assign uncorrectable = ~parity_error & (|syndrome);

endmodule
