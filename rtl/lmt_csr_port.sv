// ============================================================================
// lmt_csr_port.sv : register port handshake on the register clock
// ============================================================================

module lmt_csr_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        requester_rst_n,
  input  logic        scan_en,

  // register port
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:2] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // crossing to the register file
  output logic        request,
  output logic        hold_we,
  output logic [15:2] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic rst_n_local;
  logic acknowledged;
  logic ack_pulse;
  logic idle;
  logic start;
  logic finish;
  logic armed;
  logic requester_reset_seen;
  logic hold_clk;
  logic [31:0] read_hold;

  // reset distribution
  always_ff @(posedge reg_clk) begin
    rst_n_local <= rst_n;
  end

  // ==========================================================================
  // Four-phase handshake
  // ==========================================================================

  lmt_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (rst_n_local),
    .d     (acknowledge),
    .q     (acknowledged)
  );

  // A request still high when a register reset starts may already have been
  // applied, so after the reset it is taken only once csr_req has been seen
  // low. The flag is sampled at the first edge of the reset only, because the
  // synchronized reset ends two edges after the requester's own, which may
  // raise a new request at once. A core reset alone leaves the flag alone.
  always_ff @(posedge reg_clk) begin
    requester_reset_seen <= !requester_rst_n;
    if (!requester_rst_n && !requester_reset_seen) begin
      armed <= !csr_req;
    end else begin
      armed <= armed || !csr_req;
    end
  end

  // A new transfer starts only once the previous acknowledge has fallen. The
  // raw reset input gates the start, so that no transfer begins at the edge
  // where either reset takes effect.
  assign idle   = !request && !acknowledged && !ack_pulse;
  assign start  = csr_req && idle && rst_n && armed;
  assign finish = request && acknowledged;

  always_ff @(posedge reg_clk) begin
    if (!rst_n_local) begin
      request   <= 1'b0;
      ack_pulse <= 1'b0;
      read_hold <= '0;
    end else begin
      request   <= start || (request && !finish);
      ack_pulse <= finish;
      read_hold <= finish ? read_data : '0;
    end
  end

  // The raw reset input ends the acknowledge at once, and csr_rdata with it,
  // so that csr_rdata is 0 whenever csr_ack is low.
  assign csr_ack   = ack_pulse && rst_n;
  assign csr_rdata = read_hold & {32{csr_ack}};

  // ==========================================================================
  // Held request
  // ==========================================================================

  lmt_clock_gate u_gate (
    .clk         (reg_clk),
    .enable      (start || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n_local) begin
      hold_we    <= 1'b0;
      hold_addr  <= '0;
      hold_wdata <= '0;
    end else begin
      hold_we    <= csr_we;
      hold_addr  <= csr_addr;
      hold_wdata <= csr_wdata;
    end
  end

endmodule
