// ============================================================================
// lmt_client.sv : client-port partition, eight lookup ports
// ============================================================================

module lmt_client
  import lmt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // lookup ports, client c in slice c
  input  logic [CLIENTS-1:0]           lk_req_valid,
  output logic [CLIENTS-1:0]           lk_req_ready,
  input  logic [CLIENTS*KEY_W-1:0]     lk_req_key,
  input  logic [CLIENTS*TAG_W-1:0]     lk_req_tag,
  input  logic [CLIENTS*OP_W-1:0]      lk_req_op,
  input  logic [CLIENTS-1:0]           lk_req_count,
  output logic [CLIENTS-1:0]           lk_rsp_valid,
  output logic [CLIENTS*TAG_W-1:0]     lk_rsp_tag,
  output logic [CLIENTS*WORD_W-1:0]    lk_rsp_data,

  // configuration
  input  logic [4*SEED_W-1:0]          seed_fold,
  input  logic                         table_ready,

  // issued requests towards the banks
  output logic [CLIENTS-1:0]           iss_valid,
  output logic [CLIENTS*INDEX_W-1:0]   iss_index,
  output logic [CLIENTS*TAG_W-1:0]     iss_tag,
  output logic [CLIENTS-1:0]           iss_count,
  output logic [CLIENTS-1:0]           iss_rsvd,
  input  logic [CLIENTS*SUBBANKS-1:0]  iss_credit,

  // responses from the crossbar
  input  logic [CLIENTS-1:0]           xbar_valid,
  input  logic [CLIENTS*TAG_W-1:0]     xbar_tag,
  input  logic [CLIENTS*WORD_W-1:0]    xbar_data,

  // scan
  input  logic                         scan_en,
  input  logic [3:0]                   scan_in,
  output logic [3:0]                   scan_out
);

  logic                rst_n_local;
  logic [4*SEED_W-1:0] seed_fold_local;

  // reset distribution
  always_ff @(posedge clk) begin
    rst_n_local <= rst_n;
  end

  // Seed folds are registered at the partition edge to give the top's long
  // route a full cycle, and again in each port. A seed write takes effect two
  // cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      seed_fold_local <= '0;
    end else begin
      seed_fold_local <= seed_fold;
    end
  end

  // port units
  for (genvar c = 0; c < CLIENTS; c++) begin : g_port
    lmt_port u_port (
      .clk         (clk),
      .rst_n       (rst_n_local),
      .rst_n_in    (rst_n),
      .scan_en     (scan_en),
      .table_ready (table_ready),
      .seed_fold   (seed_fold_local),
      .req_valid   (lk_req_valid[c]),
      .req_ready   (lk_req_ready[c]),
      .req_key     (lk_req_key[c*KEY_W +: KEY_W]),
      .req_tag     (lk_req_tag[c*TAG_W +: TAG_W]),
      .req_op      (lk_req_op[c*OP_W +: OP_W]),
      .req_count   (lk_req_count[c]),
      .rsp_valid   (lk_rsp_valid[c]),
      .rsp_tag     (lk_rsp_tag[c*TAG_W +: TAG_W]),
      .rsp_data    (lk_rsp_data[c*WORD_W +: WORD_W]),
      .iss_valid   (iss_valid[c]),
      .iss_index   (iss_index[c*INDEX_W +: INDEX_W]),
      .iss_tag     (iss_tag[c*TAG_W +: TAG_W]),
      .iss_count   (iss_count[c]),
      .iss_rsvd    (iss_rsvd[c]),
      .iss_credit  (iss_credit[c*SUBBANKS +: SUBBANKS]),
      .xbar_valid  (xbar_valid[c]),
      .xbar_tag    (xbar_tag[c*TAG_W +: TAG_W]),
      .xbar_data   (xbar_data[c*WORD_W +: WORD_W])
    );
  end

  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
