// ============================================================================
// sim_cells.sv : behavioural kit cells and memory for own simulations
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

// ============================================================================
// Flip-flop with asynchronous reset and set, inverted output
// ============================================================================

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      QN <= 1'b1;
    else if (!SETN)
      QN <= 1'b0;
    else
      QN <= ~D;

endmodule

// ============================================================================
// Table memory, 256 x 128, single port
// ============================================================================

// Writes replace the word. Read data is unknown after a cycle without
// ce_in, as in the platform model.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
