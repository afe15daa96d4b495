// ============================================================================
// lmt_update.sv : table-update stream input and steering to the banks
// ============================================================================

module lmt_update
  import lmt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  table_ready,

  // update stream
  input  logic                  upd_tvalid,
  output logic                  upd_tready,
  input  logic [ENTRY_W-1:0]    beat_entry,
  input  logic [MASK_W-1:0]     beat_mask,
  input  logic [INDEX_W-1:0]    beat_index,

  // updates to the banks
  output logic [BANKS-1:0]      bank_valid,
  output logic                  bank_sub,
  output logic [ROW_W-1:0]      bank_row,
  output logic [ENTRY_W-1:0]    bank_data,
  output logic [MASK_W-1:0]     bank_mask,
  output logic [INJECT_W-1:0]   bank_inject,
  input  logic [SUBBANKS-1:0]   bank_credit,

  // error injection register
  input  logic                  inject_write,
  input  logic [INJECT_W-1:0]   inject_wdata,
  output logic [INJECT_W-1:0]   inject
);

  localparam int BEAT_W   = ENTRY_W + MASK_W + INDEX_W;
  localparam int CREDITS  = 2;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic                  rst_n_local;
  logic                  room;
  logic                  push;
  logic                  pop;
  logic                  head_valid;
  logic [BEAT_W-1:0]     head_data;
  logic [ENTRY_W-1:0]    head_entry;
  logic [MASK_W-1:0]     head_mask;
  logic [INDEX_W-1:0]    head_index;
  logic                  head_empty;
  logic                  send;
  logic [SUBBANKS-1:0]   credit_available;
  logic [SUBBANKS-1:0]   credit_take;
  logic                  output_clk;

  // reset distribution
  always_ff @(posedge clk) begin
    rst_n_local <= rst_n;
  end

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  // The raw reset input gates ready, so no beat is taken at the edge where
  // reset takes effect.
  assign upd_tready = room && rst_n && table_ready;
  assign push       = upd_tvalid && upd_tready;

  lmt_skid_buffer #(
    .WIDTH (BEAT_W)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n_local),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  ({beat_index, beat_mask, beat_entry}),
    .room       (room),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  assign {head_index, head_mask, head_entry} = head_data;

  // ==========================================================================
  // Steering
  // ==========================================================================

  // A beat with an all-zero mask is dropped without a credit. Other beats
  // leave in order, each waiting for a credit of its own sub-bank.
  assign head_empty  = head_mask == '0;
  assign send        = head_valid && !head_empty && credit_available[head_index[2:0]];
  assign pop         = send || (head_valid && head_empty);
  assign credit_take = SUBBANKS'(send) << head_index[2:0];

  // sub-bank credits
  for (genvar s = 0; s < SUBBANKS; s++) begin : g_credit
    logic [CREDIT_W-1:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n_local) begin
        count <= CREDIT_W'(CREDITS);
      end else if (credit_take[s] && !bank_credit[s]) begin
        count <= count - 1'b1;
      end else if (bank_credit[s] && !credit_take[s]) begin
        count <= count + 1'b1;
      end
    end

    assign credit_available[s] = count != '0;
  end

  // ==========================================================================
  // Error injection
  // ==========================================================================

  // A register write in the cycle of a send wins over the clear, so the new
  // value waits for the next beat.
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      inject <= '0;
    end else if (inject_write) begin
      inject <= inject_wdata;
    end else if (send) begin
      inject <= '0;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= BANKS'(send) << head_index[2:1];
    end
  end

  lmt_clock_gate u_gate (
    .clk         (clk),
    .enable      (send || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n_local) begin
      bank_sub    <= 1'b0;
      bank_row    <= '0;
      bank_data   <= '0;
      bank_mask   <= '0;
      bank_inject <= '0;
    end else begin
      bank_sub    <= head_index[0];
      bank_row    <= head_index[11:3];
      bank_data   <= head_entry;
      bank_mask   <= head_mask;
      bank_inject <= inject;
    end
  end

endmodule
