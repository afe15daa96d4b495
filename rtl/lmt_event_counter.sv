// ============================================================================
// lmt_event_counter.sv : saturating count of simultaneous error events
// ============================================================================

module lmt_event_counter
  import lmt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic [SUBBANKS-1:0] events,
  output logic [15:0]         count
);

  localparam int ADDED_W = $clog2(SUBBANKS + 1);

  logic [ADDED_W-1:0] added;
  logic [ADDED_W-1:0] added_q;
  logic [16:0]        sum;

  // event population count, registered
  always_comb begin
    added = '0;
    for (int s = 0; s < SUBBANKS; s++) begin
      added = added + ADDED_W'(events[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      added_q <= '0;
    end else begin
      added_q <= added;
    end
  end

  // saturating accumulate
  assign sum = {1'b0, count} + 17'(added_q);

  // A clear drops the events that reach the adder in its cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= '1;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
