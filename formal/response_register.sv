// ============================================================================
// response_register.sv : response register against its mutant
// ============================================================================

module response_register_miter (
  input logic         rst_n,
  input logic         in_valid,
  input logic [5:0]   in_tag,
  input logic [127:0] in_data
);

  logic         clk;
  logic         reset_seen;
  logic         gold_valid;
  logic [5:0]   gold_tag;
  logic [127:0] gold_data;
  logic         mutant_valid;
  logic [5:0]   mutant_tag;
  logic [127:0] mutant_data;

  lmt_response_register gold (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .in_data   (in_data),
    .out_valid (gold_valid),
    .out_tag   (gold_tag),
    .out_data  (gold_data)
  );

  mutant_response_register mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .in_data   (in_data),
    .out_valid (mutant_valid),
    .out_tag   (mutant_tag),
    .out_data  (mutant_data)
  );

  // clock and synchronous inputs
  initial clk = 1'b0;
  initial reset_seen = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    if (clk == 1'b0 && rst_n == 1'b0)
      reset_seen <= 1'b1;
  end

  always @($global_clock) begin
    if (!$rose(clk)) begin
      assume ($stable(rst_n));
      assume ($stable(in_valid));
      assume ($stable(in_tag));
      assume ($stable(in_data));
    end
  end

  // tag and data count only with valid
  always @* begin
    if (reset_seen) begin
      assert (gold_valid == mutant_valid);
      if (gold_valid) begin
        assert (gold_tag == mutant_tag);
        assert (gold_data == mutant_data);
      end
    end
  end

endmodule
