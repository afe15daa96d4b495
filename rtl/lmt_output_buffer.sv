// ============================================================================
// lmt_output_buffer.sv : eight-slot response buffer of a sub-bank
// ============================================================================

module lmt_output_buffer
  import lmt_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // slot reservation at grant
  input  logic               reserve,
  output logic               room,

  // response write
  input  logic               write,
  input  logic [2:0]         write_client,
  input  logic [TAG_W-1:0]   write_tag,
  input  logic [ENTRY_W-1:0] write_entry,
  input  logic [2:0]         write_status,

  // pop by client
  input  logic               pop_valid,
  input  logic [2:0]         pop_client,
  output logic [TAG_W-1:0]   rsp_tag,
  output logic [WORD_W-1:0]  rsp_data
);

  localparam int SLOTS  = 8;
  localparam int SLOT_W = 3 + TAG_W + ENTRY_W;

  logic [SLOTS-1:0]  slot_valid;
  logic [2:0]        slot_client [SLOTS];
  logic [SLOT_W-1:0] slot_response [SLOTS];
  logic [SLOTS-1:0]  free_select;
  logic [SLOTS-1:0]  older [SLOTS];
  logic [SLOTS-1:0]  blocked;
  logic [SLOTS-1:0]  pop_match;
  logic [SLOTS-1:0]  pop_select;
  logic [SLOT_W-1:0] pop_response;
  logic              full_next;
  logic [3:0]        occupied;
  logic [3:0]        occupied_next;

  // lowest free slot
  always_comb begin
    free_select = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!slot_valid[k]) begin
        free_select = SLOTS'(1) << k;
      end
    end
  end

  // Age order, one register per pair. older[i][j] is set when slot i was
  // written before slot j.
  for (genvar i = 0; i < SLOTS; i++) begin : g_age_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < SLOTS; j++) begin : g_age_column
      logic pair_order;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pair_order <= 1'b0;
        end else if (write & free_select[j]) begin
          pair_order <= 1'b1;
        end else if (write & free_select[i]) begin
          pair_order <= 1'b0;
        end
      end

      assign older[i][j] = pair_order;
      assign older[j][i] = !pair_order;
    end
  end

  // A slot is blocked while an older slot holds a response of the same
  // client. The terms are registers only, so the pop's client reaches the
  // select through one gate more than its compare.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      blocked[k] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        blocked[k] = blocked[k] || (slot_valid[j] && older[j][k] && (slot_client[j] == slot_client[k]));
      end
    end
  end

  // oldest slot of the popped client
  for (genvar k = 0; k < SLOTS; k++) begin : g_match
    assign pop_match[k]  = pop_valid & slot_valid[k] & (slot_client[k] == pop_client);
    assign pop_select[k] = pop_match[k] & ~blocked[k];
  end

  // Slots are counted from the grant, so that every granted lookup finds a
  // free slot two cycles later when its response is written. A pop always
  // finds its response, so the count takes the pop itself, not the match.
  assign occupied_next = occupied + {3'b000, reserve} - {3'b000, pop_valid};

  always_comb begin
    if (reserve & ~pop_valid) begin
      full_next = (occupied == 4'(SLOTS - 1));
    end else if (pop_valid & ~reserve) begin
      full_next = 1'b0;
    end else begin
      full_next = (occupied == 4'(SLOTS));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied   <= '0;
      room       <= 1'b1;
      slot_valid <= '0;
    end else begin
      occupied   <= occupied_next;
      room       <= ~full_next;
      slot_valid <= (slot_valid & ~pop_select) | (free_select & {SLOTS{write}});
    end
  end

  // slot storage
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic              slot_clk;
    logic [2:0]        client;
    logic [SLOT_W-1:0] response;

    lmt_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & free_select[k]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        client   <= '0;
        response <= '0;
      end else begin
        client   <= write_client;
        response <= {write_status, write_tag, write_entry};
      end
    end

    assign slot_client[k]   = client;
    assign slot_response[k] = response;
  end

  // response select
  always_comb begin
    pop_response = '0;
    for (int k = 0; k < SLOTS; k++) begin
      pop_response = pop_response | (slot_response[k] & {SLOT_W{pop_select[k]}});
    end
  end

  // response register
  logic response_clk;

  lmt_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (pop_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      rsp_tag  <= '0;
      rsp_data <= '0;
    end else begin
      rsp_tag  <= pop_response[ENTRY_W +: TAG_W];
      rsp_data <= {5'b00000, pop_response[SLOT_W-1 -: 3], pop_response[ENTRY_W-1:0]};
    end
  end

endmodule
