// ============================================================================
// lmt_bank.sv : bank partition, two sub-banks of two SRAMs
// ============================================================================

module lmt_bank
  import lmt_pkg::*;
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

endmodule
