// ============================================================================
// lmt_bank.sv : bank partition, two sub-banks of two SRAMs
// ============================================================================

module lmt_bank
  import lmt_pkg::*;
  import lmt_ecc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // lookup requests, client c in slice c
  input  logic [CLIENTS-1:0]        req_valid,
  input  logic [CLIENTS-1:0]        req_sub,
  input  logic [CLIENTS*ROW_W-1:0]  req_row,
  input  logic [CLIENTS*TAG_W-1:0]  req_tag,
  input  logic [CLIENTS-1:0]        req_count,
  input  logic [CLIENTS-1:0]        req_rsvd,
  output logic [2*CLIENTS-1:0]      req_credit,

  // response notices, pops and buses, sub-bank s in slice s
  output logic [1:0]                notice_valid,
  output logic [2*3-1:0]            notice_client,
  input  logic [1:0]                pop_valid,
  input  logic [2*3-1:0]            pop_client,
  output logic [2*TAG_W-1:0]        rsp_tag,
  output logic [2*WORD_W-1:0]       rsp_data,

  // table updates
  input  logic                      upd_valid,
  input  logic                      upd_sub,
  input  logic [ROW_W-1:0]          upd_row,
  input  logic [ENTRY_W-1:0]        upd_data,
  input  logic [MASK_W-1:0]         upd_mask,
  input  logic [INJECT_W-1:0]       upd_inject,
  output logic [1:0]                upd_credit,

  // configuration and status
  input  logic [15:0]               scrub_interval,
  output logic [1:0]                err_corrected,
  output logic [1:0]                err_uncorrectable,
  output logic [2*ROW_W-1:0]        err_row,
  output logic                      clear_done,

  // scan
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  // ==========================================================================
  // Reset distribution
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Update input register
  // ==========================================================================

  // The update beat and the scrub interval are registered at the partition
  // edge, because the encode would otherwise follow the long wire from the
  // top's update unit in the same cycle.
  logic                upd_in_valid;
  logic                upd_in_sub;
  logic [ROW_W-1:0]    upd_in_row;
  logic [ENTRY_W-1:0]  upd_in_data;
  logic [MASK_W-1:0]   upd_in_mask;
  logic [INJECT_W-1:0] upd_in_inject;
  logic [15:0]         scrub_interval_q;
  logic                upd_in_clk;

  lmt_clock_gate u_update_in_gate (
    .clk         (clk),
    .enable      (upd_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (upd_in_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upd_in_valid     <= 1'b0;
      scrub_interval_q <= SCRUB_INTERVAL_RESET;
    end else begin
      upd_in_valid     <= upd_valid;
      scrub_interval_q <= scrub_interval;
    end
  end

  always_ff @(posedge upd_in_clk) begin
    if (!reset_n) begin
      upd_in_sub    <= 1'b0;
      upd_in_row    <= '0;
      upd_in_data   <= '0;
      upd_in_mask   <= '0;
      upd_in_inject <= '0;
    end else begin
      upd_in_sub    <= upd_sub;
      upd_in_row    <= upd_row;
      upd_in_data   <= upd_data;
      upd_in_mask   <= upd_mask;
      upd_in_inject <= upd_inject;
    end
  end

  // ==========================================================================
  // Update encode
  // ==========================================================================

  // Every update is encoded and given its injected errors here, once for both
  // sub-banks. A partial update removes the injection from its bytes again at
  // its read grant and applies it to the read-modify-write word instead.
  logic [WORD_W-1:0] upd_encoded;
  logic [WORD_W-1:0] upd_word;

  lmt_ecc_encode u_update_encode (
    .entry (upd_in_data),
    .word  (upd_encoded)
  );

  assign upd_word = upd_encoded ^ inject_mask(upd_in_inject);

  // ==========================================================================
  // Sub-banks
  // ==========================================================================

  logic [CLIENTS-1:0] sub_req_valid [2];
  logic [1:0]         sub_upd_valid;
  logic [1:0]         sub_clear_done;

  // sub-bank steering
  assign sub_req_valid[0] = req_valid & ~req_sub;
  assign sub_req_valid[1] = req_valid & req_sub;
  assign sub_upd_valid[0] = upd_in_valid & ~upd_in_sub;
  assign sub_upd_valid[1] = upd_in_valid & upd_in_sub;

  for (genvar sub = 0; sub < 2; sub++) begin : g_subbank
    lmt_subbank u_subbank (
      .clk               (clk),
      .rst_n             (reset_n),
      .scan_en           (scan_en),
      .req_valid         (sub_req_valid[sub]),
      .req_row           (req_row),
      .req_tag           (req_tag),
      .req_rsvd          (req_rsvd),
      .req_credit        (req_credit[sub*CLIENTS +: CLIENTS]),
      .notice_valid      (notice_valid[sub]),
      .notice_client     (notice_client[sub*3 +: 3]),
      .pop_valid         (pop_valid[sub]),
      .pop_client        (pop_client[sub*3 +: 3]),
      .rsp_tag           (rsp_tag[sub*TAG_W +: TAG_W]),
      .rsp_data          (rsp_data[sub*WORD_W +: WORD_W]),
      .upd_valid         (sub_upd_valid[sub]),
      .upd_row           (upd_in_row),
      .upd_word          (upd_word),
      .upd_mask          (upd_in_mask),
      .upd_inject        (upd_in_inject),
      .upd_credit        (upd_credit[sub]),
      .scrub_interval    (scrub_interval_q),
      .err_corrected     (err_corrected[sub]),
      .err_uncorrectable (err_uncorrectable[sub]),
      .err_row           (err_row[sub*ROW_W +: ROW_W]),
      .clear_done        (sub_clear_done[sub])
    );
  end

  // ==========================================================================
  // Status output register
  // ==========================================================================

  // The two sub-banks' done flags stand at opposite ends of the partition, so
  // their AND is registered before it leaves for the top.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= &sub_clear_done;
    end
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
