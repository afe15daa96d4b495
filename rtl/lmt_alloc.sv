// ============================================================================
// lmt_alloc.sv : response counts and two-iteration separable allocator
// ============================================================================

module lmt_alloc
  import lmt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // response notices, sub-bank s in slice s
  input  logic [SUBBANKS-1:0]                  notice_valid,
  input  logic [SUBBANKS*$clog2(CLIENTS)-1:0]  notice_client,

  // pops to the banks
  output logic [SUBBANKS-1:0]                  pop_valid,
  output logic [SUBBANKS*$clog2(CLIENTS)-1:0]  pop_client,

  // crossbar selects, one-hot over sub-banks, client c in slice c
  output logic [CLIENTS*SUBBANKS-1:0]          select
);

  localparam int CLIENT_W = $clog2(CLIENTS);
  localparam int SLOTS    = 8;
  localparam int COUNT_W  = $clog2(SLOTS + 1);

  logic                 rst_n_local;

  logic [CLIENTS-1:0]   arrive        [SUBBANKS];
  logic [COUNT_W-1:0]   count         [SUBBANKS][CLIENTS];
  logic [CLIENTS-1:0]   pending       [SUBBANKS];
  logic [CLIENTS-1:0]   single        [SUBBANKS];

  logic [SUBBANKS-1:0]  offer         [CLIENTS];
  logic [SUBBANKS-1:0]  offer_second  [CLIENTS];
  logic [SUBBANKS-1:0]  grant_first   [CLIENTS];
  logic [SUBBANKS-1:0]  grant_pass1   [CLIENTS];
  logic [SUBBANKS-1:0]  grant_pass2   [CLIENTS];
  logic [CLIENTS-1:0]   granted_pass1 [SUBBANKS];
  logic [CLIENTS-1:0]   granted_pass2 [SUBBANKS];
  logic [CLIENTS-1:0]   accept_first  [SUBBANKS];
  logic [CLIENTS-1:0]   accept_pass1  [SUBBANKS];
  logic [CLIENTS-1:0]   accept_pass2  [SUBBANKS];
  logic [CLIENTS-1:0]   match         [SUBBANKS];
  logic [SUBBANKS-1:0]  match_column  [CLIENTS];
  logic [SUBBANKS-1:0]  subbank_taken;
  logic [CLIENTS-1:0]   client_taken;

  // reset distribution
  always_ff @(posedge clk) begin
    rst_n_local <= rst_n;
  end

  // ==========================================================================
  // Response counts
  // ==========================================================================

  // notice decode
  for (genvar s = 0; s < SUBBANKS; s++) begin : g_arrive
    for (genvar c = 0; c < CLIENTS; c++) begin : g_client
      assign arrive[s][c] = notice_valid[s] && notice_client[s*CLIENT_W +: CLIENT_W] == CLIENT_W'(c);
    end
  end

  // The flags pending (count > 0) and single (count == 1) are registers next
  // to each count. Their next values are ready before the match, which then
  // only steers one multiplexer level.
  for (genvar s = 0; s < SUBBANKS; s++) begin : g_count
    for (genvar c = 0; c < CLIENTS; c++) begin : g_client
      always_ff @(posedge clk) begin
        if (!rst_n_local) begin
          count[s][c]   <= '0;
          pending[s][c] <= 1'b0;
          single[s][c]  <= 1'b0;
        end else if (match[s][c]) begin
          if (!arrive[s][c]) begin
            count[s][c]   <= count[s][c] - 1'b1;
            pending[s][c] <= !single[s][c];
            single[s][c]  <= count[s][c] == COUNT_W'(2);
          end
        end else if (arrive[s][c]) begin
          count[s][c]   <= count[s][c] + 1'b1;
          pending[s][c] <= 1'b1;
          single[s][c]  <= !pending[s][c];
        end
      end
    end
  end

  // ==========================================================================
  // First iteration
  // ==========================================================================

  // offers to each client
  for (genvar c = 0; c < CLIENTS; c++) begin : g_offer
    for (genvar s = 0; s < SUBBANKS; s++) begin : g_subbank
      assign offer[c][s] = pending[s][c];
    end
  end

  // client grants
  for (genvar c = 0; c < CLIENTS; c++) begin : g_grant_pass1
    lmt_arbiter #(
      .WIDTH (SUBBANKS)
    ) u_arbiter (
      .request (offer[c]),
      .first   (grant_first[c]),
      .grant   (grant_pass1[c])
    );
  end

  // sub-bank accepts
  for (genvar s = 0; s < SUBBANKS; s++) begin : g_accept_pass1
    for (genvar c = 0; c < CLIENTS; c++) begin : g_client
      assign granted_pass1[s][c] = grant_pass1[c][s];
    end

    lmt_arbiter #(
      .WIDTH (CLIENTS)
    ) u_arbiter (
      .request (granted_pass1[s]),
      .first   (accept_first[s]),
      .grant   (accept_pass1[s])
    );
  end

  // Matched after the first iteration. A sub-bank that receives any grant
  // accepts one, so its flag is taken from the grants and the second
  // iteration starts without waiting for the accept arbiters.
  always_comb begin
    client_taken = '0;
    for (int s = 0; s < SUBBANKS; s++) begin
      subbank_taken[s] = |granted_pass1[s];
      client_taken     = client_taken | accept_pass1[s];
    end
  end

  // ==========================================================================
  // Second iteration, unmatched pairs only
  // ==========================================================================

  // A client matched in the first iteration drops its second grant at the
  // arbiter output, which is off the critical path.
  for (genvar c = 0; c < CLIENTS; c++) begin : g_grant_pass2
    logic [SUBBANKS-1:0] grant;

    assign offer_second[c] = offer[c] & ~subbank_taken;

    lmt_arbiter #(
      .WIDTH (SUBBANKS)
    ) u_arbiter (
      .request (offer_second[c]),
      .first   (grant_first[c]),
      .grant   (grant)
    );

    assign grant_pass2[c] = grant & {SUBBANKS{!client_taken[c]}};
  end

  for (genvar s = 0; s < SUBBANKS; s++) begin : g_accept_pass2
    for (genvar c = 0; c < CLIENTS; c++) begin : g_client
      assign granted_pass2[s][c] = grant_pass2[c][s];
    end

    lmt_arbiter #(
      .WIDTH (CLIENTS)
    ) u_arbiter (
      .request (granted_pass2[s]),
      .first   (accept_first[s]),
      .grant   (accept_pass2[s])
    );
  end

  // final match
  for (genvar s = 0; s < SUBBANKS; s++) begin : g_match
    assign match[s] = accept_pass1[s] | accept_pass2[s];

    for (genvar c = 0; c < CLIENTS; c++) begin : g_client
      assign match_column[c][s] = match[s][c];
    end
  end

  // ==========================================================================
  // Round-robin pointers
  // ==========================================================================

  // Only first-iteration matches move the pointers, so that a requester
  // served in the second iteration cannot starve another.
  for (genvar c = 0; c < CLIENTS; c++) begin : g_grant_pointer
    always_ff @(posedge clk) begin
      if (!rst_n_local) begin
        grant_first[c] <= '0;
      end else if (client_taken[c]) begin
        for (int k = 0; k < SUBBANKS; k++) begin
          grant_first[c][k] <= |(grant_pass1[c] & ((SUBBANKS'(1) << k) - 1'b1));
        end
      end
    end
  end

  for (genvar s = 0; s < SUBBANKS; s++) begin : g_accept_pointer
    always_ff @(posedge clk) begin
      if (!rst_n_local) begin
        accept_first[s] <= '0;
      end else if (subbank_taken[s]) begin
        for (int k = 0; k < CLIENTS; k++) begin
          accept_first[s][k] <= |(accept_pass1[s] & ((CLIENTS'(1) << k) - 1'b1));
        end
      end
    end
  end

  // ==========================================================================
  // Pop and select registers
  // ==========================================================================

  for (genvar s = 0; s < SUBBANKS; s++) begin : g_pop
    logic [CLIENT_W-1:0] client;

    always_comb begin
      client = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        if (match[s][c]) begin
          client = client | CLIENT_W'(c);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n_local) begin
        pop_valid[s]                         <= 1'b0;
        pop_client[s*CLIENT_W +: CLIENT_W]   <= '0;
      end else begin
        pop_valid[s]                         <= |match[s];
        pop_client[s*CLIENT_W +: CLIENT_W]   <= client;
      end
    end
  end

  for (genvar c = 0; c < CLIENTS; c++) begin : g_select
    always_ff @(posedge clk) begin
      if (!rst_n_local) begin
        select[c*SUBBANKS +: SUBBANKS] <= '0;
      end else begin
        select[c*SUBBANKS +: SUBBANKS] <= match_column[c];
      end
    end
  end

endmodule
