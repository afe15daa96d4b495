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

endmodule
