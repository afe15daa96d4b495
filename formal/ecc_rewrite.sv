// ============================================================================
// ecc_rewrite.sv : scrub word rewritten as a read-modify-write
// ============================================================================

// A scrub read whose result is taken as a read-modify-write writes back
// every word it reads: the read entry, encoded, and poisoned when the read
// was uncorrectable. The rewritten word must decode exactly as the word read.
module ecc_rewrite_check (
  input logic [127:0] word
);

  logic         clk;
  logic         loaded;
  logic [6:0]   read_syndrome;
  logic         read_parity_error;
  logic [119:0] read_flip;
  logic         read_corrected;
  logic         read_uncorrectable;
  logic         write_needed;
  logic [127:0] rewritten;
  logic [6:0]   again_syndrome;
  logic         again_parity_error;
  logic [119:0] again_flip;
  logic         again_corrected;
  logic         again_uncorrectable;

  // read
  lmt_ecc_syndrome u_read_syndrome (
    .word         (word),
    .syndrome     (read_syndrome),
    .parity_error (read_parity_error)
  );

  lmt_ecc_correct u_read_correct (
    .syndrome      (read_syndrome),
    .parity_error  (read_parity_error),
    .flip          (read_flip),
    .corrected     (read_corrected),
    .uncorrectable (read_uncorrectable)
  );

  // write slot as the scrub read loads it
  lmt_write_slot u_slot (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b0),
    .load         (1'b1),
    .load_entry   (word[119:0] ^ read_flip),
    .load_write   (1'b1),
    .load_poison  (read_uncorrectable),
    .load_inject  (16'h0000),
    .write_needed (write_needed),
    .word         (rewritten)
  );

  // next read of the rewritten word
  lmt_ecc_syndrome u_again_syndrome (
    .word         (rewritten),
    .syndrome     (again_syndrome),
    .parity_error (again_parity_error)
  );

  lmt_ecc_correct u_again_correct (
    .syndrome      (again_syndrome),
    .parity_error  (again_parity_error),
    .flip          (again_flip),
    .corrected     (again_corrected),
    .uncorrectable (again_uncorrectable)
  );

  // clock and a word held for one cycle
  initial clk = 1'b0;
  initial loaded = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    if (clk == 1'b1)
      loaded <= 1'b1;
    assume ($stable(word));
  end

  // A clean word is written back unchanged. An uncorrectable one keeps its
  // entry bits and decodes again as uncorrectable with no bit corrected, so
  // every later lookup, merge and scrub of the row sees the same result.
  always @* begin
    if (loaded && !clk) begin
      if (!read_corrected && !read_uncorrectable)
        assert (rewritten == word);
      if (read_uncorrectable) begin
        assert (rewritten[119:0] == word[119:0]);
        assert (again_uncorrectable && !again_corrected);
        assert (again_flip == '0);
      end
    end
  end

endmodule
