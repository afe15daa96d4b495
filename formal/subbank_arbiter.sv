// ============================================================================
// subbank_arbiter.sv : sub-bank grants go only to ready requesters
// ============================================================================

module subbank_arbiter_check (
  input logic       clk,
  input logic       rst_n,
  input logic       write_slot,
  input logic       scrub_request,
  input logic       scrub_overdue,
  input logic       update_ready,
  input logic [7:0] lookup_valid,
  input logic       lookup_room
);

  logic       grant_write_slot;
  logic       grant_scrub;
  logic       grant_update;
  logic       grant_lookup;
  logic [7:0] grant_client;

  lmt_subbank_arbiter arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_slot       (write_slot),
    .scrub_request    (scrub_request),
    .scrub_overdue    (scrub_overdue),
    .update_ready     (update_ready),
    .lookup_valid     (lookup_valid),
    .lookup_room      (lookup_room),
    .grant_write_slot (grant_write_slot),
    .grant_scrub      (grant_scrub),
    .grant_update     (grant_update),
    .grant_lookup     (grant_lookup),
    .grant_client     (grant_client)
  );

  // in every state of the round-robin pointer
  always @* begin
    assert (!grant_update || update_ready);
    assert ((grant_client & ~lookup_valid) == 8'h00);
  end

endmodule
