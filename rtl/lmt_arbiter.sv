// ============================================================================
// lmt_arbiter.sv : round-robin arbiter with thermometer priority mask
// ============================================================================

module lmt_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] blocked;

  // Requesters whose first bit is set go ahead of the others; within each
  // group the lower index wins. Every pair is compared in parallel, so the
  // grant is a few gate levels behind the request.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < WIDTH; j++) begin
        if (j < i) begin
          blocked[i] = blocked[i] || (request[j] && (first[j] || !first[i]));
        end else if (j > i) begin
          blocked[i] = blocked[i] || (request[j] && first[j] && !first[i]);
        end
      end
    end
  end

  assign grant = request & ~blocked;

endmodule
