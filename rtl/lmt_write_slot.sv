// ============================================================================
// lmt_write_slot.sv : read-modify-write and scrub write-back word
// ============================================================================

module lmt_write_slot
  import lmt_pkg::*;
  import lmt_ecc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                load,
  input  logic [ENTRY_W-1:0]  load_entry,
  input  logic                load_write,
  input  logic                load_poison,
  input  logic [INJECT_W-1:0] load_inject,

  output logic                write_needed,
  output logic [WORD_W-1:0]   word
);

  logic [ENTRY_W-1:0]  entry;
  logic                poison;
  logic [INJECT_W-1:0] inject;
  logic [WORD_W-1:0]   encoded;
  logic [WORD_W-1:0]   poison_bits;

  // slot register
  logic slot_clk;

  lmt_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      entry        <= '0;
      write_needed <= 1'b0;
      poison       <= 1'b0;
      inject       <= '0;
    end else begin
      entry        <= load_entry;
      write_needed <= load_write;
      poison       <= load_poison;
      inject       <= load_inject;
    end
  end

  // encode, then poison, then injected errors
  lmt_ecc_encode u_encode (
    .entry (entry),
    .word  (encoded)
  );

  // Inverting c[0] and c[1] leaves the overall parity even with a nonzero
  // syndrome, so every later read of the word decodes as uncorrectable.
  assign poison_bits = {6'b000000, {2{poison}}, {ENTRY_W{1'b0}}};

  assign word = encoded ^ poison_bits ^ inject_mask(inject);

endmodule
