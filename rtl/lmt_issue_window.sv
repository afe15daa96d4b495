// ============================================================================
// lmt_issue_window.sv : four-entry issue window and request output register
// ============================================================================

module lmt_issue_window
  import lmt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // decoded request from the hash stage
  input  logic                write_valid,
  output logic                write_ready,
  input  logic [INDEX_W-1:0]  write_index,
  input  logic [SUBBANKS-1:0] write_subbank,
  input  logic [TAG_W-1:0]    write_tag,
  input  logic                write_count,
  input  logic                write_rsvd,

  // credits
  input  logic [SUBBANKS-1:0] credit_available,
  output logic [SUBBANKS-1:0] credit_take,

  // issued request
  output logic                iss_valid,
  output logic [INDEX_W-1:0]  iss_index,
  output logic [TAG_W-1:0]    iss_tag,
  output logic                iss_count,
  output logic                iss_rsvd
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]  valid;
  logic [ENTRIES-1:0]  eligible;
  logic [ENTRIES-1:0]  blocked;
  logic [ENTRIES-1:0]  select;
  logic [ENTRIES-1:0]  free;
  logic [ENTRIES-1:0]  write_slot;
  logic [ENTRIES-1:0]  older [ENTRIES];

  logic [INDEX_W-1:0]  entry_index    [ENTRIES];
  logic [SUBBANKS-1:0] entry_subbank  [ENTRIES];
  logic [TAG_W-1:0]    entry_tag      [ENTRIES];
  logic                entry_count    [ENTRIES];
  logic                entry_rsvd     [ENTRIES];

  logic [INDEX_W-1:0]  select_index;
  logic [TAG_W-1:0]    select_tag;
  logic                select_count;
  logic                select_rsvd;

  // ==========================================================================
  // Issue selection
  // ==========================================================================

  // eligibility
  for (genvar i = 0; i < ENTRIES; i++) begin : g_eligible
    assign eligible[i] = valid[i] && |(entry_subbank[i] & credit_available);
  end

  // oldest eligible entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        blocked[i] = blocked[i] || (eligible[j] && older[j][i]);
      end
      select[i] = eligible[i] && !blocked[i];
    end
  end

  // selected fields
  always_comb begin
    select_index = '0;
    select_tag   = '0;
    select_count = 1'b0;
    select_rsvd  = 1'b0;
    credit_take  = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (select[i]) begin
        select_index = select_index | entry_index[i];
        select_tag   = select_tag | entry_tag[i];
        select_count = select_count | entry_count[i];
        select_rsvd  = select_rsvd | entry_rsvd[i];
        credit_take  = credit_take | entry_subbank[i];
      end
    end
  end

  // request output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      iss_index <= '0;
      iss_tag   <= '0;
      iss_count <= 1'b0;
      iss_rsvd  <= 1'b0;
    end else begin
      iss_valid <= |eligible;
      iss_index <= select_index;
      iss_tag   <= select_tag;
      iss_count <= select_count;
      iss_rsvd  <= select_rsvd;
    end
  end

  // ==========================================================================
  // Entry allocation
  // ==========================================================================

  // The slot of the entry issuing in this cycle can take the new entry, so a
  // full window still accepts one request per issue.
  assign free        = ~valid | select;
  assign write_ready = |free;

  // lowest free slot
  assign write_slot = {ENTRIES{write_valid}} & free & (~free + 1'b1);

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~select) | write_slot;
    end
  end

  // Age order, one register per pair. older[i][j] is set when entry i was
  // written before entry j.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_age_column
      logic pair_order;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pair_order <= 1'b0;
        end else if (write_slot[j]) begin
          pair_order <= 1'b1;
        end else if (write_slot[i]) begin
          pair_order <= 1'b0;
        end
      end

      assign older[i][j] = pair_order;
      assign older[j][i] = !pair_order;
    end
  end

  // entry fields
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                entry_clk;
    logic [INDEX_W-1:0]  index_q;
    logic [SUBBANKS-1:0] subbank_q;
    logic [TAG_W-1:0]    tag_q;
    logic                count_q;
    logic                rsvd_q;

    lmt_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_slot[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        index_q   <= '0;
        subbank_q <= '0;
        tag_q     <= '0;
        count_q   <= 1'b0;
        rsvd_q    <= 1'b0;
      end else begin
        index_q   <= write_index;
        subbank_q <= write_subbank;
        tag_q     <= write_tag;
        count_q   <= write_count;
        rsvd_q    <= write_rsvd;
      end
    end

    assign entry_index[i]   = index_q;
    assign entry_subbank[i] = subbank_q;
    assign entry_tag[i]     = tag_q;
    assign entry_count[i]   = count_q;
    assign entry_rsvd[i]    = rsvd_q;
  end

endmodule
