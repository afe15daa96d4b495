// ============================================================================
// update_queue.sv : update queue against its mutant
// ============================================================================

module update_queue_miter (
  input logic         rst_n,
  input logic         push,
  input logic [8:0]   push_row,
  input logic [127:0] push_word,
  input logic [14:0]  push_mask,
  input logic [15:0]  push_inject,
  input logic         pop,
  input logic         scrub_grant,
  input logic [8:0]   scrub_row,
  input logic         position3_valid,
  input logic [8:0]   position3_row,
  input logic         position2_valid,
  input logic [8:0]   position2_row
);

  logic         clk;
  logic         reset_seen;
  logic         gold_ready;
  logic         gold_full;
  logic [8:0]   gold_row;
  logic [127:0] gold_word;
  logic [14:0]  gold_mask;
  logic [15:0]  gold_inject;
  logic         gold_waiting;
  logic         mutant_ready;
  logic         mutant_full;
  logic [8:0]   mutant_row;
  logic [127:0] mutant_word;
  logic [14:0]  mutant_mask;
  logic [15:0]  mutant_inject;
  logic         mutant_waiting;

  lmt_update_queue gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .push              (push),
    .push_row          (push_row),
    .push_word         (push_word),
    .push_mask         (push_mask),
    .push_inject       (push_inject),
    .pop               (pop),
    .scrub_grant       (scrub_grant),
    .scrub_row         (scrub_row),
    .position3_valid   (position3_valid),
    .position3_row     (position3_row),
    .position2_valid   (position2_valid),
    .position2_row     (position2_row),
    .head_ready        (gold_ready),
    .head_full         (gold_full),
    .head_row          (gold_row),
    .head_word         (gold_word),
    .head_mask         (gold_mask),
    .head_inject       (gold_inject),
    .position1_waiting (gold_waiting)
  );

  mutant_update_queue mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .push              (push),
    .push_row          (push_row),
    .push_word         (push_word),
    .push_mask         (push_mask),
    .push_inject       (push_inject),
    .pop               (pop),
    .scrub_grant       (scrub_grant),
    .scrub_row         (scrub_row),
    .position3_valid   (position3_valid),
    .position3_row     (position3_row),
    .position2_valid   (position2_valid),
    .position2_row     (position2_row),
    .head_ready        (mutant_ready),
    .head_full         (mutant_full),
    .head_row          (mutant_row),
    .head_word         (mutant_word),
    .head_mask         (mutant_mask),
    .head_inject       (mutant_inject),
    .position1_waiting (mutant_waiting)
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
      assume ($stable(push_word));
      assume ($stable(push_mask));
      assume ($stable(push_inject));
      assume ($stable(pop));
      assume ($stable(scrub_grant));
      assume ($stable(scrub_row));
      assume ($stable(position3_valid));
      assume ($stable(position3_row));
      assume ($stable(position2_valid));
      assume ($stable(position2_row));
    end
  end

  // The sub-bank arbiter grants the update head only while it is ready
  // (lmt_subbank_arbiter, proved by the subbank_arbiter proof).
  always @* begin
    assume (!pop || gold_ready);
  end

  // The sub-bank reads the head fields only at an update grant, so they
  // count while head_ready is high. The SRAM also sees head_word on its
  // write data pins in other cycles, but writes it only at a full-mask grant.
  always @* begin
    if (reset_seen) begin
      assert (gold_ready == mutant_ready);
      assert (gold_waiting == mutant_waiting);
      if (gold_ready) begin
        assert (gold_full == mutant_full);
        assert (gold_row == mutant_row);
        assert (gold_word == mutant_word);
        assert (gold_mask == mutant_mask);
        assert (gold_inject == mutant_inject);
      end
    end
  end

endmodule
