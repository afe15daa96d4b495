// ============================================================================
// lmt_read_stage.sv : SRAM read capture, syndrome and correction
// ============================================================================

module lmt_read_stage
  import lmt_pkg::*;
  import lmt_ecc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // read issued at the previous edge
  input  logic               capture,
  input  logic               select,
  input  logic [WORD_W-1:0]  rdata0,
  input  logic [WORD_W-1:0]  rdata1,

  // update bytes of a read-modify-write, zero mask otherwise
  input  logic [ENTRY_W-1:0] merge_data,
  input  logic [MASK_W-1:0]  merge_mask,

  output logic [ENTRY_W-1:0] entry,
  output logic               corrected,
  output logic               uncorrectable
);

  logic [WORD_W-1:0]  read_word;
  logic [ENTRY_W-1:0] merge_bits;
  logic [ENTRY_W-1:0] merged_entry;
  logic [CHECK_W-1:0] read_syndrome;
  logic               read_parity_error;

  logic [ENTRY_W-1:0] read_entry;
  logic [MASK_W-1:0]  read_mask;
  logic [ENTRY_W-1:0] keep_bits;
  logic [CHECK_W-1:0] syndrome;
  logic               parity_error;
  logic [ENTRY_W-1:0] flip;

  // read select and merge
  assign read_word = select ? rdata1 : rdata0;

  for (genvar k = 0; k < MASK_W; k++) begin : g_merge
    assign merge_bits[8*k +: 8] = {8{merge_mask[k]}};
  end

  assign merged_entry = (merge_data & merge_bits) | (read_word[ENTRY_W-1:0] & ~merge_bits);

  lmt_ecc_syndrome u_syndrome (
    .word         (read_word),
    .syndrome     (read_syndrome),
    .parity_error (read_parity_error)
  );

  // The SRAM model drives X after a cycle without an access, so the read
  // registers load only in the cycle after a read.
  logic capture_clk;

  lmt_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      read_entry   <= '0;
      read_mask    <= '0;
      syndrome     <= '0;
      parity_error <= 1'b0;
    end else begin
      read_entry   <= merged_entry;
      read_mask    <= merge_mask;
      syndrome     <= read_syndrome;
      parity_error <= read_parity_error;
    end
  end

  // correction, never into merged bytes
  lmt_ecc_correct u_correct (
    .syndrome      (syndrome),
    .parity_error  (parity_error),
    .flip          (flip),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  for (genvar k = 0; k < MASK_W; k++) begin : g_keep
    assign keep_bits[8*k +: 8] = {8{~read_mask[k]}};
  end

  assign entry = read_entry ^ (flip & keep_bits);

endmodule
