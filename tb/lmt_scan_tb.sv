// ============================================================================
// lmt_scan_tb.sv : scan shift through every chain of the tile
// ============================================================================

`timescale 1ns/1ps

module lmt_scan_tb;

  localparam int CHAINS       = 24;
  localparam int RESET_CYCLES = 16;
  localparam int MAX_CYCLES   = 16384;
  localparam int EXTRA_BITS   = 64;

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
  // Chain table
  // ==========================================================================

  // Lengths of chains 0 to 23, then their polarity (1: scan_out carries the
  // inverse of the bit shifted in), as traced from the netlists.
  logic [15:0]   chain_table [0:2*CHAINS-1];
  int            length      [CHAINS];
  bit            inverted    [CHAINS];
  int            compared    [CHAINS];
  int            mismatches  [CHAINS];
  int            unknowns    [CHAINS];
  int            first_fault [CHAINS];

  logic [23:0]   driven [0:MAX_CYCLES-1];
  logic [63:0]   random_state;
  string         chain_file;
  int            longest;
  int            cycles;
  int            failed;
  bit            chain_failed;
  logic          expected;
  logic          observed;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks shift at 100 MHz in phase. Inputs change at the falling edge
  // and scan_out is sampled 1 ns before the rising edge.
  initial begin
    clk     = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #5;
      clk     = 1'b1;
      reg_clk = 1'b1;
      #5;
      clk     = 1'b0;
      reg_clk = 1'b0;
    end
  end

  function automatic logic [23:0] next_pattern();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[40:17];
  endfunction

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    rst_n        = 1'b0;
    reg_rst_n    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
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
    random_state = 64'h5eed_0f5c_a11c_4a1d;

    // chain table
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("ERROR no chain table given (+chains=FILE)");
      $display("SCAN FAIL");
      $finish;
    end
    for (int entry = 0; entry < 2 * CHAINS; entry++)
      chain_table[entry] = 'x;
    $readmemh(chain_file, chain_table);
    longest = 0;
    failed  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || $isunknown(chain_table[CHAINS + chain]) ||
          chain_table[chain] == 0) begin
        $display("ERROR chain %0d has no length or polarity in %s", chain, chain_file);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain]      = chain_table[chain];
      inverted[chain]    = chain_table[CHAINS + chain][0];
      compared[chain]    = 0;
      mismatches[chain]  = 0;
      unknowns[chain]    = 0;
      first_fault[chain] = -1;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Every chain, the longest included, compares more bits than it holds.
    cycles = 2 * longest + EXTRA_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR chains of %0d flip-flops need more than %0d cycles", longest, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end

    // reset, then shift mode
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;

    // shift and compare
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in       = next_pattern();
      driven[cycle] = scan_in;
      if (cycle % 512 == 0)
        $display("shift cycle %0d of %0d", cycle, cycles);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = driven[cycle - length[chain]][chain] ^ inverted[chain];
          observed = scan_out[chain];
          compared[chain]++;
          if ($isunknown(observed))
            unknowns[chain]++;
          else if (observed !== expected)
            mismatches[chain]++;
          if (first_fault[chain] < 0 && observed !== expected)
            first_fault[chain] = cycle;
        end
      end
    end

    // verdict
    $display("chain  length  polarity  compared  mismatches  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_failed = mismatches[chain] > 0 || unknowns[chain] > 0 || compared[chain] <= length[chain];
      failed += chain_failed;
      $display("%5d  %6d  %s  %8d  %10d  %7d  %s", chain, length[chain],
               inverted[chain] ? "inverted" : "true    ", compared[chain], mismatches[chain],
               unknowns[chain], chain_failed ? "FAIL" : "PASS");
      if (first_fault[chain] >= 0)
        $display("       first wrong bit at shift cycle %0d", first_fault[chain]);
    end
    $display("shifted %0d cycles, %0d of %0d chains failed", cycles, failed, CHAINS);
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
