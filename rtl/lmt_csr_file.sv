// ============================================================================
// lmt_csr_file.sv : register file, error counters and seed folds
// ============================================================================

module lmt_csr_file
  import lmt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // crossing from the register port
  input  logic                         port_rst_n,
  input  logic                         request,
  input  logic                         hold_we,
  input  logic [15:2]                  hold_addr,
  input  logic [31:0]                  hold_wdata,
  output logic                         acknowledge,
  output logic [31:0]                  read_data,

  // configuration
  output logic [4*SEED_W-1:0]          seed_fold,
  output logic [15:0]                  scrub_interval,
  output logic                         inject_write,
  output logic [INJECT_W-1:0]          inject_wdata,
  input  logic [INJECT_W-1:0]          inject,

  // status and error events, sub-bank s in slice s
  input  logic                         table_ready,
  input  logic [SUBBANKS-1:0]          err_corrected,
  input  logic [SUBBANKS-1:0]          err_uncorrectable,
  input  logic [SUBBANKS*ROW_W-1:0]    err_row
);

  localparam logic [31:0] IDENTIFIER = 32'h4C4D5401;

  // word addresses
  localparam logic [3:0] WORD_ID             = 4'h0;
  localparam logic [3:0] WORD_SEED0          = 4'h1;
  localparam logic [3:0] WORD_SEED1          = 4'h2;
  localparam logic [3:0] WORD_SEED2          = 4'h3;
  localparam logic [3:0] WORD_SEED3          = 4'h4;
  localparam logic [3:0] WORD_SCRUB_INTERVAL = 4'h5;
  localparam logic [3:0] WORD_CONTROL        = 4'h6;
  localparam logic [3:0] WORD_INJECT         = 4'h7;
  localparam logic [3:0] WORD_CORRECTED      = 4'h8;
  localparam logic [3:0] WORD_UNCORRECTABLE  = 4'h9;
  localparam logic [3:0] WORD_LAST           = 4'hA;
  localparam logic [3:0] WORD_STATUS         = 4'hB;

  logic                 rst_n_local;
  logic                 requested;
  logic                 port_ready;
  logic                 handshake_rst_n;
  logic                 accept;
  logic                 execute;
  logic                 capture_clk;
  logic                 capture_we;
  logic [15:2]          capture_addr;
  logic [31:0]          capture_wdata;

  logic                 mapped;
  logic [3:0]           word;
  logic                 write;
  logic [3:0]           seed_write;
  logic                 counter_clear;
  logic [31:0]          read_value;
  logic                 read_clk;

  logic [31:0]          seed [4];
  logic [SEED_W-1:0]    fold;
  logic                 interval_clk;

  logic [SUBBANKS-1:0]  corrected_events;
  logic [SUBBANKS-1:0]  uncorrectable_events;
  logic [INDEX_W-1:0]   uncorrectable_index;
  logic [INDEX_W-1:0]   first_index;
  logic [15:0]          corrected_count;
  logic [15:0]          uncorrectable_count;
  logic [INDEX_W-1:0]   last_index;
  logic                 last_valid;

  // reset distribution
  always_ff @(posedge clk) begin
    rst_n_local <= rst_n;
  end

  // ==========================================================================
  // Four-phase handshake
  // ==========================================================================

  lmt_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n_local),
    .d     (request),
    .q     (requested)
  );

  // register port reset, seen in this domain
  lmt_sync u_port_reset_sync (
    .clk   (clk),
    .rst_n (rst_n_local),
    .d     (port_rst_n),
    .q     (port_ready)
  );

  assign handshake_rst_n = rst_n_local && port_ready;

  // The raw reset input gates acceptance and execution, so that no request is
  // taken or carried out at the edge where the core reset takes effect.
  assign accept = requested && !acknowledge && !execute && port_ready && rst_n;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      execute     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      execute     <= accept;
      acknowledge <= execute || (acknowledge && requested);
    end
  end

  // Held request, captured once the synchronized request is seen. The port
  // keeps it stable until the acknowledge returns.
  lmt_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accept || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n_local) begin
      capture_we    <= 1'b0;
      capture_addr  <= '0;
      capture_wdata <= '0;
    end else begin
      capture_we    <= hold_we;
      capture_addr  <= hold_addr;
      capture_wdata <= hold_wdata;
    end
  end

  // ==========================================================================
  // Decode and read
  // ==========================================================================

  assign mapped        = capture_addr[15:6] == '0;
  assign word          = capture_addr[5:2];
  assign write         = execute && rst_n && capture_we && mapped;
  assign counter_clear = write && word == WORD_CONTROL && capture_wdata[0];
  assign inject_write  = write && word == WORD_INJECT;
  assign inject_wdata  = capture_wdata[INJECT_W-1:0];

  for (genvar r = 0; r < 4; r++) begin : g_seed_write
    assign seed_write[r] = write && word == WORD_SEED0 + 4'(r);
  end

  always_comb begin
    read_value = '0;
    if (mapped) begin
      case (word)
        WORD_ID:             read_value = IDENTIFIER;
        WORD_SEED0:          read_value = seed[0];
        WORD_SEED1:          read_value = seed[1];
        WORD_SEED2:          read_value = seed[2];
        WORD_SEED3:          read_value = seed[3];
        WORD_SCRUB_INTERVAL: read_value = {16'b0, scrub_interval};
        WORD_INJECT:         read_value = {16'b0, inject};
        WORD_CORRECTED:      read_value = {16'b0, corrected_count};
        WORD_UNCORRECTABLE:  read_value = {16'b0, uncorrectable_count};
        WORD_LAST:           read_value = {last_valid, 19'b0, last_index};
        WORD_STATUS:         read_value = {31'b0, table_ready};
        default:             read_value = '0;
      endcase
    end
  end

  // Read data stays stable while the acknowledge is high. Writes return zero.
  lmt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (execute || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n_local) begin
      read_data <= '0;
    end else begin
      read_data <= capture_we ? '0 : read_value;
    end
  end

  // ==========================================================================
  // Seeds and scrub interval
  // ==========================================================================

  lmt_seed_fold u_seed_fold (
    .seed (capture_wdata),
    .fold (fold)
  );

  for (genvar r = 0; r < 4; r++) begin : g_seed
    logic              seed_clk;
    logic [31:0]       value;
    logic [SEED_W-1:0] value_fold;

    lmt_clock_gate u_gate (
      .clk         (clk),
      .enable      (seed_write[r] || !rst_n_local),
      .test_enable (scan_en),
      .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      if (!rst_n_local) begin
        value      <= '0;
        value_fold <= '0;
      end else begin
        value      <= capture_wdata;
        value_fold <= fold;
      end
    end

    assign seed[r]                       = value;
    assign seed_fold[r*SEED_W +: SEED_W] = value_fold;
  end

  lmt_clock_gate u_interval_gate (
    .clk         (clk),
    .enable      ((write && word == WORD_SCRUB_INTERVAL) || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  always_ff @(posedge interval_clk) begin
    if (!rst_n_local) begin
      scrub_interval <= SCRUB_INTERVAL_RESET;
    end else begin
      scrub_interval <= capture_wdata[15:0];
    end
  end

  // ==========================================================================
  // Error events
  // ==========================================================================

  // The lowest sub-bank with an uncorrectable read is recorded, as index
  // {row, sub-bank}.
  always_comb begin
    first_index = '0;
    for (int s = SUBBANKS - 1; s >= 0; s--) begin
      if (err_uncorrectable[s]) begin
        first_index = {err_row[s*ROW_W +: ROW_W], 3'(s)};
      end
    end
  end

  // event registers
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      corrected_events     <= '0;
      uncorrectable_events <= '0;
      uncorrectable_index  <= '0;
    end else begin
      corrected_events     <= err_corrected;
      uncorrectable_events <= err_uncorrectable;
      uncorrectable_index  <= first_index;
    end
  end

  lmt_event_counter u_corrected_counter (
    .clk    (clk),
    .rst_n  (rst_n_local),
    .clear  (counter_clear),
    .events (corrected_events),
    .count  (corrected_count)
  );

  lmt_event_counter u_uncorrectable_counter (
    .clk    (clk),
    .rst_n  (rst_n_local),
    .clear  (counter_clear),
    .events (uncorrectable_events),
    .count  (uncorrectable_count)
  );

  // last uncorrectable index
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      last_valid <= 1'b0;
      last_index <= '0;
    end else if (|uncorrectable_events) begin
      last_valid <= 1'b1;
      last_index <= uncorrectable_index;
    end
  end

endmodule
