// ============================================================================
// lmt_table_clear.sv : zero fill of a sub-bank after reset
// ============================================================================

module lmt_table_clear
  import lmt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              active,
  output logic [ADDR_W-1:0] address,
  output logic              done
);

  // both SRAMs of the sub-bank are written in parallel, one address a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address <= '0;
      done    <= 1'b0;
    end else if (!done) begin
      address <= address + ADDR_W'(1);
      done    <= &address;
    end
  end

  assign active = ~done;

endmodule
