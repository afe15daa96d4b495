// ============================================================================
// lmt_subbank.sv : sub-bank of two SRAMs with its access pipeline
// ============================================================================

module lmt_subbank
  import lmt_pkg::*;
  import lmt_ecc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // lookup requests of this sub-bank
  input  logic [CLIENTS-1:0]        req_valid,
  input  logic [CLIENTS*ROW_W-1:0]  req_row,
  input  logic [CLIENTS*TAG_W-1:0]  req_tag,
  input  logic [CLIENTS-1:0]        req_rsvd,
  output logic [CLIENTS-1:0]        req_credit,

  // responses
  output logic                      notice_valid,
  output logic [2:0]                notice_client,
  input  logic                      pop_valid,
  input  logic [2:0]                pop_client,
  output logic [TAG_W-1:0]          rsp_tag,
  output logic [WORD_W-1:0]         rsp_data,

  // table updates, encoded with their injected errors
  input  logic                      upd_valid,
  input  logic [ROW_W-1:0]          upd_row,
  input  logic [WORD_W-1:0]         upd_word,
  input  logic [MASK_W-1:0]         upd_mask,
  input  logic [INJECT_W-1:0]       upd_inject,
  output logic                      upd_credit,

  // configuration and status
  input  logic [15:0]               scrub_interval,
  output logic                      err_corrected,
  output logic                      err_uncorrectable,
  output logic [ROW_W-1:0]          err_row,
  output logic                      clear_done
);

  // ==========================================================================
  // Request queues
  // ==========================================================================

  logic [CLIENTS-1:0]       lookup_valid;
  logic [ROW_W-1:0]         lookup_head_row [CLIENTS];
  logic [TAG_W-1:0]         lookup_head_tag [CLIENTS];
  logic [CLIENTS-1:0]       lookup_head_rsvd;
  logic [CLIENTS-1:0]       grant_client;

  for (genvar c = 0; c < CLIENTS; c++) begin : g_queue
    lmt_request_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (req_valid[c]),
      .push_row   (req_row[c*ROW_W +: ROW_W]),
      .push_tag   (req_tag[c*TAG_W +: TAG_W]),
      .push_rsvd  (req_rsvd[c]),
      .pop        (grant_client[c]),
      .head_valid (lookup_valid[c]),
      .head_row   (lookup_head_row[c]),
      .head_tag   (lookup_head_tag[c]),
      .head_rsvd  (lookup_head_rsvd[c])
    );
  end

  // ==========================================================================
  // Update queue, scrubber, in-flight table, table clear
  // ==========================================================================

  logic                grant_write_slot;
  logic                grant_scrub;
  logic                grant_update;
  logic                grant_lookup;
  logic                grant_rmw;
  logic                grant_full;

  logic [2:0]          inflight_valid;
  logic [2:0]          inflight_scrub;
  logic [3*ROW_W-1:0]  inflight_row;
  logic [ROW_W-1:0]    position3_row;
  logic [ROW_W-1:0]    position2_row;
  logic [ROW_W-1:0]    position1_row;

  logic                update_ready;
  logic                update_full;
  logic [ROW_W-1:0]    update_row;
  logic [WORD_W-1:0]   update_word;
  logic [MASK_W-1:0]   update_mask;
  logic [INJECT_W-1:0] update_inject;
  logic                update_waiting;

  logic [ROW_W-1:0]    scrub_row;
  logic                scrub_request;
  logic                scrub_overdue;

  logic                clear_active;
  logic [ADDR_W-1:0]   clear_address;

  assign position3_row = inflight_row[2*ROW_W +: ROW_W];
  assign position2_row = inflight_row[ROW_W +: ROW_W];
  assign position1_row = inflight_row[ROW_W-1:0];

  lmt_update_queue u_update_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .push              (upd_valid),
    .push_row          (upd_row),
    .push_word         (upd_word),
    .push_mask         (upd_mask),
    .push_inject       (upd_inject),
    .pop               (grant_update),
    .scrub_grant       (grant_scrub),
    .scrub_row         (scrub_row),
    .position3_valid   (inflight_valid[2]),
    .position3_row     (position3_row),
    .position2_valid   (inflight_valid[1]),
    .position2_row     (position2_row),
    .head_ready        (update_ready),
    .head_full         (update_full),
    .head_row          (update_row),
    .head_word         (update_word),
    .head_mask         (update_mask),
    .head_inject       (update_inject),
    .position1_waiting (update_waiting)
  );

  lmt_scrubber u_scrubber (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (clear_done),
    .scrub_interval  (scrub_interval),
    .grant           (grant_scrub),
    .update_grant    (grant_rmw),
    .update_row      (update_row),
    .position3_valid (inflight_valid[2]),
    .position3_row   (position3_row),
    .position2_valid (inflight_valid[1]),
    .position2_row   (position2_row),
    .row             (scrub_row),
    .request         (scrub_request),
    .overdue         (scrub_overdue)
  );

  lmt_table_clear u_table_clear (
    .clk     (clk),
    .rst_n   (rst_n),
    .active  (clear_active),
    .address (clear_address),
    .done    (clear_done)
  );

  // ==========================================================================
  // Arbitration and SRAM access (E4)
  // ==========================================================================

  logic               lookup_room;
  logic [ROW_W-1:0]   lookup_row;
  logic [TAG_W-1:0]   lookup_tag;
  logic               lookup_rsvd;
  logic [2:0]         lookup_client;
  logic [ROW_W-1:0]   access_row;
  logic               slot_write;
  logic               slot_write_needed;
  logic [WORD_W-1:0]  slot_word;
  logic               access_read;
  logic               access_write;
  logic               access_enable;
  logic [WORD_W-1:0]  write_word;
  logic [WORD_W-1:0]  sram_rdata [2];

  lmt_subbank_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_slot       (inflight_valid[0]),
    .scrub_request    (scrub_request),
    .scrub_overdue    (scrub_overdue),
    .update_ready     (update_ready),
    .lookup_valid     (lookup_valid),
    .lookup_room      (lookup_room),
    .grant_write_slot (grant_write_slot),
    .grant_scrub      (grant_scrub),
    .grant_update     (grant_update),
    .grant_lookup     (grant_lookup),
    .grant_client     (grant_client)
  );

  assign grant_rmw  = grant_update & ~update_full;
  assign grant_full = grant_update & update_full;

  // granted lookup head
  always_comb begin
    lookup_row    = '0;
    lookup_tag    = '0;
    lookup_rsvd   = 1'b0;
    lookup_client = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      lookup_row    = lookup_row | (lookup_head_row[c] & {ROW_W{grant_client[c]}});
      lookup_tag    = lookup_tag | (lookup_head_tag[c] & {TAG_W{grant_client[c]}});
      lookup_rsvd   = lookup_rsvd | (lookup_head_rsvd[c] & grant_client[c]);
      lookup_client = lookup_client | (3'(c) & {3{grant_client[c]}});
    end
  end

  assign access_row = (position1_row & {ROW_W{grant_write_slot}})
                    | (scrub_row & {ROW_W{grant_scrub}})
                    | (update_row & {ROW_W{grant_update}})
                    | lookup_row;

  // The write-back of a scrub is dropped, not delayed, when an update to the
  // same row waits, because that update rewrites the word after the slot.
  assign slot_write    = grant_write_slot & slot_write_needed & ~(inflight_scrub[0] & update_waiting);
  assign access_read   = grant_scrub | grant_rmw | (grant_lookup & ~lookup_rsvd);
  assign access_write  = slot_write | grant_full;
  assign access_enable = access_read | access_write;

  assign write_word = inflight_valid[0] ? slot_word : update_word;

  for (genvar k = 0; k < 2; k++) begin : g_sram
    lmt_sram u_sram (
      .clk    (clk),
      .enable (clear_active | (access_enable & (access_row[0] == 1'(k)))),
      .write  (clear_active | access_write),
      .addr   (clear_active ? clear_address : access_row[ROW_W-1:1]),
      .wdata  (clear_active ? {WORD_W{1'b0}} : write_word),
      .rdata  (sram_rdata[k])
    );
  end

  // grant registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit    <= '0;
      notice_valid  <= 1'b0;
      notice_client <= '0;
      upd_credit    <= 1'b0;
    end else begin
      req_credit    <= grant_client;
      notice_valid  <= grant_lookup;
      notice_client <= lookup_client;
      upd_credit    <= grant_update;
    end
  end

  lmt_inflight u_inflight (
    .clk         (clk),
    .rst_n       (rst_n),
    .enter       (grant_rmw | grant_scrub),
    .enter_scrub (grant_scrub),
    .enter_row   (access_row),
    .valid       (inflight_valid),
    .scrub       (inflight_scrub),
    .row         (inflight_row)
  );

  // ==========================================================================
  // Read pipeline (E4 to E6)
  // ==========================================================================

  logic                read_issued;
  logic                read_select;
  logic                read_lookup;
  logic                read_rsvd;
  logic [2:0]          read_client;
  logic [TAG_W-1:0]    read_tag;
  logic                result_read;
  logic                result_lookup;
  logic                result_rsvd;
  logic [2:0]          result_client;
  logic [TAG_W-1:0]    result_tag;

  logic [ENTRY_W-1:0]  merge_data;
  logic [MASK_W-1:0]   merge_mask;
  logic [INJECT_W-1:0] merge_inject;
  logic [INJECT_W-1:0] result_inject;
  logic                read_rmw;
  logic                result_rmw;

  logic [ENTRY_W-1:0]  result_entry;
  logic                result_corrected;
  logic                result_uncorrectable;

  assign read_rmw   = inflight_valid[2] & ~inflight_scrub[2];
  assign result_rmw = inflight_valid[1] & ~inflight_scrub[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued   <= 1'b0;
      read_select   <= 1'b0;
      read_lookup   <= 1'b0;
      read_rsvd     <= 1'b0;
      read_client   <= '0;
      read_tag      <= '0;
      result_read   <= 1'b0;
      result_lookup <= 1'b0;
      result_rsvd   <= 1'b0;
      result_client <= '0;
      result_tag    <= '0;
    end else begin
      read_issued   <= access_read;
      read_select   <= access_row[0];
      read_lookup   <= grant_lookup;
      read_rsvd     <= lookup_rsvd;
      read_client   <= lookup_client;
      read_tag      <= lookup_tag;
      result_read   <= read_issued;
      result_lookup <= read_lookup;
      result_rsvd   <= read_rsvd;
      result_client <= read_client;
      result_tag    <= read_tag;
    end
  end

  // update bytes held from the RMW grant to the read capture
  logic               merge_clk;
  logic [ENTRY_W-1:0] update_inject_bits;

  assign update_inject_bits = ENTRY_W'(inject_mask(update_inject));

  lmt_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (grant_rmw | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (!rst_n) begin
      merge_data   <= '0;
      merge_mask   <= '0;
      merge_inject <= '0;
    end else begin
      merge_data   <= update_word[ENTRY_W-1:0] ^ update_inject_bits;
      merge_mask   <= update_mask;
      merge_inject <= update_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_inject <= '0;
    end else begin
      result_inject <= merge_inject & {INJECT_W{read_rmw}};
    end
  end

  lmt_read_stage u_read_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .capture       (read_issued),
    .select        (read_select),
    .rdata0        (sram_rdata[0]),
    .rdata1        (sram_rdata[1]),
    .merge_data    (merge_data),
    .merge_mask    (merge_mask & {MASK_W{read_rmw}}),
    .entry         (result_entry),
    .corrected     (result_corrected),
    .uncorrectable (result_uncorrectable)
  );

  // ==========================================================================
  // Result (E6): output buffer, write slot, error events
  // ==========================================================================

  lmt_write_slot u_write_slot (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (inflight_valid[1]),
    .load_entry   (result_entry),
    .load_write   (result_rmw | result_corrected),
    .load_poison  (result_rmw & result_uncorrectable),
    .load_inject  (result_inject),
    .write_needed (slot_write_needed),
    .word         (slot_word)
  );

  // status bits 2:0 of the response
  logic [2:0] result_status;

  always_comb begin
    result_status = '0;
    if (result_rsvd) begin
      result_status[STATUS_RESERVED_OP] = 1'b1;
    end else begin
      result_status[STATUS_CORRECTED]     = result_corrected;
      result_status[STATUS_UNCORRECTABLE] = result_uncorrectable;
    end
  end

  lmt_output_buffer u_output_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .reserve      (grant_lookup),
    .room         (lookup_room),
    .write        (result_lookup),
    .write_client (result_client),
    .write_tag    (result_tag),
    .write_entry  (result_entry & {ENTRY_W{~result_rsvd}}),
    .write_status (result_status),
    .pop_valid    (pop_valid),
    .pop_client   (pop_client),
    .rsp_tag      (rsp_tag),
    .rsp_data     (rsp_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_corrected     <= 1'b0;
      err_uncorrectable <= 1'b0;
      err_row           <= '0;
    end else begin
      err_corrected     <= result_read & result_corrected;
      err_uncorrectable <= result_read & result_uncorrectable;
      err_row           <= position2_row;
    end
  end

endmodule
