// ============================================================================
// lmt_regs.sv : register block with its clock-domain crossing
// ============================================================================

module lmt_regs
  import lmt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reg_clk,
  input  logic                         reg_rst_n,
  input  logic                         requester_rst_n,
  input  logic                         scan_en,

  // register port, on reg_clk
  input  logic                         csr_req,
  input  logic                         csr_we,
  input  logic [15:2]                  csr_addr,
  input  logic [31:0]                  csr_wdata,
  output logic                         csr_ack,
  output logic [31:0]                  csr_rdata,

  // configuration
  output logic [4*SEED_W-1:0]          seed_fold,
  output logic [15:0]                  scrub_interval,
  output logic                         inject_write,
  output logic [INJECT_W-1:0]          inject_wdata,
  input  logic [INJECT_W-1:0]          inject,

  // status and error events
  input  logic                         table_ready,
  input  logic [SUBBANKS-1:0]          err_corrected,
  input  logic [SUBBANKS-1:0]          err_uncorrectable,
  input  logic [SUBBANKS*ROW_W-1:0]    err_row
);

  logic        request;
  logic        hold_we;
  logic [15:2] hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge;
  logic [31:0] read_data;

  lmt_csr_port u_port (
    .reg_clk         (reg_clk),
    .rst_n           (reg_rst_n),
    .requester_rst_n (requester_rst_n),
    .scan_en         (scan_en),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .request         (request),
    .hold_we         (hold_we),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  lmt_csr_file u_file (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .port_rst_n          (reg_rst_n),
    .request             (request),
    .hold_we             (hold_we),
    .hold_addr           (hold_addr),
    .hold_wdata          (hold_wdata),
    .acknowledge         (acknowledge),
    .read_data           (read_data),
    .seed_fold           (seed_fold),
    .scrub_interval      (scrub_interval),
    .inject_write        (inject_write),
    .inject_wdata        (inject_wdata),
    .inject              (inject),
    .table_ready         (table_ready),
    .err_corrected       (err_corrected),
    .err_uncorrectable   (err_uncorrectable),
    .err_row             (err_row)
  );

endmodule
