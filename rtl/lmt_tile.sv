// ============================================================================
// lmt_tile.sv : lookup-memory tile top level
// ============================================================================

module lmt_tile
  import lmt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reg_clk,
  input  logic                         reg_rst_n,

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

  // table update stream
  input  logic                         upd_tvalid,
  output logic                         upd_tready,
  input  logic [159:0]                 upd_tdata,

  // register port, on reg_clk
  input  logic                         csr_req,
  input  logic                         csr_we,
  input  logic [15:0]                  csr_addr,
  input  logic [31:0]                  csr_wdata,
  output logic                         csr_ack,
  output logic [31:0]                  csr_rdata,

  // scan
  input  logic                         scan_en,
  input  logic [23:0]                  scan_in,
  output logic [23:0]                  scan_out
);

  localparam int CLIENT_W = $clog2(CLIENTS);

  logic                            core_rst_n;
  logic                            port_rst_n;
  logic                            requester_rst_n;
  logic                            rst_n_local;
  logic                            table_ready;
  logic                            table_ready_client;

  // client partition
  logic [CLIENTS-1:0]              iss_valid;
  logic [CLIENTS*INDEX_W-1:0]      iss_index;
  logic [CLIENTS*TAG_W-1:0]        iss_tag;
  logic [CLIENTS-1:0]              iss_count;
  logic [CLIENTS-1:0]              iss_rsvd;
  logic [CLIENTS*SUBBANKS-1:0]     iss_credit;
  logic [CLIENTS-1:0]              xbar_valid;
  logic [CLIENTS*TAG_W-1:0]        xbar_tag;
  logic [CLIENTS*WORD_W-1:0]       xbar_data;
  logic [4*SEED_W-1:0]             seed_fold;

  // bank partitions, sub-bank s = 2 * bank + local sub-bank
  logic [BANKS*CLIENTS-1:0]        req_valid;
  logic [CLIENTS-1:0]              req_sub;
  logic [CLIENTS*ROW_W-1:0]        req_row;
  logic [BANKS*2*CLIENTS-1:0]      req_credit;
  logic [SUBBANKS-1:0]             notice_valid;
  logic [SUBBANKS*CLIENT_W-1:0]    notice_client;
  logic [SUBBANKS-1:0]             pop_valid;
  logic [SUBBANKS*CLIENT_W-1:0]    pop_client;
  logic [SUBBANKS*TAG_W-1:0]       bus_tag;
  logic [SUBBANKS*WORD_W-1:0]      bus_data;
  logic [SUBBANKS-1:0]             err_corrected;
  logic [SUBBANKS-1:0]             err_uncorrectable;
  logic [SUBBANKS*ROW_W-1:0]       err_row;
  logic [SUBBANKS-1:0]             err_corrected_q;
  logic [SUBBANKS-1:0]             err_uncorrectable_q;
  logic [SUBBANKS*ROW_W-1:0]       err_row_q;
  logic [SUBBANKS-1:0]             err_corrected_mid;
  logic [SUBBANKS-1:0]             err_uncorrectable_mid;
  logic [SUBBANKS*ROW_W-1:0]       err_row_mid;
  logic [BANKS-1:0]                clear_done;
  logic [15:0]                     scrub_interval;

  // update path
  logic [BANKS-1:0]                upd_valid;
  logic                            upd_sub;
  logic [ROW_W-1:0]                upd_row;
  logic [ENTRY_W-1:0]              upd_data;
  logic [MASK_W-1:0]               upd_mask;
  logic [INJECT_W-1:0]             upd_inject;
  logic [SUBBANKS-1:0]             upd_credit;
  logic                            inject_write;
  logic [INJECT_W-1:0]             inject_wdata;
  logic [INJECT_W-1:0]             inject;

  // allocator to crossbar
  logic [CLIENTS*SUBBANKS-1:0]     select;

  // ==========================================================================
  // Resets
  // ==========================================================================

  lmt_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // The register port is held in reset by either reset, so that it neither
  // acknowledges nor starts a transfer while the core is in reset.
  lmt_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n && rst_n),
    .rst_n_out (port_rst_n)
  );

  // The register reset alone, for the requester's side of the port.
  lmt_reset_sync u_requester_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (requester_rst_n)
  );

  // reset distribution
  always_ff @(posedge clk) begin
    rst_n_local <= core_rst_n;
  end

  // table clear done
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      table_ready <= 1'b0;
    end else begin
      table_ready <= &clear_done;
    end
  end

  // The client gates every lk_req_ready with its copy in the same cycle, so
  // the copy has no other load and stands beside the client's pin. Keep on
  // both registers stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      table_ready_client <= 1'b0;
    end else begin
      table_ready_client <= &clear_done;
    end
  end

  // The east bank lies about 480 um from the register block, so the banks'
  // error reports are registered twice in the band on the way, once beside
  // the banks and once halfway.
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      err_corrected_q       <= '0;
      err_uncorrectable_q   <= '0;
      err_row_q             <= '0;
      err_corrected_mid     <= '0;
      err_uncorrectable_mid <= '0;
      err_row_mid           <= '0;
    end else begin
      err_corrected_q       <= err_corrected;
      err_uncorrectable_q   <= err_uncorrectable;
      err_row_q             <= err_row;
      err_corrected_mid     <= err_corrected_q;
      err_uncorrectable_mid <= err_uncorrectable_q;
      err_row_mid           <= err_row_q;
    end
  end

  // ==========================================================================
  // Client partition
  // ==========================================================================

  // credit return, bank to client
  for (genvar c = 0; c < CLIENTS; c++) begin : g_credit_client
    for (genvar s = 0; s < SUBBANKS; s++) begin : g_credit_subbank
      assign iss_credit[c*SUBBANKS + s] = req_credit[(s/2)*2*CLIENTS + (s%2)*CLIENTS + c];
    end
  end

  lmt_client u_client (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .lk_req_valid (lk_req_valid),
    .lk_req_ready (lk_req_ready),
    .lk_req_key   (lk_req_key),
    .lk_req_tag   (lk_req_tag),
    .lk_req_op    (lk_req_op),
    .lk_req_count (lk_req_count),
    .lk_rsp_valid (lk_rsp_valid),
    .lk_rsp_tag   (lk_rsp_tag),
    .lk_rsp_data  (lk_rsp_data),
    .seed_fold    (seed_fold),
    .table_ready  (table_ready_client),
    .iss_valid    (iss_valid),
    .iss_index    (iss_index),
    .iss_tag      (iss_tag),
    .iss_count    (iss_count),
    .iss_rsvd     (iss_rsvd),
    .iss_credit   (iss_credit),
    .xbar_valid   (xbar_valid),
    .xbar_tag     (xbar_tag),
    .xbar_data    (xbar_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  // ==========================================================================
  // Bank partitions
  // ==========================================================================

  // request steering
  for (genvar c = 0; c < CLIENTS; c++) begin : g_steer
    assign req_sub[c]                = iss_index[c*INDEX_W];
    assign req_row[c*ROW_W +: ROW_W] = iss_index[c*INDEX_W + 3 +: ROW_W];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign req_valid[b*CLIENTS + c] = iss_valid[c] && iss_index[c*INDEX_W + 1 +: 2] == 2'(b);
    end
  end

  lmt_bank u_bank0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (req_valid[0*CLIENTS +: CLIENTS]),
    .req_sub           (req_sub),
    .req_row           (req_row),
    .req_tag           (iss_tag),
    .req_count         (iss_count),
    .req_rsvd          (iss_rsvd),
    .req_credit        (req_credit[0*2*CLIENTS +: 2*CLIENTS]),
    .notice_valid      (notice_valid[0*2 +: 2]),
    .notice_client     (notice_client[0*2*CLIENT_W +: 2*CLIENT_W]),
    .pop_valid         (pop_valid[0*2 +: 2]),
    .pop_client        (pop_client[0*2*CLIENT_W +: 2*CLIENT_W]),
    .rsp_tag           (bus_tag[0*2*TAG_W +: 2*TAG_W]),
    .rsp_data          (bus_data[0*2*WORD_W +: 2*WORD_W]),
    .upd_valid         (upd_valid[0]),
    .upd_sub           (upd_sub),
    .upd_row           (upd_row),
    .upd_data          (upd_data),
    .upd_mask          (upd_mask),
    .upd_inject        (upd_inject),
    .upd_credit        (upd_credit[0*2 +: 2]),
    .scrub_interval    (scrub_interval),
    .err_corrected     (err_corrected[0*2 +: 2]),
    .err_uncorrectable (err_uncorrectable[0*2 +: 2]),
    .err_row           (err_row[0*2*ROW_W +: 2*ROW_W]),
    .clear_done        (clear_done[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  lmt_bank u_bank1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (req_valid[1*CLIENTS +: CLIENTS]),
    .req_sub           (req_sub),
    .req_row           (req_row),
    .req_tag           (iss_tag),
    .req_count         (iss_count),
    .req_rsvd          (iss_rsvd),
    .req_credit        (req_credit[1*2*CLIENTS +: 2*CLIENTS]),
    .notice_valid      (notice_valid[1*2 +: 2]),
    .notice_client     (notice_client[1*2*CLIENT_W +: 2*CLIENT_W]),
    .pop_valid         (pop_valid[1*2 +: 2]),
    .pop_client        (pop_client[1*2*CLIENT_W +: 2*CLIENT_W]),
    .rsp_tag           (bus_tag[1*2*TAG_W +: 2*TAG_W]),
    .rsp_data          (bus_data[1*2*WORD_W +: 2*WORD_W]),
    .upd_valid         (upd_valid[1]),
    .upd_sub           (upd_sub),
    .upd_row           (upd_row),
    .upd_data          (upd_data),
    .upd_mask          (upd_mask),
    .upd_inject        (upd_inject),
    .upd_credit        (upd_credit[1*2 +: 2]),
    .scrub_interval    (scrub_interval),
    .err_corrected     (err_corrected[1*2 +: 2]),
    .err_uncorrectable (err_uncorrectable[1*2 +: 2]),
    .err_row           (err_row[1*2*ROW_W +: 2*ROW_W]),
    .clear_done        (clear_done[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  lmt_bank u_bank2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (req_valid[2*CLIENTS +: CLIENTS]),
    .req_sub           (req_sub),
    .req_row           (req_row),
    .req_tag           (iss_tag),
    .req_count         (iss_count),
    .req_rsvd          (iss_rsvd),
    .req_credit        (req_credit[2*2*CLIENTS +: 2*CLIENTS]),
    .notice_valid      (notice_valid[2*2 +: 2]),
    .notice_client     (notice_client[2*2*CLIENT_W +: 2*CLIENT_W]),
    .pop_valid         (pop_valid[2*2 +: 2]),
    .pop_client        (pop_client[2*2*CLIENT_W +: 2*CLIENT_W]),
    .rsp_tag           (bus_tag[2*2*TAG_W +: 2*TAG_W]),
    .rsp_data          (bus_data[2*2*WORD_W +: 2*WORD_W]),
    .upd_valid         (upd_valid[2]),
    .upd_sub           (upd_sub),
    .upd_row           (upd_row),
    .upd_data          (upd_data),
    .upd_mask          (upd_mask),
    .upd_inject        (upd_inject),
    .upd_credit        (upd_credit[2*2 +: 2]),
    .scrub_interval    (scrub_interval),
    .err_corrected     (err_corrected[2*2 +: 2]),
    .err_uncorrectable (err_uncorrectable[2*2 +: 2]),
    .err_row           (err_row[2*2*ROW_W +: 2*ROW_W]),
    .clear_done        (clear_done[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  lmt_bank u_bank3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (req_valid[3*CLIENTS +: CLIENTS]),
    .req_sub           (req_sub),
    .req_row           (req_row),
    .req_tag           (iss_tag),
    .req_count         (iss_count),
    .req_rsvd          (iss_rsvd),
    .req_credit        (req_credit[3*2*CLIENTS +: 2*CLIENTS]),
    .notice_valid      (notice_valid[3*2 +: 2]),
    .notice_client     (notice_client[3*2*CLIENT_W +: 2*CLIENT_W]),
    .pop_valid         (pop_valid[3*2 +: 2]),
    .pop_client        (pop_client[3*2*CLIENT_W +: 2*CLIENT_W]),
    .rsp_tag           (bus_tag[3*2*TAG_W +: 2*TAG_W]),
    .rsp_data          (bus_data[3*2*WORD_W +: 2*WORD_W]),
    .upd_valid         (upd_valid[3]),
    .upd_sub           (upd_sub),
    .upd_row           (upd_row),
    .upd_data          (upd_data),
    .upd_mask          (upd_mask),
    .upd_inject        (upd_inject),
    .upd_credit        (upd_credit[3*2 +: 2]),
    .scrub_interval    (scrub_interval),
    .err_corrected     (err_corrected[3*2 +: 2]),
    .err_uncorrectable (err_uncorrectable[3*2 +: 2]),
    .err_row           (err_row[3*2*ROW_W +: 2*ROW_W]),
    .clear_done        (clear_done[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // ==========================================================================
  // Response allocation and crossbar
  // ==========================================================================

  lmt_alloc u_alloc (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .notice_valid  (notice_valid),
    .notice_client (notice_client),
    .pop_valid     (pop_valid),
    .pop_client    (pop_client),
    .select        (select)
  );

  lmt_xbar u_xbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .select     (select),
    .bus_tag    (bus_tag),
    .bus_data   (bus_data),
    .xbar_valid (xbar_valid),
    .xbar_tag   (xbar_tag),
    .xbar_data  (xbar_data)
  );

  // ==========================================================================
  // Update unit
  // ==========================================================================

  lmt_update u_update (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .table_ready  (table_ready),
    .upd_tvalid   (upd_tvalid),
    .upd_tready   (upd_tready),
    .beat_entry   (upd_tdata[119:0]),
    .beat_mask    (upd_tdata[134:120]),
    .beat_index   (upd_tdata[146:135]),
    .bank_valid   (upd_valid),
    .bank_sub     (upd_sub),
    .bank_row     (upd_row),
    .bank_data    (upd_data),
    .bank_mask    (upd_mask),
    .bank_inject  (upd_inject),
    .bank_credit  (upd_credit),
    .inject_write (inject_write),
    .inject_wdata (inject_wdata),
    .inject       (inject)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================

  lmt_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (port_rst_n),
    .requester_rst_n   (requester_rst_n),
    .scan_en           (scan_en),
    .csr_req           (csr_req),
    .csr_we            (csr_we),
    .csr_addr          (csr_addr[15:2]),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .seed_fold         (seed_fold),
    .scrub_interval    (scrub_interval),
    .inject_write      (inject_write),
    .inject_wdata      (inject_wdata),
    .inject            (inject),
    .table_ready       (table_ready),
    .err_corrected     (err_corrected_mid),
    .err_uncorrectable (err_uncorrectable_mid),
    .err_row           (err_row_mid)
  );

  // Top-level chains are stitched after synthesis.
  assign scan_out[23:20] = '0;

endmodule
