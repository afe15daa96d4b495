// ============================================================================
// lmt_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module lmt_xcheck_tb;

  localparam int CHECK_CYCLES = 600;

  logic          clk;
  logic          reg_clk;
  logic          rst_n;
  logic          reg_rst_n;
  logic [7:0]    lk_req_valid;
  logic [7:0]    lk_req_ready;
  logic [511:0]  lk_req_key;
  logic [47:0]   lk_req_tag;
  logic [23:0]   lk_req_op;
  logic [7:0]    lk_req_count;
  logic [7:0]    lk_rsp_valid;
  logic [47:0]   lk_rsp_tag;
  logic [1023:0] lk_rsp_data;
  logic          upd_tvalid;
  logic          upd_tready;
  logic [159:0]  upd_tdata;
  logic          csr_req;
  logic          csr_we;
  logic [15:0]   csr_addr;
  logic [31:0]   csr_wdata;
  logic          csr_ack;
  logic [31:0]   csr_rdata;
  logic          scan_en;
  logic [23:0]   scan_in;
  logic [23:0]   scan_out;

  int            errors;
  bit            checking;

  lmt_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .lk_req_valid (lk_req_valid),
    .lk_req_ready (lk_req_ready),
    .lk_req_key   (lk_req_key),
    .lk_req_tag   (lk_req_tag),
    .lk_req_op    (lk_req_op),
    .lk_req_count (lk_req_count),
    .lk_rsp_valid (lk_rsp_valid),
    .lk_rsp_tag   (lk_rsp_tag),
    .lk_rsp_data  (lk_rsp_data),
    .upd_tvalid   (upd_tvalid),
    .upd_tready   (upd_tready),
    .upd_tdata    (upd_tdata),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.35;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  always @(negedge clk)
    if (checking && (^lk_req_ready === 1'bx || ^lk_rsp_valid === 1'bx || ^upd_tready === 1'bx)) begin
      errors++;
      $display("ERROR %0t: lk_req_ready %b lk_rsp_valid %b upd_tready %b", $time, lk_req_ready, lk_rsp_valid, upd_tready);
    end

  always @(negedge reg_clk)
    if (checking && ^csr_ack === 1'bx) begin
      errors++;
      $display("ERROR %0t: csr_ack %b", $time, csr_ack);
    end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors       = 0;
    checking     = 1'b0;
    rst_n        = 1'b0;
    reg_rst_n    = 1'b0;
    lk_req_valid = '0;
    lk_req_key   = '0;
    lk_req_tag   = '0;
    lk_req_op    = '0;
    lk_req_count = '0;
    upd_tvalid   = 1'b0;
    upd_tdata    = '0;
    csr_req      = 1'b0;
    csr_we       = 1'b0;
    csr_addr     = '0;
    csr_wdata    = '0;
    scan_en      = 1'b0;
    scan_in      = '0;

    // both resets at their minimum length and beyond
    repeat (10) @(posedge reg_clk);
    checking = 1'b1;
    #1.2 reg_rst_n = 1'b1;
    #2.3 rst_n = 1'b1;

    // The option forces one output unknown, to show that the check fires
    if ($test$plusargs("xcheck_selftest"))
      force dut.csr_ack = 1'bx;

    // one lookup, one update and one register read once the table is clear
    wait (lk_req_ready[0] === 1'b1);
    @(posedge clk);
    #0.1;
    lk_req_valid[0]    = 1'b1;
    lk_req_op[2:0]     = 3'd4;
    lk_req_key[11:0]   = 12'h123;
    upd_tvalid         = 1'b1;
    upd_tdata[146:135] = 12'h456;
    upd_tdata[134:120] = 15'h7FFF;
    upd_tdata[119:0]   = {4{30'h2AAA_5555}};
    @(posedge clk);
    #0.1;
    lk_req_valid = '0;
    upd_tvalid   = 1'b0;
    @(posedge reg_clk);
    #0.1;
    csr_req  = 1'b1;
    csr_addr = 16'h0000;
    wait (csr_ack === 1'b1);
    @(posedge reg_clk);
    #0.1;
    csr_req = 1'b0;

    repeat (CHECK_CYCLES) @(posedge clk);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
