// ============================================================================
// lmt_update_queue.sv : two-entry in-order table update queue
// ============================================================================

module lmt_update_queue
  import lmt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                push,
  input  logic [ROW_W-1:0]    push_row,
  input  logic [WORD_W-1:0]   push_word,
  input  logic [MASK_W-1:0]   push_mask,
  input  logic [INJECT_W-1:0] push_inject,

  // grants that read a row for a write slot
  input  logic                pop,
  input  logic                scrub_grant,
  input  logic [ROW_W-1:0]    scrub_row,

  // in-flight positions 3 and 2
  input  logic                position3_valid,
  input  logic [ROW_W-1:0]    position3_row,
  input  logic                position2_valid,
  input  logic [ROW_W-1:0]    position2_row,

  output logic                head_ready,
  output logic                head_full,
  output logic [ROW_W-1:0]    head_row,
  output logic [WORD_W-1:0]   head_word,
  output logic [MASK_W-1:0]   head_mask,
  output logic [INJECT_W-1:0] head_inject,
  output logic                position1_waiting
);

  localparam int ENTRY_BITS = ROW_W + WORD_W + MASK_W + INJECT_W;

  logic [1:0]            valid;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] tail_entry;
  logic [ROW_W-1:0]      entry_row [2];
  logic [2:0]            hit [2];
  logic                  rmw_grant;
  logic                  load_head;
  logic                  load_tail;
  logic                  head_from_tail;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [2:0]            push_hit;
  logic [2:0]            head_hit_shifted;
  logic [2:0]            tail_hit_shifted;

  assign push_entry   = {push_inject, push_mask, push_word, push_row};
  assign entry_row[0] = head_entry[ROW_W-1:0];
  assign entry_row[1] = tail_entry[ROW_W-1:0];
  assign rmw_grant    = pop & ~head_full;

  // occupancy
  assign head_from_tail = pop & valid[1];
  assign load_head      = head_from_tail | (push & (pop | ~valid[0]));
  assign load_tail      = push & (pop ? valid[1] : valid[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (pop) begin
      valid <= {valid[1] & push, valid[1] | push};
    end else begin
      valid <= {valid[1] | (valid[0] & push), valid[0] | push};
    end
  end

  // In-flight row flags, index p-1 for position p. A new read grant enters
  // position 3, so every entry compares against the granted row here.
  assign push_hit[2] = (scrub_grant & (push_row == scrub_row)) | (rmw_grant & (push_row == entry_row[0]));
  assign push_hit[1] = position3_valid & (push_row == position3_row);
  assign push_hit[0] = position2_valid & (push_row == position2_row);

  assign head_hit_shifted[2] = scrub_grant & (entry_row[0] == scrub_row);
  assign head_hit_shifted[1] = hit[0][2];
  assign head_hit_shifted[0] = hit[0][1];

  assign tail_hit_shifted[2] = (scrub_grant & (entry_row[1] == scrub_row)) | (rmw_grant & (entry_row[1] == entry_row[0]));
  assign tail_hit_shifted[1] = hit[1][2];
  assign tail_hit_shifted[0] = hit[1][1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit[0] <= '0;
      hit[1] <= '0;
    end else begin
      if (head_from_tail) begin
        hit[0] <= tail_hit_shifted;
      end else if (load_head) begin
        hit[0] <= push_hit;
      end else begin
        hit[0] <= head_hit_shifted;
      end
      if (load_tail) begin
        hit[1] <= push_hit;
      end else begin
        hit[1] <= tail_hit_shifted;
      end
    end
  end

  // entry storage
  logic head_clk;
  logic tail_clk;

  lmt_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  lmt_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (load_tail | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  // The head loads from the tail whenever the tail is occupied, so the
  // select is a register and the grant reaches only the clock gate.
  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_entry <= '0;
    end else if (valid[1]) begin
      head_entry <= tail_entry;
    end else begin
      head_entry <= push_entry;
    end
  end

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      tail_entry <= '0;
    end else begin
      tail_entry <= push_entry;
    end
  end

  // head fields
  assign head_ready  = valid[0] & ~(|hit[0]);
  assign head_row    = entry_row[0];
  assign head_word   = head_entry[ROW_W +: WORD_W];
  assign head_mask   = head_entry[ROW_W+WORD_W +: MASK_W];
  assign head_inject = head_entry[ENTRY_BITS-1 -: INJECT_W];
  assign head_full   = &head_mask;

  // an update to the row of position 1 waits here
  assign position1_waiting = (valid[0] & hit[0][0]) | (valid[1] & hit[1][0]);

endmodule
