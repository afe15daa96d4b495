// ============================================================================
// lmt_scrubber.sv : scrub interval timer and row pointer
// ============================================================================

module lmt_scrubber
  import lmt_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic [15:0]        scrub_interval,

  // grants of row-reading accesses
  input  logic               grant,
  input  logic               update_grant,
  input  logic [ROW_W-1:0]   update_row,

  // in-flight positions 3 and 2
  input  logic               position3_valid,
  input  logic [ROW_W-1:0]   position3_row,
  input  logic               position2_valid,
  input  logic [ROW_W-1:0]   position2_row,

  output logic [ROW_W-1:0]   row,
  output logic               request,
  output logic               overdue
);

  logic [5:0]       prescale;
  logic [15:0]      units;
  logic [16:0]      units_next;
  logic             stopped;
  logic             interval_start;
  logic             pending;
  logic [2:0]       hit;
  logic [ROW_W-1:0] row_next;

  // interval timer in units of 64 cycles, started when the table is cleared
  assign stopped        = ~enable | (scrub_interval == 16'd0);
  assign units_next     = {1'b0, units} + 17'd1;
  assign interval_start = ~stopped & (prescale == 6'd0) & (units == 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      units    <= '0;
    end else if (stopped) begin
      prescale <= '0;
      units    <= '0;
    end else begin
      prescale <= prescale + 6'd1;
      if (&prescale) begin
        units <= (units_next >= {1'b0, scrub_interval}) ? 16'd0 : units_next[15:0];
      end
    end
  end

  // one read pending at most, overdue once an interval passes without it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      overdue <= 1'b0;
    end else if (stopped) begin
      pending <= 1'b0;
      overdue <= 1'b0;
    end else if (interval_start) begin
      pending <= 1'b1;
      overdue <= pending & ~grant;
    end else if (grant) begin
      pending <= 1'b0;
      overdue <= 1'b0;
    end
  end

  // row pointer advances at the read grant
  assign row_next = row + ROW_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
    end else if (grant) begin
      row <= row_next;
    end
  end

  // Row matches against the in-flight table are kept as flags, index p-1 for
  // position p, so that the arbiter reads them without a comparator.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= '0;
    end else if (grant) begin
      hit[2] <= 1'b0;
      hit[1] <= position3_valid & (row_next == position3_row);
      hit[0] <= position2_valid & (row_next == position2_row);
    end else begin
      hit[2] <= update_grant & (row == update_row);
      hit[1] <= hit[2];
      hit[0] <= hit[1];
    end
  end

  assign request = pending & ~(|hit);

endmodule
