// ============================================================================
// lmt_credit_counters.sv : per sub-bank queue credits of one client
// ============================================================================

module lmt_credit_counters
  import lmt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [SUBBANKS-1:0] take,
  input  logic [SUBBANKS-1:0] credit,
  output logic [SUBBANKS-1:0] available
);

  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  logic [COUNT_W-1:0] count [SUBBANKS];

  // A take and a returned credit in one cycle leave the count unchanged.
  for (genvar s = 0; s < SUBBANKS; s++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[s] <= COUNT_W'(QUEUE_DEPTH);
      end else if (take[s] && !credit[s]) begin
        count[s] <= count[s] - 1'b1;
      end else if (credit[s] && !take[s]) begin
        count[s] <= count[s] + 1'b1;
      end
    end

    assign available[s] = count[s] != '0;
  end

endmodule
