// ============================================================================
// lmt_inflight.sv : rows read for a pending write slot
// ============================================================================

module lmt_inflight
  import lmt_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               enter,
  input  logic               enter_scrub,
  input  logic [ROW_W-1:0]   enter_row,

  // index p-1 holds the entry p cycles before its write slot
  output logic [2:0]         valid,
  output logic [2:0]         scrub,
  output logic [3*ROW_W-1:0] row
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      scrub <= '0;
      row   <= '0;
    end else begin
      valid <= {enter, valid[2:1]};
      scrub <= {enter_scrub, scrub[2:1]};
      row   <= {enter_row, row[3*ROW_W-1:ROW_W]};
    end
  end

endmodule
