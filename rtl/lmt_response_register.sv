// ============================================================================
// lmt_response_register.sv : response output register of one client
// ============================================================================

module lmt_response_register
  import lmt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [TAG_W-1:0]  in_tag,
  input  logic [WORD_W-1:0] in_data,

  output logic              out_valid,
  output logic [TAG_W-1:0]  out_tag,
  output logic [WORD_W-1:0] out_data
);

  logic data_clk;

  // valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // tag and data, held between responses
  lmt_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      out_tag  <= '0;
      out_data <= '0;
    end else begin
      out_tag  <= in_tag;
      out_data <= in_data;
    end
  end

endmodule
