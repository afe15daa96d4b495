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

  logic [1:0]       valid;
  logic [1:0]       valid_next;
  logic             write_pointer;
  logic             read_pointer;
  logic [WIDTH-1:0] slot_data [2];

  // occupancy
  always_comb begin
    valid_next = valid;
    if (pop) begin
      valid_next[read_pointer] = 1'b0;
    end
    if (push) begin
      valid_next[write_pointer] = 1'b1;
    end
  end

  // Room resets low and rises one cycle after the local reset ends, so no
  // transfer can be taken while the buffer is still in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid         <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      room          <= 1'b0;
    end else begin
      valid         <= valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      room          <= !(valid_next[0] && valid_next[1]);
    end
  end

  // data slots
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic slot_clk;

    lmt_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == 1'(k)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        slot_data[k] <= '0;
      end else begin
        slot_data[k] <= push_data;
      end
    end
  end

  // head
  assign head_valid = valid[read_pointer];
  assign head_data  = slot_data[read_pointer];

endmodule
