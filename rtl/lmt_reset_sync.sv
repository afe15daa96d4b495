// ============================================================================
// lmt_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module lmt_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1_qn;

  // The kit's scan flops have no asynchronous reset, so both stages are kit
  // cells instantiated by name and kept out of the scan chains. Stage 1 is
  // cleared and stage 2 is set by the reset, so that the chain needs no
  // inverter on the inverted outputs.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (rst_n_out)
  );

endmodule
