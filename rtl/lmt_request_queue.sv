// ============================================================================
// lmt_request_queue.sv : per-client lookup queue of a sub-bank
// ============================================================================

module lmt_request_queue
  import lmt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [ROW_W-1:0] push_row,
  input  logic [TAG_W-1:0] push_tag,
  input  logic             push_rsvd,

  input  logic             pop,
  output logic             head_valid,
  output logic [ROW_W-1:0] head_row,
  output logic [TAG_W-1:0] head_tag,
  output logic             head_rsvd
);

  localparam int SLOT_W = ROW_W + TAG_W + 1;

  logic [QUEUE_DEPTH-1:0] write_pointer;
  logic [QUEUE_DEPTH-1:0] read_pointer;
  logic [QUEUE_DEPTH-1:0] write_pointer_next;
  logic [QUEUE_DEPTH-1:0] read_pointer_next;
  logic [QUEUE_DEPTH-1:0] slot_valid;
  logic [QUEUE_DEPTH-1:0] slot_valid_next;
  logic [SLOT_W-1:0]      slot [QUEUE_DEPTH];
  logic [SLOT_W-1:0]      head;

  // one-hot pointers
  assign write_pointer_next = push ? {write_pointer[QUEUE_DEPTH-2:0], write_pointer[QUEUE_DEPTH-1]} : write_pointer;
  assign read_pointer_next  = pop ? {read_pointer[QUEUE_DEPTH-2:0], read_pointer[QUEUE_DEPTH-1]} : read_pointer;
  assign slot_valid_next    = (slot_valid & ~(read_pointer & {QUEUE_DEPTH{pop}})) | (write_pointer & {QUEUE_DEPTH{push}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= QUEUE_DEPTH'(1);
      read_pointer  <= QUEUE_DEPTH'(1);
      slot_valid    <= '0;
      head_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      slot_valid    <= slot_valid_next;
      head_valid    <= |(slot_valid_next & read_pointer_next);
    end
  end

  // slot storage
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_slot
    logic              slot_clk;
    logic [SLOT_W-1:0] stored;

    // The free slot under the write pointer takes the push bus every cycle,
    // whether or not a request comes, so that the gate's enable is a
    // register and not the request that arrives late from the client. A
    // push only ever lands in a free slot, and a slot that holds a request
    // is never clocked.
    lmt_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_pointer[k] & ~slot_valid[k]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {push_rsvd, push_tag, push_row};
      end
    end

    assign slot[k] = stored;
  end

  // head select
  always_comb begin
    head = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      head = head | (slot[k] & {SLOT_W{read_pointer[k]}});
    end
  end

  assign head_row  = head[ROW_W-1:0];
  assign head_tag  = head[ROW_W +: TAG_W];
  assign head_rsvd = head[SLOT_W-1];

endmodule
