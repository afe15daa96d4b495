// ============================================================================
// lmt_skid_buffer.sv : two-entry input buffer with registered room
// ============================================================================

module lmt_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic             head_clk;
  logic             spill_clk;
  logic             head_write;
  logic             spill_write;
  logic             spill_valid;
  logic             head_valid_next;
  logic             spill_valid_next;
  logic [WIDTH-1:0] spill_data;

  // The head register feeds the hash directly. The spill entry moves into it
  // on a pop, so no read multiplexer sits in front of the hash.
  assign head_write       = (pop && (spill_valid || push)) || (push && !head_valid);
  assign spill_write      = push && head_valid && !(pop && !spill_valid);
  assign head_valid_next  = push || spill_valid || (head_valid && !pop);
  assign spill_valid_next = (spill_valid && !pop) || spill_write;

  // Room resets low and rises one cycle after the local reset ends, so no
  // transfer can be taken while the buffer is still in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spill_valid <= 1'b0;
      room        <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spill_valid <= spill_valid_next;
      room        <= !spill_valid_next;
    end
  end

  // head entry
  lmt_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (spill_valid) begin
      head_data <= spill_data;
    end else begin
      head_data <= push_data;
    end
  end

  // spill entry
  lmt_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    if (!rst_n) begin
      spill_data <= '0;
    end else begin
      spill_data <= push_data;
    end
  end

endmodule
