// ============================================================================
// lmt_xbar.sv : eight-by-eight response crossbar and its registers
// ============================================================================

module lmt_xbar
  import lmt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // selects from the allocator, one-hot over sub-banks, client c in slice c
  input  logic [CLIENTS*SUBBANKS-1:0]   select,

  // sub-bank response buses, sub-bank s in slice s
  input  logic [SUBBANKS*TAG_W-1:0]     bus_tag,
  input  logic [SUBBANKS*WORD_W-1:0]    bus_data,

  // crossbar registers, client c in slice c
  output logic [CLIENTS-1:0]            xbar_valid,
  output logic [CLIENTS*TAG_W-1:0]      xbar_tag,
  output logic [CLIENTS*WORD_W-1:0]     xbar_data
);

  logic rst_n_local;

  // reset distribution
  always_ff @(posedge clk) begin
    rst_n_local <= rst_n;
  end

  // The bank presents a popped response one cycle after the pop, so every
  // client slice delays its select by one register before the multiplexer.
  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    logic [SUBBANKS-1:0] select_delayed;
    logic [TAG_W-1:0]    tag;
    logic [WORD_W-1:0]   data;
    logic                data_clk;
    logic                valid_q;
    logic [TAG_W-1:0]    tag_q;
    logic [WORD_W-1:0]   data_q;

    always_ff @(posedge clk) begin
      if (!rst_n_local) begin
        select_delayed <= '0;
        valid_q        <= 1'b0;
      end else begin
        select_delayed <= select[c*SUBBANKS +: SUBBANKS];
        valid_q        <= |select_delayed;
      end
    end

    // one-hot multiplexer
    always_comb begin
      tag  = '0;
      data = '0;
      for (int s = 0; s < SUBBANKS; s++) begin
        tag  = tag | (bus_tag[s*TAG_W +: TAG_W] & {TAG_W{select_delayed[s]}});
        data = data | (bus_data[s*WORD_W +: WORD_W] & {WORD_W{select_delayed[s]}});
      end
    end

    // response register
    lmt_clock_gate u_gate (
      .clk         (clk),
      .enable      (|select_delayed || !rst_n_local),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n_local) begin
        tag_q  <= '0;
        data_q <= '0;
      end else begin
        tag_q  <= tag;
        data_q <= data;
      end
    end

    assign xbar_valid[c]                 = valid_q;
    assign xbar_tag[c*TAG_W +: TAG_W]    = tag_q;
    assign xbar_data[c*WORD_W +: WORD_W] = data_q;
  end

endmodule
