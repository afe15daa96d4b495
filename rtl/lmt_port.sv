// ============================================================================
// lmt_port.sv : lookup port unit of one client
// ============================================================================

module lmt_port
  import lmt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_n_in,
  input  logic                  scan_en,
  input  logic                  table_ready,
  input  logic [4*SEED_W-1:0]   seed_fold,

  // lookup port
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [KEY_W-1:0]      req_key,
  input  logic [TAG_W-1:0]      req_tag,
  input  logic [OP_W-1:0]       req_op,
  input  logic                  req_count,
  output logic                  rsp_valid,
  output logic [TAG_W-1:0]      rsp_tag,
  output logic [WORD_W-1:0]     rsp_data,

  // issued requests and returned credits
  output logic                  iss_valid,
  output logic [INDEX_W-1:0]    iss_index,
  output logic [TAG_W-1:0]      iss_tag,
  output logic                  iss_count,
  output logic                  iss_rsvd,
  input  logic [SUBBANKS-1:0]   iss_credit,

  // response from the crossbar
  input  logic                  xbar_valid,
  input  logic [TAG_W-1:0]      xbar_tag,
  input  logic [WORD_W-1:0]     xbar_data
);

  localparam int REQUEST_W = KEY_W + TAG_W + OP_W + 1;

  logic                  room;
  logic                  push;
  logic                  head_valid;
  logic [REQUEST_W-1:0]  head_data;
  logic                  window_ready;

  logic [KEY_W-1:0]      head_key;
  logic [TAG_W-1:0]      head_tag;
  logic [OP_W-1:0]       head_op;
  logic                  head_count;

  logic [SEED_W-1:0]     key_fold;
  logic [4*SEED_W-1:0]   seed_fold_port;
  logic [SEED_W-1:0]     region_seed;
  logic                  hashed;
  logic                  reserved;
  logic [INDEX_W-1:0]    index;
  logic [SUBBANKS-1:0]   subbank;

  logic [SUBBANKS-1:0]   credit_available;
  logic [SUBBANKS-1:0]   credit_take;

  // ==========================================================================
  // E0 input buffer
  // ==========================================================================

  // The raw reset input gates ready, so no transfer completes at the edge
  // where reset takes effect.
  assign req_ready = room && rst_n_in && table_ready;
  assign push      = req_valid && req_ready;

  lmt_skid_buffer #(
    .WIDTH (REQUEST_W)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  ({req_count, req_op, req_tag, req_key}),
    .room       (room),
    .pop        (head_valid && window_ready),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  assign {head_count, head_op, head_tag, head_key} = head_data;

  // ==========================================================================
  // E1 hash and sub-bank decode
  // ==========================================================================

  lmt_hash u_hash (
    .key  (head_key),
    .fold (key_fold)
  );

  // Every port holds its own copy of the seed folds, so that no register
  // drives all eight ports along the strip. The copies are equal, and keep
  // stops synthesis from merging them into one.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_fold_port <= '0;
    end else begin
      seed_fold_port <= seed_fold;
    end
  end

  // opcode decode
  assign region_seed = seed_fold_port[head_op[1:0]*SEED_W +: SEED_W];
  assign hashed      = !head_op[2];
  assign reserved    = head_op[2] && (head_op[1:0] != 2'd0);

  // Reserved opcodes are sent as direct lookups so that every request still
  // gets one response. Their count flag is cleared.
  assign index   = hashed ? {head_op[1:0], key_fold ^ region_seed} : head_key[INDEX_W-1:0];
  assign subbank = SUBBANKS'(1) << index[2:0];

  // ==========================================================================
  // E2 issue
  // ==========================================================================

  lmt_issue_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid      (head_valid),
    .write_ready      (window_ready),
    .write_index      (index),
    .write_subbank    (subbank),
    .write_tag        (head_tag),
    .write_count      (head_count && !reserved),
    .write_rsvd       (reserved),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .iss_valid        (iss_valid),
    .iss_index        (iss_index),
    .iss_tag          (iss_tag),
    .iss_count        (iss_count),
    .iss_rsvd         (iss_rsvd)
  );

  lmt_credit_counters u_credits (
    .clk       (clk),
    .rst_n     (rst_n),
    .take      (credit_take),
    .credit    (iss_credit),
    .available (credit_available)
  );

  // ==========================================================================
  // E9 response
  // ==========================================================================

  lmt_response_register u_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (xbar_valid),
    .in_tag    (xbar_tag),
    .in_data   (xbar_data),
    .out_valid (rsp_valid),
    .out_tag   (rsp_tag),
    .out_data  (rsp_data)
  );

endmodule
