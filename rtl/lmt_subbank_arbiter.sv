// ============================================================================
// lmt_subbank_arbiter.sv : sub-bank access arbiter
// ============================================================================

module lmt_subbank_arbiter
  import lmt_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // requesters in priority order
  input  logic               write_slot,
  input  logic               scrub_request,
  input  logic               scrub_overdue,
  input  logic               update_ready,
  input  logic [CLIENTS-1:0] lookup_valid,
  input  logic               lookup_room,

  output logic               grant_write_slot,
  output logic               grant_scrub,
  output logic               grant_update,
  output logic               grant_lookup,
  output logic [CLIENTS-1:0] grant_client
);

  logic [CLIENTS-1:0] preferred;
  logic [CLIENTS-1:0] preferred_valid;
  logic [CLIENTS-1:0] first_preferred;
  logic [CLIENTS-1:0] first_any;
  logic               lookup_eligible;
  logic               overdue_scrub;

  // fixed priority
  assign lookup_eligible  = (|lookup_valid) & lookup_room;
  assign overdue_scrub    = scrub_request & scrub_overdue;

  assign grant_write_slot = write_slot;
  assign grant_scrub      = ~write_slot & scrub_request & (scrub_overdue | (~update_ready & ~lookup_eligible));
  assign grant_update     = ~write_slot & ~overdue_scrub & update_ready;
  assign grant_lookup     = ~write_slot & ~overdue_scrub & ~update_ready & lookup_eligible;

  // round robin over clients, starting after the last granted one
  assign preferred_valid = lookup_valid & preferred;

  always_comb begin
    first_preferred = '0;
    first_any       = '0;
    for (int c = CLIENTS - 1; c >= 0; c--) begin
      if (preferred_valid[c]) begin
        first_preferred = CLIENTS'(1) << c;
      end
      if (lookup_valid[c]) begin
        first_any = CLIENTS'(1) << c;
      end
    end
  end

  assign grant_client = {CLIENTS{grant_lookup}} & ((|preferred_valid) ? first_preferred : first_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preferred <= '1;
    end else if (grant_lookup) begin
      preferred <= ~(grant_client | (grant_client - CLIENTS'(1)));
    end
  end

endmodule
