// ============================================================================
// request_queue.sv : lookup queue against its mutant
// ============================================================================

module request_queue_miter (
  input logic       rst_n,
  input logic       push,
  input logic [8:0] push_row,
  input logic [5:0] push_tag,
  input logic       push_rsvd,
  input logic       pop
);

  logic       clk;
  logic       reset_seen;
  logic       gold_valid;
  logic [8:0] gold_row;
  logic [5:0] gold_tag;
  logic       gold_rsvd;
  logic       mutant_valid;
  logic [8:0] mutant_row;
  logic [5:0] mutant_tag;
  logic       mutant_rsvd;

  lmt_request_queue gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push       (push),
    .push_row   (push_row),
    .push_tag   (push_tag),
    .push_rsvd  (push_rsvd),
    .pop        (pop),
    .head_valid (gold_valid),
    .head_row   (gold_row),
    .head_tag   (gold_tag),
    .head_rsvd  (gold_rsvd)
  );

  mutant_request_queue mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push       (push),
    .push_row   (push_row),
    .push_tag   (push_tag),
    .push_rsvd  (push_rsvd),
    .pop        (pop),
    .head_valid (mutant_valid),
    .head_row   (mutant_row),
    .head_tag   (mutant_tag),
    .head_rsvd  (mutant_rsvd)
  );

  // clock and synchronous inputs
  initial clk = 1'b0;
  initial reset_seen = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    if (clk == 1'b0 && rst_n == 1'b0)
      reset_seen <= 1'b1;
  end

  always @($global_clock) begin
    if (!$rose(clk)) begin
      assume ($stable(rst_n));
      assume ($stable(push));
      assume ($stable(push_row));
      assume ($stable(push_tag));
      assume ($stable(push_rsvd));
      assume ($stable(pop));
    end
  end

  // The sub-bank reads the head fields only with a grant, and grants only a
  // valid head, so the fields count while head_valid is high. The mutant
  // slot takes its reset value half a cycle early. In a cycle with rst_n low
  // every register of the sub-bank resets at the next edge and the SRAM at
  // most reads, so those cycles are left out.
  always @* begin
    if (reset_seen && rst_n) begin
      assert (gold_valid == mutant_valid);
      if (gold_valid) begin
        assert (gold_row == mutant_row);
        assert (gold_tag == mutant_tag);
        assert (gold_rsvd == mutant_rsvd);
      end
    end
  end

endmodule
