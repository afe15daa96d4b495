// ============================================================================
// lmt_tile_tb.sv : self-checking testbench of the lookup-memory tile
// ============================================================================

`timescale 1ns/1ps

module lmt_tile_tb;

  import lmt_ref_model::*;

  // ==========================================================================
  // Bench limits
  // ==========================================================================

  localparam int  RESET_CYCLES       = 16;
  localparam int  REG_RESET_CYCLES   = 8;
  localparam real REG_PERIOD         = 5.0;
  localparam real REG_PHASE          = 0.35;
  localparam int  LATENCY_TARGET     = 13;
  localparam int  LATENCY_NOMINAL    = 9;
  localparam real THROUGHPUT_TARGET  = 6.0;
  localparam int  WORKLOAD_CYCLES    = 4000;
  localparam int  PERMUTATION_CYCLES = 2048;
  localparam int  PLANTED_ROWS       = 36;
  localparam int  HAZARD_STEPS       = 12;
  localparam int  OTHER_ROW_OFFSET   = 256;
  localparam int  OVERDUE_SWEEP      = 32;
  localparam int  HOTSPOT_CYCLES     = 80;
  localparam int  SPLIT_CYCLES       = 320;
  localparam int  SPLIT_RATE         = 75;
  localparam int  SPLIT_SHARE        = 4;
  localparam int  SPLIT_OWN_LIMIT    = 8;
  localparam int  SPLIT_SHARED_LIMIT = 3;
  localparam int  SPLIT_PARTNERS     = 4;
  localparam int  WINDOW_CYCLES      = 200;
  localparam int  WINDOW_HELD        = 7;
  localparam int  SWEEP_ROW          = 200;
  localparam int  SCRUB_RUN_CYCLES   = 9 * 512 + 224;
  localparam int  STREAM_ROW         = 400;
  localparam int  OVERDUE_ROWS       = 9;
  localparam int  SATURATE_ROW       = 310;
  localparam int  SATURATE_ROUNDS    = 16400;
  localparam int  SATURATE_BATCH     = 2050;
  localparam int  BURSTS             = 8;
  localparam int  INJECT_ROW         = 470;
  localparam int  INJECT_ROWS        = 32;
  localparam int  INJECT_GAP         = 8;
  localparam int  INJECT_TAIL        = 96;
  localparam int  HOT_SUBBANK_CYCLES = 4000;
  localparam int  HOT_SUBBANK_ROUNDS = 8;
  localparam int  READ_CUT_STEPS     = 5;
  localparam int  MAX_ERRORS         = 20;

  // Latency bound of hot_subbank. A lookup of the spread client to the hot
  // sub-bank finds at most 9 of its own ahead (skid 1, window 4, queue 4),
  // and each of the 10 grants comes after at most 7 to other clients. Its
  // response then waits behind at most 7 older ones of its client in the 8
  // slots, and each pop comes after at most 7 of the client from other
  // sub-banks and 7 of the sub-bank to other clients: 9 + 10 x 8 + 8 x 15.
  localparam int  HOT_SUBBANK_BOUND  = 209;

`ifdef LMT_FINAL
  localparam bit  FINAL_REVISION     = 1'b1;
  localparam real COUNTED_TARGET     = 5.0;
  localparam int  COUNT_SETTLE       = 16;
  localparam int  GRANT_TO_ANSWER    = LATENCY_NOMINAL + 1 - 4;
  localparam int  COUNT_SPACING      = 64;
  localparam int  COUNT_ROW          = 400;
  localparam int  BACKGROUND_ROW     = 300;
  localparam int  BACKGROUND_ROWS    = 64;
  localparam int  HOT_CYCLES         = 1000;
  localparam int  HOT_ROWS           = 16;
  localparam int  HOT_SPACED         = 200;
  localparam int  UPDATE_REPEATS     = 4;
  localparam int  UPDATE_STREAM      = 250;
  localparam int  UPDATE_GAP         = 8;
  localparam int  PORT_ROW           = 200;
  localparam int  PORT_REPEATS       = 16;
  localparam int  FULL_SWEEP         = 14;
  localparam int  FULL_ROW_A         = 100;
  localparam int  FULL_ROW_B         = 150;
  localparam int  ROOM_ROW           = 100;
  localparam int  SCRUB_SWEEP        = 15;
  localparam int  MIXED_ROWS         = 24;
  localparam int  MIXED_CYCLES       = 3000;
  localparam int  MIXED_GAP          = 4;
  localparam int  RESET_ROUNDS       = 10;
  localparam int  BURST_ROW          = 40;
  localparam int  BURST_ROUNDS       = 64;
  localparam int  BURST_GAP          = 16;
  localparam int  AGED_ROW           = 120;
  localparam int  AGE_EARLY          = 72;
  localparam int  AGE_LATE           = 130;
  localparam int  HELD_ROW           = 130;
  localparam int  HELD_COUNTS        = 6;
  localparam int  RACE_ROW           = 140;
  localparam int  RACE_FIRST         = -2;
  localparam int  RACE_LAST          = 12;
`else
  localparam bit  FINAL_REVISION     = 1'b0;
`endif

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real    clk_period;
  logic   clk;
  logic   reg_clk;
  logic   rst_n;
  logic   reg_rst_n;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [7:0]    lk_req_valid;
  logic [7:0]    lk_req_ready;
  logic [511:0]  lk_req_key;
  logic [47:0]   lk_req_tag;
  logic [23:0]   lk_req_op;
  logic [7:0]    lk_req_count;
  logic [7:0]    lk_rsp_valid;
  logic [47:0]   lk_rsp_tag;
  logic [1023:0] lk_rsp_data;
  logic          upd_tvalid;
  logic          upd_tready;
  logic [159:0]  upd_tdata;
  logic          csr_req;
  logic          csr_we;
  logic [15:0]   csr_addr;
  logic [31:0]   csr_wdata;
  logic          csr_ack;
  logic [31:0]   csr_rdata;
  logic          scan_en;
  logic [23:0]   scan_in;
  logic [23:0]   scan_out;

  lmt_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .lk_req_valid (lk_req_valid),
    .lk_req_ready (lk_req_ready),
    .lk_req_key   (lk_req_key),
    .lk_req_tag   (lk_req_tag),
    .lk_req_op    (lk_req_op),
    .lk_req_count (lk_req_count),
    .lk_rsp_valid (lk_rsp_valid),
    .lk_rsp_tag   (lk_rsp_tag),
    .lk_rsp_data  (lk_rsp_data),
    .upd_tvalid   (upd_tvalid),
    .upd_tready   (upd_tready),
    .upd_tdata    (upd_tdata),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Models and verdict
  // ==========================================================================

  lmt_table     table_model;
  lmt_registers regs;
  string        test;
  int           errors;
  bit           bench_armed;
  longint       watchdog_cycles;

  task automatic finish_bench();
    $display("summary: test %s, %0d cycles, %0d lookups answered, %0d updates applied, %0d errors",
             test, cycle, answered_lookups, updates_applied, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk)
    if (errors >= MAX_ERRORS)
      finish_bench();

  initial begin
    #1;
    forever begin
      repeat (1000) @(posedge clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle));
        finish_bench();
      end
    end
  end

  // ==========================================================================
  // Lookup scoreboard
  // ==========================================================================

  typedef struct {
    logic        valid;
    logic [2:0]  op;
    logic [63:0] key;
    int          index;
    longint      accepted;
    bit          count;
    int          epoch;
    int          floor;
  } request_t;

  typedef struct {
    logic [2:0]  op;
    logic [63:0] key;
    longint      not_before;
    bit          count;
  } directed_t;

  typedef struct {
    int         client;
    int         index;
    longint     accepted;
    longint     answered;
    logic [7:0] status;
    entry_t     entry;
  } observation_t;

  request_t     outstanding [CLIENTS][TAGS];
  directed_t    directed [CLIENTS][$];
  observation_t observations [$];
  bit           observe;
  int           pending_lookups;
  longint       accepted_lookups;
  longint       answered_lookups;
  longint       client_accepts [CLIENTS];
  int           last_latency;
  longint       ready_allowed_cycle;
  longint       core_release_cycle;
  longint       planned_accept [CLIENTS];
  int           late_probes;
  int           timed_probes;
  int           latency_bound;
  string        latency_context;
  int           worst_latency [CLIENTS];

  // Set while a cut INJECT write may or may not have taken effect. The model
  // then writes clean words, and a lookup may also return one with a single
  // corrected bit.
  bit           inject_untracked;

  // Hit counting, set by the final revision's runs only. A generated lookup
  // of a client in count_clients is counted with a chance of one in
  // count_one_in, except to an index held quiet until a cycle.
  bit           counting;
  int           count_one_in;
  logic [7:0]   count_clients;
  longint       count_quiet_until [ENTRIES];
  longint       counted_accepts;

  // +count_selftest lets count_mixed replace counters under open counts, so
  // that its exact check must fail
  bit           count_selftest;

  initial begin
    for (int c = 0; c < CLIENTS; c++) begin
      for (int t = 0; t < TAGS; t++)
        outstanding[c][t].valid = 1'b0;
      client_accepts[c] = 0;
      planned_accept[c] = 0;
      worst_latency[c]  = 0;
    end
    latency_bound       = 0;
    latency_context     = "";
    late_probes         = 0;
    timed_probes        = 0;
    inject_untracked    = 1'b0;
    counting            = 1'b0;
    count_one_in        = 0;
    count_clients       = 8'hFF;
    counted_accepts     = 0;
    count_selftest      = $test$plusargs("count_selftest");
    for (int i = 0; i < ENTRIES; i++)
      count_quiet_until[i] = 0;
    observe             = 1'b0;
    pending_lookups     = 0;
    accepted_lookups    = 0;
    answered_lookups    = 0;
    last_latency        = 0;
    ready_allowed_cycle = 0;
    core_release_cycle  = 0;
  end

  function automatic void discard_outstanding();
    for (int c = 0; c < CLIENTS; c++)
      for (int t = 0; t < TAGS; t++)
        outstanding[c][t].valid = 1'b0;
    pending_lookups = 0;
  endfunction

  function automatic void accept_lookup(int c);
    request_t   request;
    logic [5:0] tag;
    tag              = lk_req_tag[c*6 +: 6];
    request.valid    = 1'b1;
    request.op       = lk_req_op[c*3 +: 3];
    request.key      = lk_req_key[c*64 +: 64];
    request.index    = int'(lookup_index(request.op, request.key, regs.seed[request.op[1:0]]));
    request.accepted = cycle;
    request.count    = 1'b0;
    request.epoch    = 0;
    request.floor    = 0;
    if (counting) begin
      table_model.snapshot(request.index, request.epoch, request.floor);
      if (lk_req_count[c] && request.op < 3'd5) begin
        request.count = 1'b1;
        table_model.count_accepted(request.index, cycle);
        counted_accepts++;
      end
    end
    if (bench_armed && !rst_n)
      fail($sformatf("client %0d lookup accepted while rst_n is asserted", c));
    if (bench_armed && rst_n && cycle < ready_allowed_cycle)
      fail($sformatf("client %0d lookup accepted %0d cycles after reset release, before the table clear can finish",
                     c, cycle - core_release_cycle));
    if (outstanding[c][tag].valid)
      fail($sformatf("bench reused client %0d tag %0d", c, tag));
    else
      pending_lookups++;
    if (planned_accept[c] != 0) begin
      timed_probes++;
      if (cycle != planned_accept[c])
        late_probes++;
    end
    outstanding[c][tag] = request;
    accepted_lookups++;
    client_accepts[c]++;
  endfunction

  // The counter of a response lies between the largest one read back from
  // its epoch before the lookup and the stored value plus every count that
  // may have reached it.
  function automatic void check_counted_response(int c, logic [5:0] tag, request_t request, response_t seen);
    response_t expected;
    int        version;
    int        low;
    int        high;
    version = table_model.match_counted(request.index, request.accepted, seen, request.epoch, request.floor);
    if (version < 0) begin
      if (request.count)
        table_model.counted_open[request.index]--;
      version  = table_model.floor_version(request.index, request.accepted);
      expected = table_model.expected(request.index, request.accepted);
      void'(table_model.counter_fits(request.index, version, 0, request.epoch, request.floor, low, high));
      fail($sformatf("client %0d tag %0d op %0d index %03h accepted at %0d: status %02h counter %06h data %024h, expected status %02h counter %06h to %06h data %024h (or a later version, %0d kept)",
                     c, tag, request.op, request.index, request.accepted, seen.status, counter_of(seen.entry),
                     seen.entry[95:0], expected.status, low, high, expected.entry[95:0],
                     table_model.history[request.index].size()));
      return;
    end
    table_model.count_answered(request.index, version, counter_of(seen.entry), request.count);
    if (seen.status != STATUS_CLEAN)
      regs.count(seen.status, request.index);
  endfunction

  function automatic void check_response(int c, logic [5:0] tag, response_t seen);
    request_t     request;
    response_t    expected;
    observation_t note;
    int           version;
    request = outstanding[c][tag];
    if (!request.valid) begin
      fail($sformatf("client %0d response with tag %0d that no outstanding request carries", c, tag));
      return;
    end
    outstanding[c][tag].valid = 1'b0;
    pending_lookups--;
    answered_lookups++;
    last_latency = int'(cycle - request.accepted - 1);
    if (last_latency > worst_latency[c])
      worst_latency[c] = last_latency;
    if (latency_bound != 0 && last_latency > latency_bound)
      fail($sformatf("%s: client %0d tag %0d index %03h accepted at %0d answered after %0d cycles, bound %0d",
                     latency_context, c, tag, request.index, request.accepted, last_latency, latency_bound));
    if (request.op >= 3'd5) begin
      if (seen != {STATUS_RESERVED, 120'h0})
        fail($sformatf("client %0d tag %0d reserved opcode %0d: status %02h entry %030h, expected status 04 and zero entry",
                       c, tag, request.op, seen.status, seen.entry));
    end else if (counting) begin
      check_counted_response(c, tag, request, seen);
    end else begin
      version = table_model.match(request.index, request.accepted, seen);
      if (version < 0 && inject_untracked)
        version = table_model.match_flipped(request.index, request.accepted, seen);
      if (version < 0) begin
        expected = table_model.expected(request.index, request.accepted);
        fail($sformatf("client %0d tag %0d op %0d index %03h accepted at %0d: status %02h entry %030h, expected status %02h entry %030h (or a later version, %0d kept)",
                       c, tag, request.op, request.index, request.accepted, seen.status, seen.entry,
                       expected.status, expected.entry, table_model.history[request.index].size()));
      end else if (seen.status != STATUS_CLEAN) begin
        regs.count(seen.status, request.index);
      end
    end
    if (observe) begin
      note.client   = c;
      note.index    = request.index;
      note.accepted = request.accepted;
      note.answered = cycle;
      note.status   = seen.status;
      note.entry    = seen.entry;
      observations.push_back(note);
    end
  endfunction

  // ==========================================================================
  // Lookup traffic
  // ==========================================================================

  typedef enum int {
    GEN_IDLE,
    GEN_RANDOM,
    GEN_PERMUTATION,
    GEN_HOTSPOT,
    GEN_SPLIT,
    GEN_WINDOW,
    GEN_LIST,
    GEN_TARGETS,
    GEN_CLIENTS,
    GEN_SPREAD
  } gen_mode_t;

  // A lookup target of GEN_TARGETS, hashed or direct
  typedef struct {
    logic [2:0]  op;
    logic [63:0] key;
    logic [11:0] index;
  } target_t;

  gen_mode_t   gen_mode;
  logic [7:0]  gen_clients;
  int          gen_rate;
  bit          gen_hashed;
  bit          gen_reserved;
  int          gen_shift;
  int          gen_subbank;
  int          gen_client;
  int          gen_own;
  int          gen_private [CLIENTS];
  bit          split_check;
  int          split_due;
  int          split_missed;
  bit          window_check;
  int          window_loaded;
  int          window_stalls;
  logic [11:0] gen_list [$];
  target_t     gen_targets [$];
  logic [11:0] client_rows [CLIENTS][$];
  logic [7:0]  fresh_clients;
  int          fresh_row;
  int          fresh_first;
  int          fresh_rows;
  int          next_tag [CLIENTS];

  initial begin
    gen_mode      = GEN_IDLE;
    gen_clients   = 8'hFF;
    gen_rate      = 100;
    gen_hashed    = 1'b1;
    gen_reserved  = 1'b1;
    gen_shift     = 0;
    gen_subbank   = 0;
    gen_client    = 0;
    gen_own       = 0;
    split_check   = 1'b0;
    split_due     = 0;
    split_missed  = 0;
    window_check  = 1'b0;
    window_loaded = 0;
    window_stalls = 0;
    fresh_clients = '0;
    fresh_row     = 0;
    fresh_first   = 0;
    fresh_rows    = 1;
    for (int c = 0; c < CLIENTS; c++) begin
      next_tag[c]    = 0;
      gen_private[c] = 0;
    end
    lk_req_valid = '0;
    lk_req_key   = '0;
    lk_req_tag   = '0;
    lk_req_op    = '0;
    lk_req_count = '0;
  end

  function automatic int unanswered(int c, int subbank);
    int total;
    total = 0;
    for (int t = 0; t < TAGS; t++)
      if (outstanding[c][t].valid && outstanding[c][t].index % SUBBANKS == subbank)
        total++;
    return total;
  endfunction

  // The measured client of GEN_SPLIT and GEN_WINDOW keeps fewer lookups in
  // flight than the output buffer of its own sub-bank holds, and leaves
  // cycles free on its response port, so that a lookup to its own sub-bank
  // is never held on the way to the allocator.
  function automatic bit measured_may_request(int c);
    if (c != gen_client)
      return 1'b1;
    if ($urandom_range(1, 100) > SPLIT_RATE)
      return 1'b0;
    return unanswered(c, gen_own) < SPLIT_OWN_LIMIT;
  endfunction

  function automatic void generate_request(int c, output logic [2:0] op, output logic [63:0] key);
    int      choice;
    target_t target;
    key = {$urandom, $urandom};
    op  = 3'd4;
    case (gen_mode)
      GEN_RANDOM: begin
        choice = $urandom_range(0, 63);
        if (gen_reserved && choice == 0)
          op = 3'($urandom_range(5, 7));
        else if (gen_hashed && choice >= 32)
          op = 3'($urandom_range(0, 3));
      end
      GEN_PERMUTATION: key[2:0] = 3'((c + gen_shift) % SUBBANKS);
      GEN_HOTSPOT:     key[2:0] = 3'(gen_subbank);
      GEN_SPREAD: begin
        if (c != gen_client)
          key[2:0] = 3'(gen_subbank);
      end
      GEN_SPLIT: begin
        key[2:0] = 3'(gen_subbank);
        if (c == gen_client && ($urandom_range(1, SPLIT_SHARE) != 1 || unanswered(c, gen_subbank) >= SPLIT_SHARED_LIMIT))
          key[2:0] = 3'(gen_own);
        if (c != gen_client && $urandom_range(0, 1) == 0)
          key[2:0] = 3'(gen_private[c]);
      end
      GEN_WINDOW: begin
        key[2:0] = 3'(gen_subbank);
        if (c == gen_client && unanswered(c, gen_subbank) >= WINDOW_HELD)
          key[2:0] = 3'(gen_own);
      end
      GEN_LIST:        key[11:0] = gen_list[$urandom_range(0, gen_list.size() - 1)];
      GEN_TARGETS: begin
        target = gen_targets[$urandom_range(0, gen_targets.size() - 1)];
        op     = target.op;
        key    = target.key;
        choice = $urandom_range(0, 15);
        if (choice == 0) begin
          op        = 3'($urandom_range(5, 7));
          key[11:0] = target.index;
        end else if (choice < 5) begin
          op        = 3'd4;
          key[11:0] = target.index;
        end
      end
      GEN_CLIENTS: begin
        if (fresh_clients[c]) begin
          key[11:0] = {9'(fresh_first + fresh_row), 3'(gen_subbank)};
          fresh_row = (fresh_row + 1) % fresh_rows;
        end else begin
          key[11:0] = client_rows[c][$urandom_range(0, client_rows[c].size() - 1)];
        end
      end
      default: ;
    endcase
  endfunction

  // Count flag of a generated lookup
  function automatic bit generated_count(int c, logic [2:0] op, logic [63:0] key);
    int index;
    if (!counting || count_one_in == 0 || !count_clients[c])
      return 1'b0;
    if ($urandom_range(0, count_one_in - 1) != 0)
      return 1'b0;
    index = int'(lookup_index(op, key, regs.seed[op[1:0]]));
    return count_quiet_until[index] <= cycle;
  endfunction

  function automatic bit free_tag(int c, output logic [5:0] tag);
    for (int k = 0; k < TAGS; k++) begin
      tag = 6'((next_tag[c] + k) % TAGS);
      if (!outstanding[c][tag].valid)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin : lookup_port
    logic [2:0]  op;
    logic [63:0] key;
    logic [5:0]  tag;
    bit          have;
    bit          from_queue;
    bit          due;
    bit          count;
    bit          flag;

    // From the nominal response cycle of a lookup to its own sub-bank until
    // it is answered, the measured client of GEN_SPLIT holds a response in a
    // sub-bank where no other client has one. The allocator must then give
    // it a response in every cycle.
    if (bench_armed && rst_n && split_check) begin
      due = 1'b0;
      for (int t = 0; t < TAGS; t++)
        if (outstanding[gen_client][t].valid && outstanding[gen_client][t].index % SUBBANKS == gen_own &&
            outstanding[gen_client][t].accepted + LATENCY_NOMINAL + 1 <= cycle)
          due = 1'b1;
      if (due) begin
        split_due++;
        if (!lk_rsp_valid[gen_client]) begin
          split_missed++;
          fail($sformatf("client %0d gets no response while one of its own sub-bank %0d is due (shared sub-bank %0d)",
                         gen_client, gen_own, gen_subbank));
        end
      end
    end

    // The measured client of GEN_WINDOW has at most WINDOW_HELD lookups to
    // the hot sub-bank in flight. With every credit of that sub-bank taken,
    // the rest fill 3 of the 4 window entries, so the fourth passes lookups
    // to its own sub-bank and its ready never falls.
    if (bench_armed && rst_n && window_check) begin
      if (unanswered(gen_client, gen_subbank) >= WINDOW_HELD)
        window_loaded++;
      if (lk_req_valid[gen_client] && !lk_req_ready[gen_client]) begin
        window_stalls++;
        fail($sformatf("client %0d ready low with %0d lookups to hot sub-bank %0d in flight (own sub-bank %0d)",
                       gen_client, unanswered(gen_client, gen_subbank), gen_subbank, gen_own));
      end
    end

    // responses
    if (!rst_n)
      discard_outstanding();
    else if (bench_armed)
      for (int c = 0; c < CLIENTS; c++)
        if (lk_rsp_valid[c])
          check_response(c, lk_rsp_tag[c*6 +: 6], lk_rsp_data[c*128 +: 128]);

    // request handshakes
    for (int c = 0; c < CLIENTS; c++)
      if (lk_req_valid[c] && lk_req_ready[c])
        accept_lookup(c);

    // next requests, held until accepted
    for (int c = 0; c < CLIENTS; c++) begin
      if (!lk_req_valid[c] || lk_req_ready[c]) begin
        have       = 1'b0;
        from_queue = 1'b0;
        op         = 3'd4;
        key        = '0;
        count      = 1'b0;
        if (directed[c].size() != 0) begin
          if (cycle + 1 >= directed[c][0].not_before) begin
            op         = directed[c][0].op;
            key        = directed[c][0].key;
            count      = directed[c][0].count;
            have       = 1'b1;
            from_queue = 1'b1;
          end
        end else if (gen_mode != GEN_IDLE && gen_clients[c] && $urandom_range(1, 100) <= gen_rate &&
                     (!(gen_mode inside {GEN_SPLIT, GEN_WINDOW}) || measured_may_request(c)) &&
                     (gen_mode != GEN_CLIENTS || fresh_clients[c] || client_rows[c].size() != 0)) begin
          generate_request(c, op, key);
          count = generated_count(c, op, key);
          have  = 1'b1;
        end
        if (have && free_tag(c, tag)) begin
          planned_accept[c] = 0;
          if (from_queue) begin
            if (directed[c][0].not_before > cycle)
              planned_accept[c] = directed[c][0].not_before;
            void'(directed[c].pop_front());
          end
          next_tag[c]                <= (int'(tag) + 1) % TAGS;
          lk_req_valid[c]            <= 1'b1;
          lk_req_key[c*64 +: 64]     <= key;
          lk_req_op[c*3 +: 3]        <= op;
          lk_req_tag[c*6 +: 6]       <= tag;

          // The base revision ignores the flag, so its runs send it at
          // random. The final revision's base runs send it clear.
          flag = 1'($urandom);
          if (FINAL_REVISION)
            flag = count;
          lk_req_count[c]            <= flag;
        end else begin
          lk_req_valid[c] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Update stream
  // ==========================================================================

  typedef struct {
    logic [159:0] data;
    int           probe_client;
  } beat_t;

  // A beat that replaces the counter of its index holds counted lookups
  // to it from the choice of the beat until 40 cycles after its acceptance.
  localparam longint QUIET_HOLD = 64'h7FFF_FFFF_FFFF_FFFF;

  beat_t       upd_queue [$];
  beat_t       upd_current;
  int          upd_rate;
  longint      upd_last_offer;
  logic [11:0] upd_list [$];
  longint      upd_accepts;
  longint      upd_stalls;
  longint      updates_applied;
  longint      upd_dropped;
  longint      last_update_cycle;

  initial begin
    upd_rate           = 0;
    upd_last_offer     = 0;
    upd_accepts        = 0;
    upd_stalls         = 0;
    updates_applied    = 0;
    upd_dropped        = 0;
    last_update_cycle  = 0;
    upd_current.data         = '0;
    upd_current.probe_client = -1;
    upd_tvalid = 1'b0;
    upd_tdata  = '0;
  end

  function automatic beat_t make_beat(logic [11:0] index, logic [14:0] mask, entry_t entry, int probe);
    beat_t beat;
    beat.data         = {13'($urandom), index, mask, entry};
    beat.probe_client = probe;
    return beat;
  endfunction

  function automatic entry_t random_entry();
    return entry_t'({$urandom, $urandom, $urandom, $urandom});
  endfunction

  function automatic logic [14:0] random_partial_mask();
    logic [14:0] mask;
    do
      mask = 15'($urandom);
    while (mask == 15'h0 || mask == 15'h7FFF);
    return mask;
  endfunction

  function automatic beat_t random_beat();
    logic [11:0] index;
    logic [14:0] mask;
    int          choice;
    if (upd_list.size() != 0)
      index = upd_list[$urandom_range(0, upd_list.size() - 1)];
    else
      index = 12'($urandom);
    choice = $urandom_range(0, 99);
    if (choice < 45)
      mask = 15'h7FFF;
    else if (choice < 95)
      mask = random_partial_mask();
    else
      mask = 15'h0;

    // With counts pending, a mask covers all of the counter or none of it
    if (counting && mask != 15'h7FFF && mask != 15'h0) begin
      mask[14:12] = {3{mask[12]}};
      if (mask == 15'h7FFF)
        mask[0] = 1'b0;
      if (mask == 15'h0)
        mask[0] = 1'b1;
    end
    return make_beat(index, mask, random_entry(), -1);
  endfunction

  function automatic void accept_update();
    logic [11:0] index;
    logic [14:0] mask;
    logic [7:0]  read_status;
    directed_t   probe;
    index = upd_tdata[146:135];
    mask  = upd_tdata[134:120];
    if (bench_armed && !rst_n)
      fail("update beat accepted while rst_n is asserted");
    if (bench_armed && rst_n && cycle < ready_allowed_cycle)
      fail($sformatf("update beat accepted %0d cycles after reset release, before the table clear can finish",
                     cycle - core_release_cycle));
    upd_accepts++;
    if (mask == 15'h0) begin
      upd_dropped++;
      return;
    end
    last_update_cycle = cycle;
    if (counting && count_quiet_until[index] == QUIET_HOLD)
      count_quiet_until[index] = cycle + VISIBILITY + 8;
    read_status = table_model.update(int'(index), mask, upd_tdata[119:0], inject_untracked ? 16'h0 : regs.inject,
                                     cycle);
    regs.inject = '0;
    if (read_status != STATUS_CLEAN)
      regs.count(read_status, int'(index));
    updates_applied++;
    if (upd_current.probe_client >= 0) begin
      for (int k = 0; k < 3; k++) begin
        probe.op         = 3'd4;
        probe.key        = {52'($urandom), index};
        probe.not_before = cycle + VISIBILITY + k;
        probe.count      = 1'b0;
        directed[upd_current.probe_client].push_back(probe);
      end
    end
  endfunction

  always @(posedge clk) begin : update_port
    beat_t beat;
    bit    have;
    if (upd_tvalid && upd_tready)
      accept_update();
    if (upd_tvalid && !upd_tready)
      upd_stalls++;
    if (!upd_tvalid || upd_tready) begin
      have = 1'b0;
      if (upd_queue.size() != 0) begin
        beat = upd_queue.pop_front();
        have = 1'b1;
      end else if (upd_rate != 0 && cycle - upd_last_offer >= upd_rate) begin
        beat           = random_beat();
        upd_last_offer = cycle;
        have           = 1'b1;
      end
      if (have) begin
        upd_current = beat;
        upd_tvalid  <= 1'b1;
        upd_tdata   <= beat.data;
      end else begin
        upd_tvalid  <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Register port requester
  // ==========================================================================

  typedef struct {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    int          ticket;
  } csr_op_t;

  csr_op_t     csr_queue [$];
  csr_op_t     csr_current;
  logic        csr_req_raised;
  logic        csr_req_cut;
  bit          csr_busy;
  bit          csr_back_to_back;
  bit          csr_hold_in_reset;
  bit          csr_drop_held;
  int          csr_held_ticket;
  int          csr_tickets;
  int          csr_finished;
  longint      csr_acks;
  logic [31:0] csr_result [int];
  bit          csr_dropped [int];
  longint      csr_raised_at [int];
  longint      csr_completed_at [int];

  initial begin
    csr_busy           = 1'b0;
    csr_back_to_back   = 1'b0;
    csr_hold_in_reset  = 1'b0;
    csr_drop_held      = 1'b0;
    csr_held_ticket    = -1;
    csr_tickets        = 0;
    csr_finished       = 0;
    csr_acks           = 0;
    csr_current.ticket = -1;
    csr_req_raised     = 1'b0;
    csr_req_cut        = 1'b0;
    csr_we             = 1'b0;
    csr_addr           = '0;
    csr_wdata          = '0;
    scan_en            = 1'b0;
    scan_in            = '0;
  end

  always @(posedge reg_clk) begin : register_port
    csr_op_t op;
    bit      was_high;
    was_high = csr_req;
    if (csr_ack)
      csr_acks++;
    if (bench_armed) begin
      if (csr_ack && !csr_req)
        fail("csr_ack without a register request");
      if (csr_ack && (!rst_n || !reg_rst_n))
        fail($sformatf("csr_ack while a reset is asserted (rst_n %b, reg_rst_n %b)", rst_n, reg_rst_n));
      if (csr_ack && csr_busy && csr_current.ticket == csr_held_ticket)
        fail($sformatf("csr_ack for a request to %04h held high through a register-port reset",
                       csr_current.address));
    end

    // The requester sits in the register domain, so its own reset drops a
    // transfer that it had started before the reset. A requester that breaks
    // this rule keeps csr_req high through the reset until told to drop it.
    if (csr_busy && !reg_rst_n && csr_hold_in_reset)
      csr_held_ticket = csr_current.ticket;
    if (csr_busy && ((!reg_rst_n && !csr_hold_in_reset) || (csr_drop_held && csr_current.ticket == csr_held_ticket))) begin
      csr_dropped[csr_current.ticket] = 1'b1;
      csr_result[csr_current.ticket]  = '0;
      csr_finished++;
      csr_busy = 1'b0;
    end else if (csr_busy && csr_req && csr_ack && rst_n && reg_rst_n) begin
      if (csr_current.write) begin
        if (csr_rdata != 32'h0)
          fail($sformatf("csr_rdata %08h on the acknowledge of a write to %04h", csr_rdata, csr_current.address));
        regs.write(csr_current.address, csr_current.data);
      end
      csr_dropped[csr_current.ticket]      = 1'b0;
      csr_result[csr_current.ticket]       = csr_rdata;
      csr_completed_at[csr_current.ticket] = cycle;
      csr_finished++;
      csr_busy = 1'b0;
    end

    if (!csr_busy && csr_queue.size() != 0 && reg_rst_n && (!was_high || csr_back_to_back)) begin
      op                       = csr_queue.pop_front();
      csr_current              = op;
      csr_busy                 = 1'b1;
      csr_raised_at[op.ticket] = cycle;
      csr_req_raised <= 1'b1;
      csr_we         <= op.write;
      csr_addr       <= op.address;
      csr_wdata      <= op.data;
    end else if (!csr_busy) begin
      csr_req_raised <= 1'b0;
    end
  end

  // The requester's own reset takes csr_req low at once, unless the requester
  // is told to break the rule and hold it.
  always @(reg_rst_n)
    csr_req_cut = !reg_rst_n && !csr_hold_in_reset;

  assign csr_req = csr_req_raised && !csr_req_cut;

  // A reset can end the acknowledge inside a reg_clk cycle, so read data
  // left behind is looked for at every change of the two outputs rather than
  // at the clock edges.
  logic csr_rdata_stray;

  assign csr_rdata_stray = !csr_ack && csr_rdata != 32'h0;

  always @(posedge csr_rdata_stray)
    if (bench_armed)
      fail($sformatf("csr_rdata %08h while csr_ack is low (rst_n %b, reg_rst_n %b)", csr_rdata, rst_n, reg_rst_n));

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // Class methods are compiled once, where module tasks would be expanded
  // at every call. Verilator does not re-evaluate logic that depends on a
  // variable written from a class method, so the resets are driven by the
  // module processes below on request.
  logic rst_n_target;
  logic reg_rst_n_target;
  event core_reset_change;
  event reg_reset_change;

  always @(core_reset_change)
    rst_n = rst_n_target;

  always @(reg_reset_change)
    reg_rst_n = reg_rst_n_target;

  typedef struct {
    longint target;
    beat_t  beat;
  } timed_beat_t;

  class sequences;

    static task automatic drive_core_reset(logic value);
      rst_n_target = value;
      -> core_reset_change;
      #0;
    endtask

    static task automatic drive_reg_reset(logic value);
      reg_rst_n_target = value;
      -> reg_reset_change;
      #0;
    endtask

    static function automatic int csr_issue(logic write, logic [15:0] address, logic [31:0] data);
      csr_op_t op;
      op.write    = write;
      op.address  = address;
      op.data     = data;
      op.ticket   = csr_tickets;
      csr_queue.push_back(op);
      csr_tickets++;
      return op.ticket;
    endfunction

    static task automatic csr_wait(int ticket, output logic [31:0] result, output bit done);
      int waited;
      waited = 0;
      while (csr_finished <= ticket) begin
        @(negedge reg_clk);
        waited++;
        if (waited > 400) begin
          fail($sformatf("register transfer %0d got no csr_ack within 400 reg_clk cycles", ticket));
          finish_bench();
        end
      end
      result = csr_result[ticket];
      done   = !csr_dropped[ticket];
    endtask

    static task automatic csr_write(logic [15:0] address, logic [31:0] data);
      logic [31:0] result;
      bit          done;
      csr_wait(csr_issue(1'b1, address, data), result, done);
    endtask

    static task automatic csr_read(logic [15:0] address, output logic [31:0] data);
      bit done;
      csr_wait(csr_issue(1'b0, address, '0), data, done);
    endtask

    static task automatic csr_check(logic [15:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      csr_read(address, data);
      if (data != expected)
        fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, data, expected));
    endtask

    // STATUS is left out while the table clear may still be running
    static task automatic check_registers(string what);
      logic [15:0] address;
      for (int k = 0; k < 12; k++) begin
        address = 16'(4 * k);
        if (address != ADDR_STATUS || regs.table_ready)
          csr_check(address, regs.read(address), what);
      end
    endtask

    static task automatic check_seeds(string what);
      for (int r = 0; r < 4; r++)
        csr_check(ADDR_SEED0 + 16'(4 * r), regs.seed[r], what);
    endtask

    // ========================================================================
    // Common steps
    // ========================================================================

    static task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    static task automatic wait_cycle(longint target);
      while (cycle < target)
        @(negedge clk);
    endtask

    static function automatic int directed_total();
      int total;
      total = 0;
      for (int c = 0; c < CLIENTS; c++)
        total += directed[c].size();
      return total;
    endfunction

    static function automatic logic [11:0] make_index(int row, int subbank);
      return {9'(row), 3'(subbank)};
    endfunction

`ifdef LMT_FINAL
    // A random row clear of the rows that count_update's last case checks
    // for exact counters, which an earlier full-mask write would reset.
    static function automatic int row_clear_of_port();
      int row;
      do
        row = $urandom_range(0, ROWS - 1);
      while (row >= PORT_ROW && row < PORT_ROW + 35);
      return row;
    endfunction
`endif

    static function automatic void lookup(int c, logic [2:0] op, logic [63:0] key);
      directed_t request;
      request.op         = op;
      request.key        = key;
      request.not_before = 0;
      request.count      = 1'b0;
      directed[c].push_back(request);
    endfunction

    static function automatic void lookup_index_direct(int c, logic [11:0] index);
      lookup(c, 3'd4, {52'($urandom), index});
    endfunction

    static function automatic void send_update(logic [11:0] index, logic [14:0] mask, entry_t entry);
      upd_queue.push_back(make_beat(index, mask, entry, -1));
    endfunction

    static task automatic wait_updates();
      int waited;
      waited = 0;
      while (upd_queue.size() != 0 || upd_tvalid) begin
        @(negedge clk);
        waited++;
        if (waited > 5000) begin
          fail("update beats not accepted within 5000 cycles");
          finish_bench();
        end
      end
    endtask

    static task automatic wait_lookups();
      int waited;
      waited = 0;
      while (pending_lookups != 0 || lk_req_valid != 0 || directed_total() != 0) begin
        @(negedge clk);
        waited++;
        if (waited > 5000) begin
          for (int c = 0; c < CLIENTS; c++)
            for (int t = 0; t < TAGS; t++)
              if (outstanding[c][t].valid)
                fail($sformatf("client %0d tag %0d index %03h accepted at %0d got no response",
                               c, t, outstanding[c][t].index, outstanding[c][t].accepted));
          fail("lookups still outstanding 5000 cycles after traffic stopped");
          finish_bench();
        end
      end
    endtask

    // Stops all traffic and waits until every lookup is answered and every
    // update has had time to reach its row.
    static task automatic drain();
      gen_mode = GEN_IDLE;
      upd_rate = 0;
      wait_updates();
      wait_lookups();
      wait_cycles(VISIBILITY + 8);
    endtask

    static task automatic wait_ready();
      int waited;
      waited = 0;
      while (lk_req_ready == 8'h0) begin
        @(negedge clk);
        waited++;
        if (waited > 3000) begin
          fail("lk_req_ready still low 3000 cycles after reset release");
          finish_bench();
        end
      end
      regs.table_ready = 1'b1;
    endtask

    static function automatic void core_reset_model();
      regs.reset();
      table_model.clear();
      discard_outstanding();
      ready_allowed_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    endfunction

    static function automatic real random_fraction();
      return 0.15 + 0.7 * (real'($urandom_range(0, 1000)) / 1000.0);
    endfunction

    // Reset edges fall inside a clock cycle, never on an edge
    static task automatic core_reset_assert();
      drive_core_reset(1'b0);
      core_reset_model();
    endtask

    static task automatic core_reset_release();
      drive_core_reset(1'b1);
      core_release_cycle  = cycle;
      ready_allowed_cycle = cycle + CLEAR_CYCLES;
    endtask

    static task automatic core_reset(int cycles);
      #(clk_period * random_fraction());
      core_reset_assert();
      #(clk_period * cycles);
      core_reset_release();
    endtask

    static task automatic reg_reset(int cycles);
      #(REG_PERIOD * random_fraction());
      reg_reset_now(cycles);
    endtask

    static task automatic reg_reset_now(int cycles);
      drive_reg_reset(1'b0);
      #(REG_PERIOD * cycles);
      drive_reg_reset(1'b1);
    endtask

    static task automatic start_up(bit scrub_off);
      drive_core_reset(1'b1);
      drive_reg_reset(1'b1);
      #(0.1);
      drive_core_reset(1'b0);
      drive_reg_reset(1'b0);
      core_reset_model();
      repeat (REG_RESET_CYCLES + 2) @(negedge reg_clk);
      bench_armed = 1'b1;
      #(clk_period * random_fraction());
      drive_reg_reset(1'b1);
      #(clk_period * 2.0);
      core_reset_release();
      if (scrub_off)
        csr_write(ADDR_SCRUB_INTERVAL, 32'h0);
      wait_ready();
    endtask

    static task automatic set_random_seeds();
      for (int r = 0; r < 4; r++)
        csr_write(ADDR_SEED0 + 16'(4 * r), $urandom);
    endtask

    static task automatic start_random_traffic(int rate, bit hashed);
      gen_rate     = rate;
      gen_hashed   = hashed;
      gen_reserved = 1'b1;
      gen_clients  = 8'hFF;
      gen_mode     = GEN_RANDOM;
    endtask

    // Single-bit error in a word, through a full-mask update
    static task automatic plant_error(logic [11:0] index, entry_t entry, logic [15:0] inject);
      csr_write(ADDR_INJECT, {16'h0, inject});
      send_update(index, 15'h7FFF, entry);
      wait_updates();
    endtask

    static function automatic logic [15:0] inject_one(int position);
      return {8'h00, 1'b1, 7'(position)};
    endfunction

    static function automatic logic [15:0] inject_two(int first, int second);
      return {1'b1, 7'(second), 1'b1, 7'(first)};
    endfunction

    // ========================================================================
    // Test: workload
    // ========================================================================

    static task automatic test_workload();
      longint start;
      int     worst;
      real    rate;
      watchdog_cycles = 12000;
      start_up(1'b0);
      set_random_seeds();

      // unloaded latency, one lookup at a time
      worst = 0;
      for (int i = 0; i < 16; i++) begin
        lookup(i % CLIENTS, (i % 2 == 1) ? 3'd4 : 3'(i % 4), {$urandom, $urandom});
        wait_lookups();
        if (last_latency > worst)
          worst = last_latency;
      end
      $display("FIGURE lookup_latency_cycles %0d", worst);
      if (worst > LATENCY_TARGET)
        fail($sformatf("unloaded lookup latency %0d cycles, target at most %0d", worst, LATENCY_TARGET));

      // uniform random lookups on every client, one update in 16 cycles
      start_random_traffic(100, 1'b1);
      upd_list.delete();
      upd_rate = 16;
      wait_cycles(500);
      start = accepted_lookups;
      wait_cycles(WORKLOAD_CYCLES);
      rate = real'(accepted_lookups - start) / real'(WORKLOAD_CYCLES);
      $display("FIGURE lookups_per_cycle %.2f", rate);
      if (rate < THROUGHPUT_TARGET)
        fail($sformatf("sustained %.2f lookups per cycle, target at least %.1f", rate, THROUGHPUT_TARGET));
      drain();
    endtask

    // ========================================================================
    // Test: conflict-free permutation and hot spot
    // ========================================================================

    static task automatic test_permutation();
      longint accepts [CLIENTS];
      longint start;
      longint answered;
      int     missed;
      int     partner;
      int     spare;
      real    rate;
      watchdog_cycles = 36000;

      // A scrub read would take a slot that this traffic needs
      start_up(1'b1);

      gen_shift   = 0;
      gen_rate    = 100;
      gen_clients = 8'hFF;
      gen_mode    = GEN_PERMUTATION;
      wait_cycles(100);
      for (int c = 0; c < CLIENTS; c++)
        accepts[c] = client_accepts[c];
      start    = accepted_lookups;
      answered = answered_lookups;
      for (int t = 0; t < PERMUTATION_CYCLES; t++) begin
        if (t % 64 == 63)
          gen_shift = (gen_shift + 1 + $urandom_range(0, 6)) % SUBBANKS;
        wait_cycles(1);
      end
      rate = real'(accepted_lookups - start) / real'(PERMUTATION_CYCLES);
      $display("FIGURE permutation_lookups_per_cycle %.2f", rate);
      missed = 0;
      for (int c = 0; c < CLIENTS; c++)
        if (client_accepts[c] - accepts[c] != PERMUTATION_CYCLES) begin
          missed++;
          fail($sformatf("permutation: client %0d accepted %0d requests in %0d cycles, expected one per cycle",
                         c, client_accepts[c] - accepts[c], PERMUTATION_CYCLES));
        end
      if (answered_lookups - answered < longint'(CLIENTS * (PERMUTATION_CYCLES - 16)))
        fail($sformatf("permutation: %0d responses in %0d cycles, expected 8 per cycle",
                       answered_lookups - answered, PERMUTATION_CYCLES));

      // every client on one sub-bank, each sub-bank in turn
      gen_mode = GEN_HOTSPOT;
      answered = 0;
      for (int sub = 0; sub < SUBBANKS; sub++) begin
        // the previous hot spot's backlog drains for up to 80 cycles
        gen_subbank = sub;
        wait_cycles(100);
        start = accepted_lookups;
        wait_cycles(HOTSPOT_CYCLES);
        answered += accepted_lookups - start;
      end
      rate = real'(answered) / real'(SUBBANKS * HOTSPOT_CYCLES);
      $display("FIGURE hotspot_lookups_per_cycle %.2f", rate);
      if (rate < 0.9)
        fail($sformatf("hot spot: %.2f lookups per cycle, one per cycle expected", rate));
      gen_mode = GEN_IDLE;
      wait_lookups();

      // Split traffic: the measured client sends to a sub-bank of its own and
      // to one shared with partners, which send half of their lookups there
      // and half to private sub-banks, so responses queue on the shared one.
      // When the shared sub-bank accepts a partner in the first allocator
      // iteration, the second must match the measured client with its own
      // sub-bank. Every client is measured with every own sub-bank.
      for (int c = 0; c < CLIENTS; c++)
        for (int own = 0; own < SUBBANKS; own++) begin
          gen_client     = c;
          gen_own        = own;
          gen_subbank    = (own + 1 + (c + own) % 7) % SUBBANKS;
          gen_clients    = '0;
          gen_clients[c] = 1'b1;

          // partners and their private sub-banks
          partner = (c + own) % CLIENTS;
          spare   = 0;
          for (int k = 0; k < SPLIT_PARTNERS; k++) begin
            partner = (partner + 1) % CLIENTS;
            if (partner == c)
              partner = (partner + 1) % CLIENTS;
            while (spare == own || spare == gen_subbank)
              spare++;
            gen_private[partner] = spare;
            gen_clients[partner] = 1'b1;
            spare++;
          end

          gen_rate    = 100;
          gen_mode    = GEN_SPLIT;
          split_check = 1'b1;
          wait_cycles(SPLIT_CYCLES);
          gen_mode = GEN_IDLE;
          wait_lookups();
          split_check = 1'b0;
        end
      gen_clients = 8'hFF;
      $display("split traffic: %0d cycles with a response of the own sub-bank due, %0d without a response",
               split_due, split_missed);
      if (split_due < CLIENTS * SUBBANKS * SPLIT_CYCLES / 4)
        fail($sformatf("split traffic: only %0d cycles with a response of the own sub-bank due", split_due));

      // Hot sub-bank against the issue window: the other clients load one
      // sub-bank, and the measured client keeps WINDOW_HELD lookups there
      // and sends the rest to a sub-bank of its own.
      gen_clients = 8'hFF;
      for (int c = 0; c < CLIENTS; c++)
        for (int k = 0; k < 2; k++) begin
          gen_client   = c;
          gen_subbank  = (c + 3 + 2 * k) % SUBBANKS;
          gen_own      = (gen_subbank + 1 + (c + k) % 7) % SUBBANKS;
          gen_rate     = 100;
          gen_mode     = GEN_WINDOW;
          window_check = 1'b1;
          wait_cycles(WINDOW_CYCLES);
          gen_mode = GEN_IDLE;
          wait_lookups();
          window_check = 1'b0;
        end
      $display("hot sub-bank: %0d cycles with %0d lookups held by the measured client, %0d cycles with ready low",
               window_loaded, WINDOW_HELD, window_stalls);
      if (window_loaded < CLIENTS * 2 * WINDOW_CYCLES / 2)
        fail($sformatf("hot sub-bank: only %0d cycles with %0d lookups held by the measured client",
                       window_loaded, WINDOW_HELD));
      drain();
    endtask

    // ========================================================================
    // Test: updates
    // ========================================================================

    static task automatic test_updates();
      logic [11:0] indices [$];
      logic [11:0] rows [$];
      logic [11:0] index;
      longint      dropped;
      longint      stalls;
      longint      first;
      longint      start;
      real         rate;
      watchdog_cycles = 20000;
      start_up(1'b0);

      // full masks, then partial masks, on the same indices
      for (int i = 0; i < 48; i++)
        indices.push_back(12'($urandom));
      foreach (indices[i])
        send_update(indices[i], 15'h7FFF, random_entry());
      wait_updates();
      wait_cycles(VISIBILITY);
      foreach (indices[i])
        lookup_index_direct(i % CLIENTS, indices[i]);
      drain();
      foreach (indices[i])
        send_update(indices[i], random_partial_mask(), random_entry());
      wait_updates();
      wait_cycles(VISIBILITY);
      foreach (indices[i])
        lookup_index_direct((i + 3) % CLIENTS, indices[i]);
      drain();

      // all-zero mask: dropped, and INJECT stays armed
      index   = indices[0];
      dropped = upd_dropped;
      csr_write(ADDR_INJECT, {16'h0, inject_one(5)});
      send_update(index, 15'h0, random_entry());
      wait_updates();
      if (upd_dropped != dropped + 1)
        fail("all-zero-mask beat not accepted");
      wait_cycles(VISIBILITY);
      csr_check(ADDR_INJECT, {16'h0, inject_one(5)}, "INJECT after an all-zero-mask beat");
      lookup_index_direct(0, index);
      drain();
      csr_write(ADDR_INJECT, 32'h0);

      // back-to-back read-modify-writes to one row, looked up meanwhile,
      // in every sub-bank
      for (int sub = 0; sub < SUBBANKS; sub++) begin
        index = make_index($urandom_range(0, ROWS - 1), sub);
        gen_list.delete();
        gen_list.push_back(index);
        gen_clients = 8'h0F;
        gen_rate    = 50;
        gen_mode    = GEN_LIST;
        stalls      = upd_stalls;
        for (int i = 0; i < 12; i++)
          send_update(index, (i == 6) ? 15'h7FFF : random_partial_mask(), random_entry());
        wait_updates();
        if (upd_stalls == stalls)
          fail($sformatf("upd_tready never fell during 12 back-to-back updates to index %03h", index));
        wait_cycles(VISIBILITY + 8);
        lookup_index_direct(7, index);
        drain();
      end

      // Two beats to one row, then beats to the other sub-bank of the same
      // bank, which reach the bank while the second beat waits for its row.
      for (int sub = 0; sub < SUBBANKS; sub++) begin
        rows.delete();
        for (int i = 0; i < 8; i++) begin
          index = make_index(STREAM_ROW + i / 2, (i % 4 < 2) ? sub : sub ^ 1);
          rows.push_back(index);
          send_update(index, (i % 4 == 3) ? 15'h7FFF : random_partial_mask(), random_entry());
        end
        wait_updates();
        wait_cycles(VISIBILITY);
        foreach (rows[i])
          lookup_index_direct(i % CLIENTS, rows[i]);
        drain();
      end

      // mixed masks on two rows of every sub-bank against lookups of them,
      // one beat offered every cycle
      gen_list.delete();
      upd_list.delete();
      for (int k = 0; k < 2 * SUBBANKS; k++) begin
        index = make_index($urandom_range(0, ROWS - 1), k % SUBBANKS);
        gen_list.push_back(index);
        upd_list.push_back(index);
      end
      gen_clients = 8'hFF;
      gen_rate    = 100;
      gen_mode    = GEN_LIST;
      upd_rate    = 1;
      wait_cycles(1200);
      drain();
      upd_list.delete();

      // visibility bound: lookups accepted exactly 32 cycles after the beat,
      // with the rest of the clients loading the same sub-bank
      for (int i = 0; i < 16; i++) begin
        index       = 12'($urandom);
        gen_subbank = int'(index[2:0]);
        gen_clients = 8'hFE;
        gen_rate    = 100;
        gen_mode    = GEN_HOTSPOT;
        wait_cycles(20);
        upd_queue.push_back(make_beat(index, (i % 2 == 0) ? 15'h7FFF : random_partial_mask(), random_entry(), 0));
        wait_updates();
        wait_lookups_of_client(0);
        gen_mode = GEN_IDLE;
        wait_lookups();
      end
      gen_clients = 8'hFF;
      drain();
      $display("visibility: %0d timed lookups, %0d accepted late", timed_probes, late_probes);
      if (late_probes != 0 || timed_probes != 48)
        fail($sformatf("visibility: %0d of %0d timed lookups accepted, %0d of them not %0d to %0d cycles after their beat",
                       timed_probes, 48, late_probes, VISIBILITY, VISIBILITY + 2));

      // update beat rate, full masks spread over the table
      first = upd_accepts;
      for (int i = 0; i < 256; i++)
        send_update(12'($urandom), 15'h7FFF, random_entry());
      start = cycle;
      wait_updates();
      rate = real'(upd_accepts - first) / real'(cycle - start);
      $display("FIGURE update_beats_per_cycle %.2f", rate);
      wait_cycles(VISIBILITY);
      for (int i = 0; i < 64; i++)
        lookup_index_direct(i % CLIENTS, 12'($urandom));
      drain();
    endtask

    static task automatic wait_lookups_of_client(int c);
      int waited;
      waited = 0;
      while (directed[c].size() != 0 || lk_req_valid[c]) begin
        @(negedge clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("client %0d directed lookups not accepted within 2000 cycles", c));
          finish_bench();
        end
      end
    endtask

    // ========================================================================
    // Test: registers and hash seeds
    // ========================================================================

    static task automatic test_registers();
      logic [31:0] value;
      logic [31:0] data;
      logic [63:0] key;
      logic [11:0] index;
      logic [11:0] bad_index;
      logic [11:0] weak_index;
      logic [15:0] unmapped [10];
      int          tickets [$];
      logic [15:0] addresses [$];
      logic [31:0] expected [$];
      bit          done;
      longint      answered;
      watchdog_cycles = 40000;
      start_up(1'b1);

      // reset values
      check_registers("after reset");

      // read-only registers ignore writes
      csr_write(ADDR_ID, $urandom);
      csr_write(ADDR_CORRECTED, $urandom);
      csr_write(ADDR_UNCORRECTABLE, $urandom);
      csr_write(ADDR_LAST_UNCORR, $urandom);
      csr_write(ADDR_STATUS, 32'h0);
      check_registers("after writes to read-only registers");

      // seeds, with address bits 1:0 ignored
      for (int r = 0; r < 4; r++) begin
        value = $urandom;
        csr_write(ADDR_SEED0 + 16'(4 * r), value);
        csr_check(ADDR_SEED0 + 16'(4 * r), value, "seed");
        csr_check(ADDR_SEED0 + 16'(4 * r + 1 + r % 3), value, "seed at an unaligned address");
        value = $urandom;
        csr_write(ADDR_SEED0 + 16'(4 * r + 3), value);
        csr_check(ADDR_SEED0 + 16'(4 * r), value, "seed written at an unaligned address");
      end

      // field widths, control and inject
      csr_write(ADDR_SCRUB_INTERVAL, 32'hABCD_0000);
      csr_check(ADDR_SCRUB_INTERVAL, 32'h0000_0000, "SCRUB_INTERVAL upper half");
      csr_write(ADDR_SCRUB_INTERVAL, 32'h5A5A_0123);
      csr_check(ADDR_SCRUB_INTERVAL, 32'h0000_0123, "SCRUB_INTERVAL width");
      csr_write(ADDR_SCRUB_INTERVAL, 32'h0);
      csr_write(ADDR_CONTROL, 32'hFFFF_FFFE);
      csr_check(ADDR_CONTROL, 32'h0, "CONTROL");
      csr_write(ADDR_INJECT, 32'hFFFF_9F83);
      csr_check(ADDR_INJECT, 32'h0000_9F83, "INJECT width");
      csr_write(ADDR_INJECT, 32'h0);

      // unmapped addresses read zero and change nothing
      unmapped = '{16'h0030, 16'h0034, 16'h003C, 16'h0040, 16'h0080, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC, 16'hFFFF};
      foreach (unmapped[k]) begin
        csr_write(unmapped[k], $urandom);
        csr_check(unmapped[k], 32'h0, "unmapped address");
      end
      check_registers("after writes to unmapped addresses");

      // back-to-back transfers, csr_req held high
      csr_back_to_back = 1'b1;
      for (int k = 0; k < 8; k++) begin
        addresses.push_back(ADDR_SEED0 + 16'(4 * (k % 4)));
        if (k < 4) begin
          value = $urandom;
          expected.push_back(value);
          tickets.push_back(csr_issue(1'b1, addresses[k], value));
        end else begin
          expected.push_back(expected[k - 4]);
          tickets.push_back(csr_issue(1'b0, addresses[k], '0));
        end
      end
      foreach (tickets[k]) begin
        csr_wait(tickets[k], data, done);
        if (k >= 4 && data != expected[k])
          fail($sformatf("back-to-back read of %04h gave %08h, expected %08h", addresses[k], data, expected[k]));
      end
      csr_back_to_back = 1'b0;

      // seeds steer the hash: entries written at the model's index of each key
      for (int round = 0; round < 3; round++) begin
        if (round == 0)
          for (int r = 0; r < 4; r++)
            csr_write(ADDR_SEED0 + 16'(4 * r), 32'h0);
        else
          set_random_seeds();
        for (int r = 0; r < 4; r++) begin
          for (int k = 0; k < 8; k++) begin
            key   = {$urandom, $urandom};
            index = lookup_index(3'(r), key, regs.seed[r]);
            send_update(index, 15'h7FFF, random_entry());
            gen_list.push_back(index);
            lookup((r * 8 + k) % CLIENTS, 3'(r), key);
          end
        end
        directed_hold();
        wait_updates();
        wait_cycles(VISIBILITY);
        directed_release();
        foreach (gen_list[k])
          lookup_index_direct(k % CLIENTS, gen_list[k]);
        drain();
        gen_list.delete();
      end

      // reserved opcodes: zero entry, status 04, no error counting
      bad_index  = make_index(300, 1);
      weak_index = make_index(301, 6);
      plant_error(bad_index, random_entry(), inject_two(10, 90));
      plant_error(weak_index, random_entry(), inject_one(33));
      wait_cycles(VISIBILITY);
      answered = answered_lookups;
      for (int k = 0; k < 30; k++) begin
        index = (k % 3 == 0) ? bad_index : (k % 3 == 1) ? weak_index : 12'($urandom);
        lookup(k % CLIENTS, 3'(5 + k % 3), {$urandom, 20'($urandom), index});
      end
      drain();
      if (answered_lookups - answered != 30)
        fail($sformatf("30 reserved-opcode lookups gave %0d responses", answered_lookups - answered));
      check_registers("after reserved-opcode lookups");

      // error counters and their clear
      for (int k = 0; k < 3; k++)
        lookup_index_direct(k, weak_index);
      for (int k = 0; k < 2; k++)
        lookup_index_direct(k + 4, bad_index);
      drain();
      check_registers("after lookups of damaged words");
      csr_write(ADDR_CONTROL, 32'h0);
      check_registers("after CONTROL written with bit 0 clear");
      csr_write(ADDR_CONTROL, 32'h1);
      check_registers("after the counter clear");
      clear_under_traffic(weak_index, bad_index);

      // Both counters saturate: a corrected word in the even sub-banks and
      // an uncorrectable one in the odd, read by every client in every cycle
      // without conflicts, 4 events of each kind per cycle.
      for (int sub = 0; sub < SUBBANKS; sub++)
        plant_error(make_index(SATURATE_ROW, sub), random_entry(),
                    (sub % 2 == 0) ? inject_one($urandom_range(0, 127)) : inject_two(20, 100));
      wait_cycles(VISIBILITY);
      for (int round = 0; round < SATURATE_ROUNDS; round += SATURATE_BATCH) begin
        for (int k = round; k < round + SATURATE_BATCH; k++)
          for (int c = 0; c < CLIENTS; c++)
            lookup_index_direct(c, make_index(SATURATE_ROW, (c + k) % SUBBANKS));
        wait_lookups();
      end
      drain();

      // The reads of the last round share a cycle, so the index of a later
      // lone read is the one that LAST_UNCORRECTABLE must hold.
      lookup_index_direct(0, bad_index);
      drain();
      if (regs.corrected != 16'hFFFF || regs.uncorrectable != 16'hFFFF)
        fail($sformatf("saturation: the model counted %04h corrected and %04h uncorrectable events",
                       regs.corrected, regs.uncorrectable));
      check_registers("after both error counters saturated");
      csr_write(ADDR_CONTROL, 32'h1);
      check_registers("after clearing saturated counters");
    endtask

    // Two clients read a corrected and an uncorrectable word in every cycle,
    // stop while csr_req of a CONTROL clear is high and go on after its
    // acknowledge. Events of lookups answered before csr_req rose must be
    // gone and those of lookups accepted after the acknowledge counted. The
    // counters are read as soon as the last response is out.
    static task automatic clear_under_traffic(logic [11:0] weak_index, logic [11:0] bad_index);
      logic [31:0] count [2];
      int          low [2];
      int          high [2];
      int          kind;
      int          ticket;
      longint      raised;
      longint      completed;
      logic [31:0] data;
      bit          done;
      string       names [2];
      names = '{"CORRECTED_COUNT", "UNCORRECTABLE_COUNT"};
      gen_list.delete();
      gen_list.push_back(weak_index);
      gen_list.push_back(bad_index);
      gen_clients = 8'h03;
      gen_rate    = 100;
      gen_mode    = GEN_LIST;
      observe     = 1'b1;
      observations.delete();
      wait_cycles(40);

      ticket = csr_issue(1'b1, ADDR_CONTROL, 32'h1);
      while (!csr_req)
        @(negedge clk);
      gen_mode = GEN_IDLE;
      csr_wait(ticket, data, done);
      gen_mode = GEN_LIST;
      wait_cycles(40);
      gen_mode = GEN_IDLE;
      wait_lookups();
      csr_read(ADDR_CORRECTED, count[0]);
      csr_read(ADDR_UNCORRECTABLE, count[1]);
      observe     = 1'b0;
      gen_clients = 8'hFF;
      gen_list.delete();

      raised    = csr_raised_at[ticket];
      completed = csr_completed_at[ticket];
      low       = '{0, 0};
      high      = '{0, 0};
      foreach (observations[n]) begin
        kind = (observations[n].status == STATUS_CORRECTED) ? 0 : 1;
        if (observations[n].answered >= raised)
          high[kind]++;
        if (observations[n].accepted >= completed)
          low[kind]++;
      end
      $display("counter clear under traffic: csr_req rose in cycle %0d, acknowledged in %0d, %0d lookups; CORRECTED_COUNT %0d (%0d to %0d), UNCORRECTABLE_COUNT %0d (%0d to %0d)",
               raised, completed, observations.size(), count[0], low[0], high[0], count[1], low[1], high[1]);
      for (int k = 0; k < 2; k++) begin
        if (count[k] < low[k] || count[k] > high[k])
          fail($sformatf("counter clear under traffic: %s reads %0d, expected %0d to %0d (lookups accepted after the acknowledge to lookups answered after csr_req rose)",
                         names[k], count[k], low[k], high[k]));
        if (low[k] < 20)
          fail($sformatf("counter clear under traffic: only %0d lookups for %s after the acknowledge", low[k], names[k]));
      end
      regs.corrected     = count[0][15:0];
      regs.uncorrectable = count[1][15:0];
      check_registers("after a counter clear under traffic");
    endtask

    // Holds the directed lookups of every client until the matching updates
    // have been written, so that the hash check does not race the updates.
    static task automatic directed_hold();
      for (int c = 0; c < CLIENTS; c++)
        for (int k = 0; k < directed[c].size(); k++)
          directed[c][k].not_before = 64'h7FFF_FFFF_FFFF_FFFF;
    endtask

    static task automatic directed_release();
      for (int c = 0; c < CLIENTS; c++)
        for (int k = 0; k < directed[c].size(); k++)
          directed[c][k].not_before = 0;
    endtask

    // ========================================================================
    // Test: error correction, poison and scrub
    // ========================================================================

    static task automatic ecc_case(logic [11:0] index, logic [15:0] inject, logic [7:0] status, string what);
      int first;
      plant_error(index, random_entry(), inject);
      csr_check(ADDR_INJECT, 32'h0, {what, ": INJECT after use"});
      wait_cycles(VISIBILITY);
      ecc_lookups(index, status, 3, what);
    endtask

    static task automatic ecc_lookups(logic [11:0] index, logic [7:0] status, int count, string what);
      int first;
      first = observations.size();
      for (int k = 0; k < count; k++)
        lookup_index_direct((k + int'(index)) % CLIENTS, index);
      drain();
      for (int k = first; k < observations.size(); k++)
        if (observations[k].status != status)
          fail($sformatf("%s: index %03h status %02h, expected %02h", what, index, observations[k].status, status));
      check_registers(what);
    endtask

    static task automatic test_ecc();
      logic [11:0] index;
      logic [11:0] poisoned [2];
      logic [11:0] repaired;
      logic [11:0] scrubbed [6];
      logic [11:0] unscrubbed [2];
      logic [11:0] broken;
      logic [14:0] mask;
      int          data_bit;
      int          cleaned [SUBBANKS];
      watchdog_cycles = 70000;
      start_up(1'b1);
      table_model.scrub_may_clean = 1'b0;
      observe = 1'b1;
      csr_write(ADDR_CONTROL, 32'h1);
      check_registers("after counter clear");

      // single errors: data bit, check bit, overall parity, position B alone
      data_bit = $urandom_range(0, 119);
      ecc_case(make_index(100, 0), inject_one(data_bit), STATUS_CORRECTED, "single data-bit error");
      ecc_case(make_index(101, 1), inject_one(120 + $urandom_range(0, 6)), STATUS_CORRECTED, "single check-bit error");
      ecc_case(make_index(102, 2), inject_one(127), STATUS_CORRECTED, "overall parity error");
      ecc_case(make_index(103, 3), {1'b1, 7'($urandom_range(0, 119)), 8'h00}, STATUS_CORRECTED, "single error through position B");

      // double errors
      ecc_case(make_index(104, 4), inject_two(3, 77), STATUS_UNCORRECTABLE, "double data-bit error");
      ecc_case(make_index(105, 5), inject_two(50, 123), STATUS_UNCORRECTABLE, "data and check-bit error");
      ecc_case(make_index(106, 6), inject_two(120, 126), STATUS_UNCORRECTABLE, "double check-bit error");
      ecc_case(make_index(107, 7), inject_two(119, 127), STATUS_UNCORRECTABLE, "data and parity error");
      ecc_case(make_index(108, 0), inject_two(124, 127), STATUS_UNCORRECTABLE, "check and parity error");

      // poison: a partial update over an uncorrectable word stays uncorrectable
      poisoned[0] = make_index(104, 4);
      poisoned[1] = make_index(106, 6);
      foreach (poisoned[k]) begin
        send_update(poisoned[k], random_partial_mask(), random_entry());
        wait_updates();
        wait_cycles(VISIBILITY);
        ecc_lookups(poisoned[k], STATUS_UNCORRECTABLE, 2, "read after a partial update over an uncorrectable word");
        send_update(poisoned[k], random_partial_mask(), random_entry());
        wait_updates();
        wait_cycles(VISIBILITY);
        ecc_lookups(poisoned[k], STATUS_UNCORRECTABLE, 2, "read after a second partial update over a poisoned word");
        send_update(poisoned[k], 15'h7FFF, random_entry());
        wait_updates();
        wait_cycles(VISIBILITY);
        ecc_lookups(poisoned[k], STATUS_CLEAN, 2, "read after a full update over a poisoned word");
      end

      // a partial update over a correctable word writes it clean
      repaired = make_index(100, 0);
      send_update(repaired, random_partial_mask(), random_entry());
      wait_updates();
      wait_cycles(VISIBILITY);
      ecc_lookups(repaired, STATUS_CLEAN, 2, "read after a partial update over a corrected word");

      // injection carried by a partial update
      index = make_index(110, 3);
      send_update(index, 15'h7FFF, random_entry());
      wait_updates();
      csr_write(ADDR_INJECT, {16'h0, inject_one(64)});
      send_update(index, random_partial_mask(), random_entry());
      wait_updates();
      csr_check(ADDR_INJECT, 32'h0, "INJECT after a partial update");
      wait_cycles(VISIBILITY);
      ecc_lookups(index, STATUS_CORRECTED, 2, "error injected on a read-modify-write");

      // every code position in every sub-bank, then a partial update over it
      for (int sub = 0; sub < SUBBANKS; sub++) begin
        for (int position = 0; position < 128; position++)
          plant_error(make_index(SWEEP_ROW + position, sub), random_entry(), inject_one(position));
        for (int position = 0; position < 128; position++)
          lookup_index_direct(position % CLIENTS, make_index(SWEEP_ROW + position, sub));
        wait_lookups();
      end
      for (int sub = 0; sub < SUBBANKS; sub++)
        for (int position = 0; position < 128; position++)
          send_update(make_index(SWEEP_ROW + position, sub), random_partial_mask(), random_entry());
      wait_updates();
      wait_cycles(VISIBILITY);
      for (int sub = 0; sub < SUBBANKS; sub++)
        for (int position = 0; position < 128; position++)
          lookup_index_direct(position % CLIENTS, make_index(SWEEP_ROW + position, sub));
      drain();
      check_registers("after the code position sweep");

      // Injection on a read-modify-write in every sub-bank: in a merged byte,
      // in a kept byte and in a check bit. Then a double error in each.
      for (int sub = 0; sub < SUBBANKS; sub++) begin
        for (int kind = 0; kind < 3; kind++) begin
          index    = make_index(SWEEP_ROW + 132 + kind, sub);
          data_bit = $urandom_range(0, 119);
          mask     = random_partial_mask();
          if (kind == 0)
            mask[data_bit / 8] = 1'b1;
          if (kind == 1)
            mask[data_bit / 8] = 1'b0;
          if (kind == 2)
            data_bit = $urandom_range(120, 127);
          csr_write(ADDR_INJECT, {16'h0, inject_one(data_bit)});
          send_update(index, mask, random_entry());
          wait_updates();
        end
        plant_error(make_index(SWEEP_ROW + 131, sub), random_entry(), inject_two($urandom_range(0, 63), $urandom_range(64, 127)));
      end
      wait_cycles(VISIBILITY);
      for (int sub = 0; sub < SUBBANKS; sub++)
        for (int kind = 0; kind < 3; kind++)
          lookup_index_direct(sub, make_index(SWEEP_ROW + 132 + kind, sub));
      drain();

      // Eight uncorrectable reads in one cycle: the counter adds all of them
      // and LAST_UNCORRECTABLE keeps the lowest sub-bank.
      for (int round = 0; round < 2; round++) begin
        for (int sub = 0; sub < SUBBANKS; sub++)
          lookup_index_direct(sub, make_index(SWEEP_ROW + 131, sub));
        drain();
        regs.last_index = make_index(SWEEP_ROW + 131, 0);
        check_registers("after eight uncorrectable reads in one cycle");
      end

      // counter clear
      csr_write(ADDR_CONTROL, 32'h1);
      check_registers("after counter clear");

      // Scrub at interval 8: the walk starts at row 0 and was stopped right
      // after reset. A read falls at the write of the interval and every 512
      // cycles after it, so a stop SCRUB_RUN_CYCLES later, in the middle of an
      // interval, leaves rows 0 to 9 read and row 10 not.
      scrubbed[0]   = make_index(0, 1);
      scrubbed[1]   = make_index(3, 1);
      scrubbed[2]   = make_index(4, 1);
      scrubbed[3]   = make_index(0, 6);
      scrubbed[4]   = make_index(3, 6);
      scrubbed[5]   = make_index(4, 6);
      unscrubbed[0] = make_index(10, 1);
      unscrubbed[1] = make_index(10, 6);
      broken        = make_index(5, 2);
      foreach (scrubbed[k])
        plant_error(scrubbed[k], random_entry(), inject_one($urandom_range(0, 127)));
      foreach (unscrubbed[k])
        plant_error(unscrubbed[k], random_entry(), inject_one($urandom_range(0, 127)));
      plant_error(broken, random_entry(), inject_two(7, 8));
      wait_cycles(VISIBILITY);
      foreach (scrubbed[k])
        ecc_lookups(scrubbed[k], STATUS_CORRECTED, 1, "single error before the scrub");
      csr_write(ADDR_SCRUB_INTERVAL, 32'h8);
      wait_cycles(SCRUB_RUN_CYCLES);
      csr_write(ADDR_SCRUB_INTERVAL, 32'h0);
      foreach (scrubbed[k]) begin
        void'(table_model.update(int'(scrubbed[k]), 15'h7FFF, ecc_decode(table_model.latest(int'(scrubbed[k]))).entry,
                           16'h0, cycle - VISIBILITY));
        regs.count(STATUS_CORRECTED, int'(scrubbed[k]));
      end
      regs.count(STATUS_UNCORRECTABLE, int'(broken));
      check_registers("after one scrub pass over rows 0 to 9");
      foreach (scrubbed[k])
        ecc_lookups(scrubbed[k], STATUS_CLEAN, 2, "read after the scrub write-back");
      ecc_lookups(broken, STATUS_UNCORRECTABLE, 1, "uncorrectable word after the scrub");
      foreach (unscrubbed[k])
        ecc_lookups(unscrubbed[k], STATUS_CORRECTED, 1, "row 10, beyond the tenth scrub read at interval 8");

      // Conflict-free traffic leaves no idle slot, so only overdue scrub
      // reads move the walks, one row in two intervals. The walks stand at
      // row 10.
      table_model.scrub_may_clean = 1'b1;
      for (int r = 13; r < 13 + OVERDUE_ROWS; r++)
        for (int sub = 0; sub < SUBBANKS; sub++)
          plant_error(make_index(r, sub), random_entry(), inject_one($urandom_range(0, 127)));
      wait_cycles(VISIBILITY);
      gen_shift   = 0;
      gen_clients = 8'hFF;
      gen_rate    = 100;
      gen_mode    = GEN_PERMUTATION;
      wait_cycles(20);
      csr_write(ADDR_SCRUB_INTERVAL, 32'h1);
      wait_cycles(64 * 2 * OVERDUE_ROWS);
      csr_write(ADDR_SCRUB_INTERVAL, 32'h0);
      drain();
      observations.delete();
      for (int r = 13; r < 13 + OVERDUE_ROWS; r++)
        for (int sub = 0; sub < SUBBANKS; sub++)
          lookup_index_direct((r + sub) % CLIENTS, make_index(r, sub));
      drain();
      for (int sub = 0; sub < SUBBANKS; sub++)
        cleaned[sub] = 0;
      foreach (observations[n])
        if (observations[n].status == STATUS_CLEAN)
          cleaned[observations[n].index % SUBBANKS]++;
      for (int sub = 0; sub < SUBBANKS; sub++) begin
        $display("overdue scrub: sub-bank %0d wrote back %0d of %0d rows without idle slots", sub, cleaned[sub], OVERDUE_ROWS);
        if (cleaned[sub] < OVERDUE_ROWS / 3)
          fail($sformatf("overdue scrub: sub-bank %0d wrote back %0d of %0d rows in %0d intervals of 64 cycles without idle slots",
                         sub, cleaned[sub], OVERDUE_ROWS, 2 * OVERDUE_ROWS));
      end
      observe = 1'b0;
    endtask

    // ========================================================================
    // Test: scrub write-back against same-row updates
    // ========================================================================

    static task automatic test_scrub_hazard();
      int          subbanks [4];
      int          overdue_subbanks [2];
      int          first_row [4];
      int          timed_row [4];
      longint      scrub_seen [4];
      bit          dirty_seen [4];
      longint      origin;
      longint      target;
      logic [11:0] index;
      int          row;
      int          offset;
      int          swept;
      int          first_step;
      int          worst;
      int          bound;
      longint      stale;
      entry_t      final_entry;
      bit          timed;
      timed_beat_t plan [$];
      timed_beat_t step;
      longint      start;
      real         rate;
      watchdog_cycles = 30000;
      swept           = 0;
      start_up(1'b1);
      subbanks         = '{0, 3, 5, 6};
      overdue_subbanks = '{3, 6};

      // single-bit errors in rows 0 to PLANTED_ROWS-1 of four sub-banks
      for (int r = 0; r < PLANTED_ROWS; r++)
        foreach (subbanks[k])
          plant_error(make_index(r, subbanks[k]), random_entry(), inject_one($urandom_range(0, 127)));
      wait_cycles(VISIBILITY);

      // Find where each walk stands: after two intervals the lowest clean row
      // is the first row scrubbed since the interval was set.
      csr_write(ADDR_SCRUB_INTERVAL, 32'h1);
      origin = cycle;
      wait_cycles(2 * 64 + 16);
      observe = 1'b1;
      observations.delete();
      foreach (subbanks[k])
        for (int r = 0; r < 4; r++)
          lookup_index_direct(k, make_index(r, subbanks[k]));
      wait_lookups();
      foreach (subbanks[k]) begin
        first_row[k] = -1;
        for (int r = 3; r >= 0; r--)
          foreach (observations[n])
            if (observations[n].index == int'(make_index(r, subbanks[k])) && observations[n].status == STATUS_CLEAN)
              first_row[k] = r;
        if (first_row[k] < 0) begin
          fail($sformatf("sub-bank %0d: no corrected write-back in rows 0 to 3 two intervals after SCRUB_INTERVAL = 1",
                         subbanks[k]));
          first_row[k] = 0;
        end
        timed_row[k] = first_row[k] + 4;
      end

      // Time the write-back of the fifth row of the walk: one lookup every
      // 2 cycles, so that idle slots remain for the scrub read.
      observations.delete();
      foreach (subbanks[k]) begin
        scrub_seen[k] = -1;
        dirty_seen[k] = 1'b0;
      end
      timed = 1'b0;
      for (int t = 0; t < 200 && !timed; t += 2) begin
        foreach (subbanks[k])
          lookup_index_direct(k, make_index(timed_row[k], subbanks[k]));
        wait_cycles(2);
        foreach (observations[n])
          foreach (subbanks[k])
            if (observations[n].index == int'(make_index(timed_row[k], subbanks[k]))) begin
              if (observations[n].status == STATUS_CORRECTED && scrub_seen[k] < 0)
                dirty_seen[k] = 1'b1;
              if (observations[n].status == STATUS_CLEAN && scrub_seen[k] < 0)
                scrub_seen[k] = observations[n].accepted;
            end
        observations.delete();
        timed = 1'b1;
        foreach (subbanks[k])
          if (scrub_seen[k] < 0)
            timed = 1'b0;
      end
      wait_lookups();
      observe = 1'b0;
      foreach (subbanks[k]) begin
        if (scrub_seen[k] < 0 || !dirty_seen[k]) begin
          fail($sformatf("sub-bank %0d row %0d: scrub write-back not timed (corrected read seen %0d, clean read at %0d)",
                         subbanks[k], timed_row[k], dirty_seen[k], scrub_seen[k]));
          scrub_seen[k] = origin;
        end
        $display("scrub walk: sub-bank %0d starts at row %0d, row %0d written back before the lookup accepted at %0d",
                 subbanks[k], first_row[k], timed_row[k], scrub_seen[k]);
      end

      // Full updates (sub-banks 0 and 5) and partial updates (3 and 6) to the
      // following rows, with beat acceptance swept from 8 cycles before to 3
      // cycles after the clean lookup of the timed row, one interval on. A
      // partial update to the same row follows each beat, so that it waits
      // in the queue behind a beat held by the scrub read. The next
      // HAZARD_STEPS rows get the same sweep with both beats sent to a row
      // OTHER_ROW_OFFSET further on, which must not cancel the write-back.
      first_step = 1;
      while (scrub_seen[0] - 12 + 64 * first_step <= cycle + 4)
        first_step++;
      plan.delete();
      for (int j = 0; j < 2 * HAZARD_STEPS; j++)
        foreach (subbanks[k]) begin
          row = timed_row[k] + first_step + j;
          if (row < PLANTED_ROWS) begin
            offset      = -8 + ((j + 3 * k) % HAZARD_STEPS);
            step.target = scrub_seen[k] + 64 * (first_step + j) + offset;
            if (j < HAZARD_STEPS)
              step.beat = make_beat(make_index(row, subbanks[k]), (k % 2 == 0) ? 15'h7FFF : random_partial_mask(),
                                    random_entry(), -1);
            else
              step.beat = make_beat(make_index(row + OTHER_ROW_OFFSET, subbanks[k]), 15'h7FFF, random_entry(), -1);
            plan.push_back(step);
          end
        end
      plan.sort() with (item.target);
      foreach (plan[n])
        if (plan[n].target > cycle + 1) begin
          wait_cycle(plan[n].target - 1);
          upd_queue.push_back(plan[n].beat);
          upd_queue.push_back(make_beat(plan[n].beat.data[146:135], random_partial_mask(), random_entry(), -1));
          swept++;
        end
      wait_updates();
      $display("scrub hazard: %0d of %0d updates placed around a scrub read", swept, 2 * HAZARD_STEPS * 4);
      if (swept < 2 * HAZARD_STEPS * 4)
        fail($sformatf("scrub hazard: only %0d of %0d updates could be placed around a scrub read",
                       swept, 2 * HAZARD_STEPS * 4));
      wait_cycles(VISIBILITY + 64);
      observe = 1'b1;
      observations.delete();
      for (int r = 0; r < PLANTED_ROWS; r++)
        foreach (subbanks[k])
          lookup_index_direct((r + k) % CLIENTS, make_index(r, subbanks[k]));
      drain();
      observe = 1'b0;

      // rows whose scrub read met an update to another row only
      foreach (observations[n])
        foreach (subbanks[k]) begin
          row = observations[n].index / SUBBANKS;
          if (observations[n].index % SUBBANKS == subbanks[k] && row >= timed_row[k] + first_step + HAZARD_STEPS &&
              row < timed_row[k] + first_step + 2 * HAZARD_STEPS && observations[n].status != STATUS_CLEAN)
            fail($sformatf("sub-bank %0d row %0d: status %02h, scrub write-back cancelled by an update to row %0d",
                           subbanks[k], row, observations[n].status, row + OTHER_ROW_OFFSET));
        end

      // Bursts of four partial updates to one row, looked up every cycle by
      // one client, so that scrub reads in the sub-bank turn overdue. The
      // bound is the first offset from the last beat after which no lookup
      // returns an older entry.
      worst   = 0;
      observe = 1'b1;
      for (int b = 0; b < BURSTS; b++) begin
        index = make_index(100 + b, 0);
        while ((cycle - scrub_seen[0]) % 64 != (64 / BURSTS) * b)
          wait_cycles(1);
        observations.delete();
        for (int i = 0; i < 4; i++)
          send_update(index, random_partial_mask(), random_entry());
        for (int t = 0; t < 60; t++) begin
          lookup_index_direct(0, index);
          wait_cycles(1);
        end
        wait_lookups();
        final_entry = ecc_decode(table_model.latest(int'(index))).entry;
        stale       = -1;
        foreach (observations[n])
          if (observations[n].entry != final_entry && observations[n].accepted > stale)
            stale = observations[n].accepted;
        bound = (stale < 0) ? 0 : int'(stale + 1 - last_update_cycle);
        if (bound > worst)
          worst = bound;
      end
      observe = 1'b0;
      $display("FIGURE visibility_bound_cycles %0d", worst);
      if (worst > VISIBILITY)
        fail($sformatf("an update burst became visible %0d cycles after its last beat, bound %0d", worst, VISIBILITY));
      drain();

      // Interval 1 under random traffic: lookups keep flowing
      start_random_traffic(100, 1'b1);
      upd_rate = 16;
      wait_cycles(200);
      start = accepted_lookups;
      wait_cycles(1500);
      rate = real'(accepted_lookups - start) / 1500.0;
      $display("FIGURE scrub_interval1_lookups_per_cycle %.2f", rate);
      if (rate < THROUGHPUT_TARGET)
        fail($sformatf("scrub interval 1: %.2f lookups per cycle, target at least %.1f", rate, THROUGHPUT_TARGET));
      drain();

      // Overdue scrub reads against updates to other rows. After a core
      // reset the walks stand at row 0, and with lookups in every cycle the
      // read of row k is overdue and granted 64 + 128 k cycles after
      // SCRUB_INTERVAL = 1 takes effect. Two beats, a full and a partial one
      // to a row OTHER_ROW_OFFSET further on, are accepted around each read
      // with a swept offset, so that the second lands in the update queue
      // while the read holds the first. No write-back may be cancelled.
      core_reset(RESET_CYCLES);
      csr_write(ADDR_SCRUB_INTERVAL, 32'h0);
      wait_ready();
      for (int r = 0; r < OVERDUE_SWEEP; r++)
        foreach (overdue_subbanks[k])
          plant_error(make_index(r, overdue_subbanks[k]), random_entry(), inject_one($urandom_range(0, 127)));
      gen_list.delete();
      for (int i = 0; i < 32; i++)
        foreach (overdue_subbanks[k])
          gen_list.push_back(make_index($urandom_range(0, ROWS - 1), overdue_subbanks[k]));
      gen_clients = 8'hFF;
      gen_rate    = 100;
      gen_mode    = GEN_LIST;
      wait_cycles(50);
      csr_write(ADDR_SCRUB_INTERVAL, 32'h1);
      origin = cycle;

      // The acknowledge trails the write by a crossing delay that the bench
      // does not know, so the first beat is aimed at 4 cycles before the read
      // with an offset running from 28 cycles early to 3 late, one per row.
      for (int r = 0; r < OVERDUE_SWEEP; r++) begin
        offset = r - 28;
        wait_cycle(origin + 64 + 128 * r - 4 + offset - 1);
        foreach (overdue_subbanks[k]) begin
          index = make_index(r + OTHER_ROW_OFFSET, overdue_subbanks[k]);
          upd_queue.push_back(make_beat(index, 15'h7FFF, random_entry(), -1));
          upd_queue.push_back(make_beat(index, random_partial_mask(), random_entry(), -1));
        end
      end
      wait_cycle(origin + 64 + 128 * OVERDUE_SWEEP + 64);
      csr_write(ADDR_SCRUB_INTERVAL, 32'h0);
      drain();
      observe = 1'b1;
      observations.delete();
      for (int r = 0; r < OVERDUE_SWEEP; r++)
        foreach (overdue_subbanks[k])
          lookup_index_direct((r + k) % CLIENTS, make_index(r, overdue_subbanks[k]));
      drain();
      observe = 1'b0;
      $display("overdue scrub sweep: %0d rows read back, %0d expected", observations.size(), 2 * OVERDUE_SWEEP);
      if (observations.size() != 2 * OVERDUE_SWEEP)
        fail($sformatf("overdue scrub sweep: %0d rows read back, expected %0d", observations.size(), 2 * OVERDUE_SWEEP));
      foreach (observations[n])
        if (observations[n].status != STATUS_CLEAN)
          fail($sformatf("sub-bank %0d row %0d: status %02h after overdue scrub reads with updates to other rows",
                         observations[n].index % SUBBANKS, observations[n].index / SUBBANKS, observations[n].status));
    endtask

    // ========================================================================
    // Register read cut by a reset
    // ========================================================================

    // Reads of STATUS and SCRUB_INTERVAL, each cut by one reset that falls at
    // READ_CUT_STEPS points of the reg_clk cycle before the acknowledge and
    // as many of the acknowledge cycle. Both clocks are fixed in the bench,
    // so a read started at the same phase has its acknowledge at the edge
    // measured on an uncut read. A read cut by the core reset is held and
    // completes after it with the reset value, and one cut by the register
    // reset is dropped by the requester and never acknowledged.
    static task automatic read_cut_sweep(bit core);
      logic [15:0] addresses [2];
      logic [31:0] data;
      logic [31:0] expected;
      string       name;
      string       reset;
      real         offset;
      longint      acks;
      int          ticket;
      int          edges;
      int          completed;
      bit          done;
      addresses = '{ADDR_STATUS, ADDR_SCRUB_INTERVAL};
      reset     = core ? "core reset" : "register-port reset";
      foreach (addresses[a]) begin
        name = (addresses[a] == ADDR_STATUS) ? "STATUS" : "SCRUB_INTERVAL";

        // acknowledge edge of an uncut read
        ticket = csr_issue(1'b0, addresses[a], '0);
        do
          @(negedge reg_clk);
        while (!csr_req);
        edges = 0;
        do begin
          @(negedge reg_clk);
          edges++;
        end while (!csr_ack);
        csr_wait(ticket, data, done);

        completed = 0;
        for (int point = 0; point < 2 * READ_CUT_STEPS; point++) begin
          if (core)
            wait_ready();
          acks   = csr_acks;
          ticket = csr_issue(1'b0, addresses[a], '0);
          do
            @(negedge reg_clk);
          while (!csr_req);
          repeat (edges - 2)
            @(negedge reg_clk);
          @(posedge reg_clk);
          offset = REG_PERIOD * (real'(point) + 0.5) / real'(READ_CUT_STEPS);
          #(offset);
          if (core) begin
            core_reset_assert();
            #(clk_period * RESET_CYCLES);
            core_reset_release();
          end else begin
            reg_reset_now(REG_RESET_CYCLES);
          end

          // outcome of the cut read
          csr_wait(ticket, data, done);
          expected = regs.read(addresses[a]);
          if (done)
            completed++;
          if (core && (!done || data != expected))
            fail($sformatf("%s read cut by a core reset %.1f ns after edge %0d of its transfer: completed %0b with %08h, expected %08h after the reset",
                           name, offset, edges - 2, done, data, expected));
          if (!core && done)
            fail($sformatf("%s read cut by a register-port reset %.1f ns after edge %0d of its transfer was acknowledged",
                           name, offset, edges - 2));
          if (csr_acks - acks != longint'(core))
            fail($sformatf("%0d acknowledges for a %s read cut by a %s %.1f ns after edge %0d of its transfer, expected %0d",
                           csr_acks - acks, name, reset, offset, edges - 2, core));
          if (!core)
            csr_check(addresses[a], expected, $sformatf("%s after a read cut by a register-port reset", name));
        end
        $display("%s read cut by a %s at %0d points around its acknowledge at edge %0d: %0d completed after the reset",
                 name, reset, 2 * READ_CUT_STEPS, edges - 1, completed);
      end
      if (core)
        wait_ready();
    endtask

    // ========================================================================
    // Test: core reset alone
    // ========================================================================

    // Checks after a core reset: the register file holds its reset values and
    // the table reads as cleared (the scoreboard model was cleared too).
    static task automatic test_resets_core();
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] other;
      int          ticket;
      int          which;
      bit          done;
      watchdog_cycles = 30000;
      start_up(1'b0);

      // random start state
      set_random_seeds();
      start_random_traffic(100, 1'b1);
      upd_rate = 4;
      wait_cycles($urandom_range(200, 400));
      upd_rate = 16;

      // mid-traffic, with a register read pending across the reset
      for (int i = 0; i < 3; i++) begin
        wait_cycles($urandom_range(20, 300));
        ticket = csr_issue(1'b0, ADDR_STATUS, '0);
        wait_cycles($urandom_range(0, 12));
        core_reset(RESET_CYCLES);
        csr_wait(ticket, data, done);
        if (!done || data[0] != 1'b0)
          fail($sformatf("STATUS read pending across a core reset gave %08h, expected table clear not done", data));
        wait_ready();
        check_registers("after a mid-traffic core reset");
        if (i == 1) begin
          gen_mode = GEN_IDLE;
          wait_lookups();
          set_random_seeds();
          start_random_traffic(100, 1'b1);
        end
      end

      // asserted in each core cycle of a register write, and of a read
      start_random_traffic(30, 1'b0);
      for (int k = 0; k < 32; k++) begin
        which = k % 4;
        other = $urandom;
        csr_write(ADDR_SEED0 + 16'(4 * ((which + 1) % 4)), other);
        value  = $urandom;
        ticket = (k % 3 == 2) ? csr_issue(1'b0, ADDR_ID, '0) : csr_issue(1'b1, ADDR_SEED0 + 16'(4 * which), value);
        while (!csr_req)
          @(negedge clk);
        wait_cycles(k);
        core_reset(RESET_CYCLES);
        csr_wait(ticket, data, done);
        if (!done)
          fail("register transfer lost across a core reset");
        if (k % 3 == 2 && data != ID_VALUE)
          fail($sformatf("ID read across a core reset gave %08h", data));
        check_seeds($sformatf("core reset %0d cycles into a register transfer", k));
      end
      wait_ready();
      check_registers("after the core reset sweep");

      // around the acknowledge of a read
      read_cut_sweep(1'b1);
      check_registers("after reads cut by a core reset");
      drain();
    endtask

    // ========================================================================
    // Test: register-port reset alone
    // ========================================================================

    static function automatic logic [11:0] inject_index(int beat);
      return make_index(INJECT_ROW + beat, beat % SUBBANKS);
    endfunction

    // INJECT write cut by a register-port reset asserted delay core cycles
    // after csr_req rises. Full-mask beats to known rows run from the raise
    // until well after the release, so every injection that the tile applies
    // lands in one of them. At most one row may then read as corrected, and
    // exactly one if the write was acknowledged before the reset. With hold
    // set the requester keeps csr_req high through the reset and drops it
    // only after the beats. Otherwise it raises an ID read in the first
    // reg_clk cycle after the release.
    static task automatic inject_cut(int delay, bit hold, output int beats, output string rows);
      logic [15:0] inject;
      logic [31:0] data;
      logic [31:0] expected;
      int          ticket;
      int          fresh;
      int          corrupted;
      string       requester;
      string       outcome;
      longint      start;
      longint      acks;
      bit          stop;
      bit          held;
      bit          acknowledged;
      bit          done;
      inject            = inject_one($urandom_range(0, 127));
      csr_hold_in_reset = hold;
      fresh             = -1;
      acks              = csr_acks;
      ticket            = csr_issue(1'b1, ADDR_INJECT, {16'h0, inject});
      while (!csr_req)
        @(negedge clk);
      start = cycle;
      stop  = 1'b0;
      beats = 0;
      fork
        while (!stop && beats < INJECT_ROWS) begin
          upd_queue.push_back(make_beat(inject_index(beats), 15'h7FFF, random_entry(), -1));
          beats++;
          wait_cycles(INJECT_GAP);
        end
        begin
          wait_cycle(start + delay);
          #(clk_period * random_fraction());
          if (!hold)
            fresh = csr_issue(1'b0, ADDR_ID, '0);
          reg_reset_now(REG_RESET_CYCLES);
          wait_cycles(INJECT_TAIL);
          stop = 1'b1;
        end
      join

      // drop the held request, then a fresh transfer
      if (hold) begin
        csr_drop_held = 1'b1;
        csr_wait(ticket, data, acknowledged);
        csr_drop_held     = 1'b0;
        csr_hold_in_reset = 1'b0;
        fresh             = csr_issue(1'b0, ADDR_INJECT, '0);
      end else begin
        csr_wait(ticket, data, acknowledged);
      end
      held      = csr_held_ticket == ticket;
      expected  = hold ? 32'h0 : ID_VALUE;
      requester = hold ? "held high through" : "dropped in";
      outcome   = acknowledged ? "acknowledged" : "not acknowledged";
      csr_wait(fresh, data, done);
      repeat (4) @(negedge reg_clk);
      if (!done || data != expected)
        fail($sformatf("register read after an INJECT write %s a register-port reset gave %08h, expected %08h",
                       requester, data, expected));
      if (csr_acks - acks != longint'(acknowledged) + 1)
        fail($sformatf("%0d acknowledges for an INJECT write cut by a register-port reset %0d cycles in and one later request, expected %0d",
                       csr_acks - acks, delay, longint'(acknowledged) + 1));
      regs.inject = '0;
      if (!hold)
        csr_check(ADDR_INJECT, 32'h0, "INJECT after a write cut by a register-port reset");

      // rows that carry the injection
      wait_updates();
      wait_cycles(VISIBILITY);
      observations.delete();
      observe = 1'b1;
      for (int b = 0; b < beats; b++)
        lookup_index_direct(b % CLIENTS, inject_index(b));
      wait_lookups();
      observe   = 1'b0;
      corrupted = 0;
      rows      = "";
      foreach (observations[n])
        if (observations[n].status != STATUS_CLEAN) begin
          corrupted++;
          rows = {rows, $sformatf(" %03h", observations[n].index)};
        end
      if (observations.size() != beats)
        fail($sformatf("%0d of %0d rows read back after an INJECT write cut by a register-port reset",
                       observations.size(), beats));
      if (corrupted > 1 || (acknowledged && !held && corrupted != 1))
        fail($sformatf("INJECT write %s a register-port reset %0d cycles after csr_req rose, %s: %0d table writes carry the injection (index%s)",
                       requester, delay, outcome, corrupted, rows));
      if (rows == "")
        rows = " -";
    endtask

    // A write acknowledged before the reset stays in the register file. A write
    // cut by the reset either took effect once or not at all, and the next
    // acknowledged write to the register is the one that stays.
    static task automatic test_resets_reg();
      logic [31:0] data;
      logic [31:0] previous;
      logic [31:0] values [4];
      int          ticket;
      int          late;
      int          a;
      int          b;
      int          c;
      int          span;
      int          beats;
      int          written;
      string       rows;
      string       summary;
      string       requester;
      longint      start;
      longint      acks;
      bit          done;
      bit          acknowledged;
      watchdog_cycles = 60000;
      start_up(1'b0);
      set_random_seeds();

      // INJECT write cut by the reset in each core cycle of its transfer,
      // with the scrubber stopped so that no read repairs or counts a row
      csr_write(ADDR_SCRUB_INTERVAL, 32'h0);
      inject_untracked = 1'b1;
      ticket           = csr_issue(1'b1, ADDR_INJECT, 32'h0);
      while (!csr_req)
        @(negedge clk);
      start = cycle;
      csr_wait(ticket, data, done);
      span    = int'(cycle - start) + 2;
      written = 0;
      for (int pass = 0; pass < 2; pass++) begin
        summary   = "";
        requester = (pass == 0) ? "held high" : "dropped";
        for (int k = 0; k <= span; k++) begin
          inject_cut(k, pass == 0, beats, rows);
          if (beats > written)
            written = beats;
          summary = {summary, $sformatf(" %0d:%s", k, rows)};
        end
        $display("INJECT cut by a register-port reset, csr_req %s, injected rows by delay:%s", requester, summary);
      end
      for (int beat = 0; beat < written; beat++)
        send_update(inject_index(beat), 15'h7FFF, random_entry());
      wait_updates();
      wait_cycles(VISIBILITY);
      inject_untracked = 1'b0;
      csr_write(ADDR_SCRUB_INTERVAL, {16'h0, SCRUB_INTERVAL_RESET});
      check_registers("after INJECT writes cut by register-port resets");

      // mid-traffic, a register read raised in the first cycle after the reset
      start_random_traffic(100, 1'b0);
      upd_rate = 16;
      for (int i = 0; i < 2; i++) begin
        wait_cycles($urandom_range(50, 200));
        acks = csr_acks;
        fork
          reg_reset(REG_RESET_CYCLES);
          begin
            @(negedge reg_rst_n);
            ticket = csr_issue(1'b0, ADDR_SEED0, '0);
          end
        join
        csr_wait(ticket, data, done);
        if (data != regs.seed[0])
          fail($sformatf("SEED0 read raised in the first cycle after a register-port reset gave %08h, expected %08h",
                         data, regs.seed[0]));
        if (csr_acks - acks != 1)
          fail($sformatf("SEED0 read raised after a register-port reset: %0d acknowledges", csr_acks - acks));
        check_registers("after a mid-traffic register-port reset");
      end

      // asserted in each core cycle of a register write
      for (int k = 0; k < 30; k++) begin
        a = k % 4;
        b = (k + 1) % 4;
        c = (k + 2) % 4;
        csr_write(ADDR_SEED0 + 16'(4 * a), $urandom);
        previous  = regs.seed[b];
        values[b] = $urandom;
        acks      = csr_acks;
        ticket    = csr_issue(1'b1, ADDR_SEED0 + 16'(4 * b), values[b]);
        while (!csr_req)
          @(negedge clk);
        wait_cycles(k);
        fork
          reg_reset(REG_RESET_CYCLES);
          begin
            values[c] = $urandom;
            @(posedge reg_rst_n);
            if (k % 2 == 1)
              repeat ($urandom_range(1, 3)) @(posedge reg_clk);
            late = csr_issue(1'b1, ADDR_SEED0 + 16'(4 * c), values[c]);
          end
        join
        csr_wait(ticket, data, acknowledged);
        csr_wait(late, data, done);
        if (!done)
          fail("register write raised after a register-port reset was dropped");
        if (csr_acks - acks != longint'(acknowledged) + 1)
          fail($sformatf("%0d acknowledges for a write cut by a register-port reset and one later write, expected %0d",
                         csr_acks - acks, longint'(acknowledged) + 1));
        csr_read(ADDR_SEED0 + 16'(4 * b), data);
        if (acknowledged && data != values[b])
          fail($sformatf("SEED%0d reads %08h after a register-port reset, expected the acknowledged %08h",
                         b, data, values[b]));
        if (data != previous && data != values[b])
          fail($sformatf("SEED%0d after a write cut by a register-port reset reads %08h, expected %08h or %08h",
                         b, data, previous, values[b]));
        regs.seed[b] = data;
        check_seeds($sformatf("register-port reset %0d cycles into a write", k));
        csr_write(ADDR_SEED0 + 16'(4 * b), $urandom);
        csr_write(ADDR_SEED0 + 16'(4 * a), $urandom);
        wait_cycles(20);
        check_seeds("after the writes that follow a register-port reset");
      end
      check_registers("after the register-port reset sweep");

      // around the acknowledge of a read
      read_cut_sweep(1'b0);
      check_registers("after reads cut by a register-port reset");
      drain();
    endtask

    // ========================================================================
    // Test: both resets
    // ========================================================================

    // The register requester keeps csr_req low through its own reset. A
    // request raised after the register reset waits for the core reset, if
    // that is still asserted, and is acknowledged exactly once.
    static task automatic test_resets_both();
      logic [31:0] data;
      logic [31:0] value;
      int          ticket;
      int          late;
      int          which;
      int          gap;
      longint      acks;
      bit          acknowledged;
      bit          done;
      watchdog_cycles = 40000;
      start_up(1'b0);

      for (int i = 0; i < 10; i++) begin
        // random start state
        set_random_seeds();
        csr_write(ADDR_SCRUB_INTERVAL, $urandom_range(0, 4));
        start_random_traffic($urandom_range(20, 100), 1'b0);
        upd_rate = $urandom_range(2, 16);
        wait_cycles($urandom_range(30, 300));

        // a write cut by both resets, then an access after them
        which  = $urandom_range(0, 3);
        value  = $urandom;
        acks   = csr_acks;
        ticket = csr_issue(1'b1, ADDR_SEED0 + 16'(4 * which), value);
        wait_cycles($urandom_range(0, 30));
        gap = (i % 3 == 1) ? $urandom_range(16, 40) : $urandom_range(0, 24);
        fork
          begin
            if (i % 3 == 1)
              #(clk_period * gap);
            core_reset(RESET_CYCLES);
          end
          begin
            if (i % 3 != 1)
              #(clk_period * gap);
            reg_reset(REG_RESET_CYCLES);
          end
          begin
            @(negedge reg_rst_n);
            @(posedge reg_rst_n);
            if (i % 2 == 1)
              while (!rst_n)
                @(posedge rst_n);
            late = csr_issue(1'b0, ADDR_ID, '0);
          end
        join
        csr_wait(ticket, data, acknowledged);
        csr_wait(late, data, done);
        if (!done || data != ID_VALUE)
          fail($sformatf("ID read raised after both resets gave %08h", data));
        if (csr_acks - acks != longint'(acknowledged) + 1)
          fail($sformatf("%0d acknowledges for a write cut by both resets and one later read, expected %0d",
                         csr_acks - acks, longint'(acknowledged) + 1));
        csr_read(ADDR_SEED0 + 16'(4 * which), data);
        if (data != 32'h0 && data != value)
          fail($sformatf("SEED%0d after a write cut by both resets reads %08h, expected 0 or %08h", which, data, value));
        regs.seed[which] = data;
        wait_ready();
        check_registers("after both resets");
      end
      drain();
    endtask

    // ========================================================================
    // Test: hot sub-bank
    // ========================================================================

    // Seven clients send direct lookups to the hot sub-bank in every cycle,
    // and the spread client to every sub-bank, so that its responses share
    // the hot sub-bank's output buffer with those of the seven. Each round
    // has its own hot sub-bank and spread client.
    static task automatic test_hot_subbank();
      int worst;
      int spread;
      int others;
      watchdog_cycles = HOT_SUBBANK_ROUNDS * (HOT_SUBBANK_CYCLES + 1000) + 4000;
      start_up(1'b1);
      worst = 0;
      for (int round = 0; round < HOT_SUBBANK_ROUNDS; round++) begin
        gen_subbank     = (4 + 3 * round) % SUBBANKS;
        gen_client      = (6 + 5 * round) % CLIENTS;
        latency_bound   = HOT_SUBBANK_BOUND;
        latency_context = $sformatf("hot sub-bank %0d and client %0d on every sub-bank", gen_subbank, gen_client);
        for (int c = 0; c < CLIENTS; c++)
          worst_latency[c] = 0;
        gen_rate    = 100;
        gen_clients = 8'hFF;
        gen_mode    = GEN_SPREAD;
        wait_cycles(HOT_SUBBANK_CYCLES);
        gen_mode = GEN_IDLE;
        wait_lookups();

        // worst latencies of the round
        spread = worst_latency[gen_client];
        others = 0;
        for (int c = 0; c < CLIENTS; c++)
          if (c != gen_client && worst_latency[c] > others)
            others = worst_latency[c];
        if (spread > worst)
          worst = spread;
        if (others > worst)
          worst = others;
        $display("%s: worst latency %0d cycles for client %0d, %0d for the others",
                 latency_context, spread, gen_client, others);
      end
      latency_bound = 0;
      $display("FIGURE hot_subbank_latency_cycles %0d", worst);
      drain();
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================

    static task automatic run_test(string name);
      case (name)
        "workload":     sequences::test_workload();
        "permutation":  sequences::test_permutation();
        "updates":      sequences::test_updates();
        "registers":    sequences::test_registers();
        "ecc":          sequences::test_ecc();
        "scrub_hazard": sequences::test_scrub_hazard();
        "resets_core":  sequences::test_resets_core();
        "resets_reg":   sequences::test_resets_reg();
        "resets_both":  sequences::test_resets_both();
        "hot_subbank":  sequences::test_hot_subbank();
`ifdef LMT_FINAL
        "count_update":        sequences::test_count_update();
        "count_full":          sequences::test_count_full();
        "count_hot":           sequences::test_count_hot();
        "count_mixed":         sequences::test_count_mixed();
        "count_saturate":      sequences::test_count_saturate();
        "count_scrub":         sequences::test_count_scrub();
        "count_uncorrectable": sequences::test_count_uncorrectable();
        "count_reserved":      sequences::test_count_reserved();
        "count_reset":         sequences::test_count_reset();
        "workload_counted":    sequences::test_workload_counted();
`endif
        default:        fail($sformatf("unknown test %s", name));
      endcase
    endtask

`ifdef LMT_FINAL

    // ========================================================================
    // Final revision: common steps
    // ========================================================================

    static function automatic void lookup_at(int c, logic [2:0] op, logic [63:0] key, bit count, longint when);
      directed_t request;
      request.op         = op;
      request.key        = key;
      request.not_before = when;
      request.count      = count;
      directed[c].push_back(request);
    endfunction

    static function automatic void lookup_counted(int c, logic [11:0] index);
      lookup_at(c, 3'd4, {52'($urandom), index}, 1'b1, 0);
    endfunction

    static function automatic void lookup_counted_at(int c, logic [11:0] index, longint when);
      lookup_at(c, 3'd4, {52'($urandom), index}, 1'b1, when);
    endfunction

    static function automatic void start_counting();
      counting      = 1'b1;
      count_one_in  = 0;
      count_clients = 8'hFF;
    endfunction

    static function automatic entry_t entry_with_counter(int counter);
      entry_t entry;
      entry         = random_entry();
      entry[119:96] = 24'(counter);
      return entry;
    endfunction

    static function automatic logic [14:0] carry_mask();
      logic [14:0] mask;
      mask        = random_partial_mask();
      mask[14:12] = 3'b000;
      if (mask == 15'h0)
        mask[0] = 1'b1;
      return mask;
    endfunction

    static function automatic logic [14:0] counter_mask();
      logic [14:0] mask;
      mask        = random_partial_mask();
      mask[14:12] = 3'b111;
      if (mask == 15'h7FFF)
        mask[0] = 1'b0;
      return mask;
    endfunction

    static function automatic logic [14:0] merge_mask();
      logic [14:0] mask;
      mask        = random_partial_mask();
      mask[14:12] = 3'($urandom_range(1, 6));
      return mask;
    endfunction

    static function automatic int open_lookups(int c);
      int total;
      total = 0;
      for (int t = 0; t < TAGS; t++)
        if (outstanding[c][t].valid)
          total++;
      return total;
    endfunction

    // Waits for one client while the others may keep sending
    static task automatic wait_client(int c);
      int waited;
      waited = 0;
      while (directed[c].size() != 0 || lk_req_valid[c] || open_lookups(c) != 0) begin
        @(negedge clk);
        waited++;
        if (waited > 5000) begin
          fail($sformatf("client %0d lookups not answered within 5000 cycles", c));
          finish_bench();
        end
      end
    endtask

    // One lookup at a time. Without conflicts every response is presented 9
    // cycles after acceptance, counted or not.
    static task automatic unloaded_latency(logic [2:0] first_op, bit count, string what, output int worst);
      logic [2:0] op;
      worst = 0;
      for (int i = 0; i < 16; i++) begin
        op = (first_op >= 3'd5) ? 3'(5 + i % 3) : (i % 2 == 1) ? 3'd4 : 3'(i % 4);
        lookup_at(i % CLIENTS, op, {$urandom, $urandom}, count, 0);
        wait_lookups();
        if (last_latency > worst)
          worst = last_latency;
        if (last_latency != LATENCY_NOMINAL)
          fail($sformatf("%s: opcode %0d answered %0d cycles after acceptance without conflicts, expected %0d",
                         what, op, last_latency, LATENCY_NOMINAL));
      end
    endtask

    static function automatic void split_tests(string list, ref string names [$]);
      int first;
      first = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list[i] == ",") begin
          names.push_back(list.substr(first, i - 1));
          first = i + 1;
        end
    endfunction

    // Bench state that one run of a chain may leave behind. Each run starts
    // with both resets.
    static function automatic void next_run();
      observe                     = 1'b0;
      table_model.scrub_may_clean = 1'b1;
      gen_mode                    = GEN_IDLE;
      gen_clients                 = 8'hFF;
      upd_rate                    = 0;
      count_one_in                = 0;
      fresh_clients               = '0;
      observations.delete();
      gen_list.delete();
      upd_list.delete();
      for (int c = 0; c < CLIENTS; c++)
        client_rows[c].delete();
    endfunction

    // Every count is in the table once the lookups and updates have paused
    static task automatic settle();
      drain();
      wait_cycles(COUNT_SETTLE);
    endtask

    // Reads the rows back with uncounted lookups and compares each counter
    // with the range that the model holds once every count is written. An
    // exact row must have a single value.
    static task automatic expect_counters(logic [11:0] rows [$], bit exact, string what);
      int first;
      int low;
      int high;
      int value;
      int ranged;
      int widest;
      bit known;
      bit saved;
      saved   = observe;
      observe = 1'b1;
      first   = observations.size();
      foreach (rows[i])
        lookup_index_direct(i % CLIENTS, rows[i]);
      wait_lookups();
      ranged = 0;
      widest = 0;
      for (int k = first; k < observations.size(); k++) begin
        table_model.settled_range(observations[k].index, low, high, known);
        value = counter_of(observations[k].entry);
        if (!known)
          fail($sformatf("%s: index %03h counter not known to the model, a merge met open counts",
                         what, observations[k].index));
        else if (exact && low != high)
          fail($sformatf("%s: index %03h counter range %06h to %06h, the traffic left it open",
                         what, observations[k].index, low, high));
        else if (value < low || value > high)
          fail($sformatf("%s: index %03h counter %06h, expected %06h to %06h",
                         what, observations[k].index, value, low, high));
        if (low != high)
          ranged++;
        if (high - low > widest)
          widest = high - low;
      end
      $display("%s: %0d counters read back, %0d of them within an open range (widest %0d)", what,
               observations.size() - first, ranged, widest);
      while (observations.size() > first)
        void'(observations.pop_back());
      observe = saved;
    endtask

    static task automatic expect_status(logic [11:0] rows [$], logic [7:0] status, string what);
      int first;
      bit saved;
      saved   = observe;
      observe = 1'b1;
      first   = observations.size();
      foreach (rows[i])
        lookup_index_direct(i % CLIENTS, rows[i]);
      wait_lookups();
      for (int k = first; k < observations.size(); k++)
        if (observations[k].status != status)
          fail($sformatf("%s: index %03h status %02h, expected %02h", what, observations[k].index,
                         observations[k].status, status));
      while (observations.size() > first)
        void'(observations.pop_back());
      observe = saved;
    endtask

    static function automatic void all_rows(int subbank, ref logic [11:0] rows [$]);
      rows.delete();
      for (int r = 0; r < ROWS; r++)
        rows.push_back(make_index(r, subbank));
    endfunction

    // Grant cycle of the scrub read of row 0 in a sub-bank, after
    // SCRUB_INTERVAL = 1, with the walk at row 0. Clients 5, 6 and 7 keep the
    // sub-bank busy, so the read is overdue one interval later. Row 0 holds
    // a single-bit error, and client 5's lookups of it read it corrected up
    // to the write-back 3 cycles after the read and clean after it. Client 5
    // then stops, 6 and 7 go on, and row k is read 128 k cycles after row 0.
    static task automatic time_scrub_read(int subbank, output longint read_cycle);
      longint last_dirty;
      longint first_clean;
      longint grant;
      plant_error(make_index(0, subbank), random_entry(), inject_one($urandom_range(0, 127)));
      wait_cycles(VISIBILITY);
      for (int c = 0; c < CLIENTS; c++)
        client_rows[c].delete();
      client_rows[5].push_back(make_index(0, subbank));
      for (int r = 0; r < BACKGROUND_ROWS; r++) begin
        client_rows[6].push_back(make_index(BACKGROUND_ROW + r, subbank));
        client_rows[7].push_back(make_index(BACKGROUND_ROW + r, subbank));
      end
      fresh_clients = '0;
      gen_clients   = 8'hE0;
      gen_rate      = 100;
      gen_mode      = GEN_CLIENTS;
      observe       = 1'b1;
      observations.delete();
      wait_cycles(20);
      csr_write(ADDR_SCRUB_INTERVAL, 32'h1);
      wait_cycles(2 * 64);
      gen_clients = 8'hC0;
      wait_client(5);
      observe     = 1'b0;
      last_dirty  = -1;
      first_clean = -1;
      foreach (observations[n])
        if (observations[n].client == 5) begin
          grant = observations[n].answered - GRANT_TO_ANSWER;
          if (observations[n].status == STATUS_CORRECTED && grant > last_dirty)
            last_dirty = grant;
          if (observations[n].status == STATUS_CLEAN && (first_clean < 0 || grant < first_clean))
            first_clean = grant;
        end
      observations.delete();
      read_cycle = (last_dirty + first_clean) / 2 - 3;
      $display("scrub timing: sub-bank %0d row 0 read corrected up to a grant at %0d and clean from %0d, scrub read at about %0d",
               subbank, last_dirty, first_clean, read_cycle);
      if (last_dirty < 0 || first_clean < 0 || first_clean <= last_dirty || first_clean - last_dirty > 8)
        fail($sformatf("scrub timing: sub-bank %0d row 0 write-back not placed (last corrected grant %0d, first clean %0d)",
                       subbank, last_dirty, first_clean));
    endtask

    // Every client sends uncounted lookups in every cycle to rows of its own
    // sub-bank, client c to sub-bank (c + shift) % 8, so that no sub-bank has
    // an idle cycle in which to drain an entry.
    static function automatic void busy_subbanks(int shift);
      for (int c = 0; c < CLIENTS; c++) begin
        client_rows[c].delete();
        for (int r = 0; r < BACKGROUND_ROWS; r++)
          client_rows[c].push_back(make_index(BACKGROUND_ROW + r, (c + shift) % SUBBANKS));
      end
      fresh_clients = '0;
      count_one_in  = 0;
      gen_clients   = 8'hFF;
      gen_rate      = 100;
      gen_mode      = GEN_CLIENTS;
    endfunction

    static function automatic int settled_counter(logic [11:0] index);
      int low;
      int high;
      bit known;
      table_model.settled_range(index, low, high, known);
      return low;
    endfunction

    // ========================================================================
    // Final revision: lookup rate beside the combining buffer
    // ========================================================================

    // Each client sends a burst of lookups to its own sub-bank, which has no
    // other request. A burst opens with counted lookups to two new rows, A
    // and R, which fill the buffer, so A is drained, and the drain's read and
    // write take two cycles. The next counted lookup to R reaches the head
    // while both entries are taken and may wait one cycle. The burst then
    // either goes on with counted lookups to R alone, or after four of them
    // sends a counted lookup to a third row B, which fills the buffer again
    // and costs the drain of R, and uncounted lookups, which never wait for
    // room. Lookups queued behind the head in the second kind meet the buffer
    // full. Every other lookup is granted when it reaches the head. Bursts of
    // 13 and 14 lookups take turns, which moves each queue's slots on between
    // the bursts of one kind.
    static task automatic count_bursts(string what);
      logic [11:0] rows [$];
      logic [11:0] row_a;
      logic [11:0] row_r;
      logic [11:0] row_b;
      bit          repeated [CLIENTS];
      int          subbank [CLIENTS];
      int          size [CLIENTS];
      int          seen;
      int          lost;
      int          allowed;
      int          worst [2];
      longint      first;
      longint      last;
      csr_write(ADDR_SCRUB_INTERVAL, 32'h0);
      worst = '{0, 0};
      for (int round = 0; round < BURST_ROUNDS; round++) begin
        observe = 1'b1;
        observations.delete();
        for (int c = 0; c < CLIENTS; c++) begin
          subbank[c]  = (c + round / 8) % SUBBANKS;
          repeated[c] = (c + round) % 2 == 0;
          size[c]     = repeated[c] ? 13 : 14;
          row_a       = make_index(BURST_ROW + 3 * (round % 8), subbank[c]);
          row_r       = make_index(BURST_ROW + 3 * (round % 8) + 1, subbank[c]);
          row_b       = make_index(BURST_ROW + 3 * (round % 8) + 2, subbank[c]);
          lookup_counted(c, row_a);
          for (int k = 1; k < size[c]; k++)
            if (repeated[c] || k < 6)
              lookup_counted(c, row_r);
            else if (k == 6)
              lookup_counted(c, row_b);
            else
              lookup_index_direct(c, make_index(BURST_ROW + 24 + k, subbank[c]));
          if (!(row_a inside {rows}))
            rows.push_back(row_a);
          if (!(row_r inside {rows}))
            rows.push_back(row_r);
          if (!(row_b inside {rows}))
            rows.push_back(row_b);
        end
        wait_lookups();
        wait_cycles(BURST_GAP);
        observe = 1'b0;

        // Two cycles for each drain and one for the wait at the head
        for (int c = 0; c < CLIENTS; c++) begin
          seen  = 0;
          first = 64'h7FFF_FFFF_FFFF_FFFF;
          last  = 0;
          foreach (observations[n])
            if (observations[n].client == c) begin
              seen++;
              if (observations[n].accepted < first)
                first = observations[n].accepted;
              if (observations[n].answered > last)
                last = observations[n].answered;
            end
          lost    = int'(last - first) - (size[c] - 1) - (LATENCY_NOMINAL + 1);
          allowed = repeated[c] ? 3 : 5;
          if (lost > worst[repeated[c]])
            worst[repeated[c]] = lost;
          if (seen != size[c] || lost > allowed)
            fail($sformatf("%s, burst of %0d lookups of client %0d alone on sub-bank %0d, %s: %0d answered, the last %0d cycles after the first acceptance, %0d cycles lost against one grant per cycle, at most %0d allowed",
                           what, size[c], c, subbank[c], repeated[c] ? string'("counted to one row") : string'("counted to three rows, then uncounted"),
                           seen, last - first, lost, allowed));
        end
      end
      $display("%s: %0d rounds of bursts, at most %0d cycles lost with counted lookups to one row and %0d with three rows",
               what, BURST_ROUNDS, worst[1], worst[0]);
      settle();
      expect_counters(rows, 1'b1, $sformatf("%s, after the bursts", what));
    endtask

    // A count waits in its entry while the sub-bank serves lookups in every
    // cycle, and the entry is drained at the age threshold, 64 to 130 cycles
    // after its grant. Lookups answered within AGE_EARLY cycles of the
    // counted lookup's acceptance return the counter without the count, and
    // lookups accepted AGE_LATE cycles or more after its response return it
    // with the count. The first round takes entry 1 behind a row in entry 0,
    // which the full buffer drains at once, and the second round entry 0.
    // Lookups of the older row accepted after the response of the counted
    // lookup that filled the buffer must return its counter with the count.
    static task automatic aged_counts(string what);
      logic [11:0] rows [CLIENTS];
      logic [11:0] older [CLIENTS];
      logic [11:0] checked [$];
      int          stored [CLIENTS];
      int          older_stored [CLIENTS];
      int          probes [4];
      int          shift;
      int          value;
      int          judged;
      int          drained;
      int          early;
      bit          found;
      bit          older_found;
      longint      accepted;
      longint      answered;
      longint      start;
      csr_write(ADDR_SCRUB_INTERVAL, 32'h0);
      probes = '{24, 40, 160, 220};
      shift  = $urandom_range(0, SUBBANKS - 1);
      busy_subbanks(shift);

      // both entries free for two ticks of the age counter
      wait_cycles(2 * 64 + 16);
      judged  = 0;
      drained = 0;
      early   = 0;
      foreach (probes[p])
        if (probes[p] < AGE_EARLY)
          early++;
      for (int round = 0; round < 2; round++) begin
        observe = 1'b1;
        observations.delete();
        for (int c = 0; c < CLIENTS; c++) begin
          rows[c]   = make_index(AGED_ROW + 2 * round, (c + shift) % SUBBANKS);
          stored[c] = settled_counter(rows[c]);
          if (round == 0) begin
            older[c]        = make_index(AGED_ROW + 1, (c + shift) % SUBBANKS);
            older_stored[c] = settled_counter(older[c]);
            lookup_counted(c, older[c]);
            checked.push_back(older[c]);
          end
          lookup_counted(c, rows[c]);
          checked.push_back(rows[c]);
        end
        start = cycle;
        foreach (probes[p]) begin
          wait_cycle(start + probes[p]);
          for (int c = 0; c < CLIENTS; c++) begin
            lookup_index_direct(c, rows[c]);
            if (round == 0 && probes[p] < AGE_EARLY)
              lookup_index_direct(c, older[c]);
          end
        end
        wait_cycles(2 * LATENCY_TARGET);
        observe = 1'b0;

        // The first response of the row is that of the counted lookup, the
        // others are probes.
        for (int c = 0; c < CLIENTS; c++) begin
          found    = 1'b0;
          accepted = 0;
          answered = 0;
          foreach (observations[n])
            if (observations[n].client == c && observations[n].index == int'(rows[c])) begin
              if (!found) begin
                found    = 1'b1;
                accepted = observations[n].accepted;
                answered = observations[n].answered;
                continue;
              end
              value = counter_of(observations[n].entry);
              if (observations[n].answered <= accepted + AGE_EARLY) begin
                judged++;
                if (value != stored[c])
                  fail($sformatf("%s: index %03h counter %06h in a lookup answered %0d cycles after the counted lookup's acceptance, expected %06h without its count, which waits for the age threshold",
                                 what, rows[c], value, observations[n].answered - accepted, stored[c]));
              end
              if (observations[n].accepted >= answered + AGE_LATE) begin
                judged++;
                if (value != stored[c] + 1)
                  fail($sformatf("%s: index %03h counter %06h in a lookup accepted %0d cycles after the counted lookup's response, expected %06h with its count drained at the age threshold",
                                 what, rows[c], value, observations[n].accepted - answered, stored[c] + 1));
              end
            end

          // The counted lookup of the newer row filled the buffer, so the
          // older row is drained ahead of the lookups once it is free.
          older_found = 1'b0;
          if (round == 0 && found)
            foreach (observations[n])
              if (observations[n].client == c && observations[n].index == int'(older[c])) begin
                if (!older_found) begin
                  older_found = 1'b1;
                  continue;
                end
                if (observations[n].accepted < answered)
                  continue;
                drained++;
                value = counter_of(observations[n].entry);
                if (value != older_stored[c] + 1)
                  fail($sformatf("%s: index %03h counter %06h in a lookup accepted %0d cycles after the response of the counted lookup that filled the buffer, expected %06h with the older entry drained at once",
                                 what, older[c], value, observations[n].accepted - answered, older_stored[c] + 1));
              end
        end
      end
      $display("%s: %0d probes of rows with a count waiting for the age threshold, %0d of an older row drained by a full buffer",
               what, judged, drained);
      if (judged != 2 * CLIENTS * $size(probes))
        fail($sformatf("%s: %0d of %0d probes fell in the windows that they check", what, judged,
                       2 * CLIENTS * $size(probes)));
      if (drained != early * CLIENTS)
        fail($sformatf("%s: %0d of %0d probes of an older row were accepted after the response that filled the buffer",
                       what, drained, early * CLIENTS));
      gen_mode = GEN_IDLE;
      settle();
      expect_counters(checked, 1'b1, $sformatf("%s, after the aged entries", what));
    endtask

    // ========================================================================
    // Final revision: updates against held and draining counts
    // ========================================================================

    // Counts held in an entry while the sub-bank serves lookups in every
    // cycle meet a full update or a partial update over all of bytes 12 to
    // 14. The update takes them and drops them, so the counter is the beat's.
    // The first round holds the row in entry 1 behind a row in entry 0, which
    // the full buffer drains at once, and the second round in entry 0.
    static task automatic held_counts(string what);
      logic [11:0] rows [CLIENTS];
      logic [11:0] checked [$];
      int          shift;
      int          waited;
      bit          open;
      csr_write(ADDR_SCRUB_INTERVAL, 32'h0);
      shift = $urandom_range(0, SUBBANKS - 1);
      busy_subbanks(shift);
      wait_cycles(20);
      for (int round = 0; round < 2; round++) begin
        for (int c = 0; c < CLIENTS; c++) begin
          rows[c] = make_index(HELD_ROW + 2 * round, (c + shift) % SUBBANKS);
          if (round == 0) begin
            lookup_counted(c, make_index(HELD_ROW + 1, (c + shift) % SUBBANKS));
            checked.push_back(make_index(HELD_ROW + 1, (c + shift) % SUBBANKS));
          end
          for (int k = 0; k < HELD_COUNTS; k++)
            lookup_counted(c, rows[c]);
          checked.push_back(rows[c]);
        end

        // every count answered, and still well short of the age threshold
        waited = 0;
        do begin
          wait_cycles(1);
          waited++;
          open = 1'b0;
          foreach (rows[c])
            if (directed[c].size() != 0 || (lk_req_valid[c] && lk_req_count[c]) ||
                table_model.counted_open[rows[c]] != 0)
              open = 1'b1;
        end while (open && waited < 200);
        if (open)
          fail($sformatf("%s: counted lookups still open %0d cycles after they were sent", what, waited));
        for (int c = 0; c < CLIENTS; c++)
          send_update(rows[c], (c % 2 == 0) ? 15'h7FFF : counter_mask(),
                      entry_with_counter($urandom_range(0, 32'hFFFF00)));
        wait_updates();
        wait_cycles(VISIBILITY);
      end
      gen_mode = GEN_IDLE;
      settle();
      expect_counters(checked, 1'b1, $sformatf("%s, counts held under lookups, then a write over the counter", what));
    endtask

    // A counted lookup to a new row of an idle sub-bank, whose entry drains
    // in the first idle cycle once the count has arrived, and an update to
    // the row accepted RACE_FIRST to RACE_LAST cycles after the lookup, so
    // that the update reaches its queue in every cycle around the drain's
    // grant. Every client is on its own sub-bank. Half of the updates keep
    // the counter, which must then hold the count exactly, and half replace
    // the entry, which must not be lost to the drain's write.
    static task automatic drain_against_update(string what);
      logic [11:0] rows [CLIENTS];
      beat_t       beats [CLIENTS];
      logic [11:0] kept [$];
      logic [11:0] replaced [$];
      longint      start;
      int          round;
      bit          keep;
      csr_write(ADDR_SCRUB_INTERVAL, 32'h0);
      round = 0;
      for (int pass = 0; pass < 2; pass++)
        for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
          for (int c = 0; c < CLIENTS; c++) begin
            rows[c]  = make_index(RACE_ROW + round, (c + round) % SUBBANKS);
            keep     = (c + pass) % 2 == 0;
            beats[c] = make_beat(rows[c], keep ? carry_mask() : 15'h7FFF, random_entry(), -1);
            if (keep)
              kept.push_back(rows[c]);
            else
              replaced.push_back(rows[c]);
          end

          // Lookups and beats are sent in the cycle after they are queued, 3
          // cycles apart from one client to the next.
          start = cycle + 1 - RACE_FIRST;
          for (longint t = start + RACE_FIRST; t <= start + 3 * (CLIENTS - 1) + RACE_LAST; t++) begin
            wait_cycle(t);
            for (int c = 0; c < CLIENTS; c++) begin
              if (t == start + 3 * c)
                lookup_counted(c, rows[c]);
              if (t == start + 3 * c + offset)
                upd_queue.push_back(beats[c]);
            end
          end
          wait_updates();
          wait_lookups();
          wait_cycles(BURST_GAP);
          round++;
        end
      settle();
      expect_counters(kept, 1'b1, $sformatf("%s, updates that keep the counter around a drain", what));
      expect_counters(replaced, 1'b0, $sformatf("%s, full updates around a drain", what));
    endtask

    // ========================================================================
    // Test: counted lookups against updates
    // ========================================================================

    static task automatic test_count_update();
      logic [11:0] hot;
      logic [11:0] checked [$];
      logic [11:0] index;
      logic [14:0] mask;
      string       kinds [3];
      int          x;
      int          y;
      int          probes;
      int          timed;
      int          late;
      longint      stalls;
      watchdog_cycles = cycle + 60000;
      start_counting();
      start_up(1'b0);
      kinds  = '{"a partial mask that keeps bytes 12 to 14", "a partial mask over bytes 12 to 14", "a full mask"};
      probes = 0;
      timed  = timed_probes;
      late   = late_probes;

      // one update in 8 cycles for 2,000 cycles, masks that keep the counter
      hot = make_index(row_clear_of_port(), $urandom_range(0, SUBBANKS - 1));
      gen_list.delete();
      gen_list.push_back(hot);
      gen_clients  = 8'hFE;
      gen_rate     = 100;
      count_one_in = 1;
      gen_mode     = GEN_LIST;
      wait_cycles(24);
      stalls = upd_stalls;
      for (int i = 0; i < UPDATE_STREAM; i++) begin
        upd_queue.push_back(make_beat(hot, carry_mask(), random_entry(), (i % 4 == 0) ? 0 : -1));
        if (i % 4 == 0)
          probes += 3;
        wait_cycles(UPDATE_GAP);
        if (upd_stalls != stalls && stalls >= 0) begin
          fail($sformatf("count_update: the update stream stalled at beat %0d of one in %0d cycles to a row looked up counted in every cycle",
                         i, UPDATE_GAP));
          stalls = -1;
        end
      end
      wait_updates();
      wait_lookups_of_client(0);
      settle();
      checked.delete();
      checked.push_back(hot);
      expect_counters(checked, 1'b1, "count_update, one update in 8 cycles for 2,000 cycles");

      // One counted lookup to the row, then an update to it while every
      // other client looks it up counted in every cycle, so that a count is
      // pending whenever the update heads its queue. Client 0 probes the
      // row 32 cycles after the beat.
      for (int kind = 0; kind < 3; kind++)
        for (int rep = 0; rep < UPDATE_REPEATS; rep++) begin
          hot = make_index(row_clear_of_port(), (kind * UPDATE_REPEATS + rep) % SUBBANKS);
          lookup_counted(0, hot);
          wait_lookups();
          gen_list.delete();
          gen_list.push_back(hot);
          gen_clients  = 8'hFE;
          gen_rate     = 100;
          count_one_in = 1;
          gen_mode     = GEN_LIST;
          wait_cycles(24);
          mask = (kind == 0) ? carry_mask() : (kind == 1) ? counter_mask() : 15'h7FFF;
          upd_queue.push_back(make_beat(hot, mask, random_entry(), 0));
          probes += 3;
          wait_updates();
          wait_lookups_of_client(0);
          wait_cycles(8);
          settle();
          checked.delete();
          checked.push_back(hot);
          expect_counters(checked, kind == 0, $sformatf("count_update, %s", kinds[kind]));
        end

      // Two partial updates to row S of sub-bank X and a third beat to X,
      // which waits in the top's buffer for a credit, then a beat to row R
      // of sub-bank Y. Counted lookups to other rows keep both combining
      // buffers full, and both scrubbers run at interval 1.
      x = $urandom_range(0, SUBBANKS - 1);
      y = (x + 1 + $urandom_range(0, SUBBANKS - 2)) % SUBBANKS;
      csr_write(ADDR_SCRUB_INTERVAL, 32'h1);
      gen_list.delete();
      for (int r = 0; r < 32; r++) begin
        gen_list.push_back(make_index(PORT_ROW + 3 + r, x));
        gen_list.push_back(make_index(PORT_ROW + 3 + r, y));
      end
      gen_clients  = 8'hFE;
      gen_rate     = 100;
      count_one_in = 1;
      gen_mode     = GEN_LIST;
      wait_cycles(40);
      for (int rep = 0; rep < PORT_REPEATS; rep++) begin
        wait_cycles(40 + 5 * rep);
        upd_queue.push_back(make_beat(make_index(PORT_ROW, x), carry_mask(), random_entry(), -1));
        upd_queue.push_back(make_beat(make_index(PORT_ROW, x), carry_mask(), random_entry(), -1));
        upd_queue.push_back(make_beat(make_index(PORT_ROW + 1, x), carry_mask(), random_entry(), -1));
        upd_queue.push_back(make_beat(make_index(PORT_ROW + 2, y), carry_mask(), random_entry(), 0));
        probes += 3;
        wait_updates();
        wait_lookups_of_client(0);
      end
      checked = gen_list;
      checked.push_back(make_index(PORT_ROW, x));
      checked.push_back(make_index(PORT_ROW + 1, x));
      checked.push_back(make_index(PORT_ROW + 2, y));
      settle();
      csr_write(ADDR_SCRUB_INTERVAL, 32'h0);
      expect_counters(checked, 1'b1, "count_update, a beat behind one that waits for a credit");
      timed = timed_probes - timed;
      late  = late_probes - late;
      $display("count_update: %0d timed lookups, %0d accepted late", timed, late);
      if (late != 0 || timed != probes)
        fail($sformatf("count_update: %0d of %0d timed lookups accepted, %0d of them not %0d to %0d cycles after their beat",
                       timed, probes, late, VISIBILITY, VISIBILITY + 2));

      // Updates against counts held under lookups and against drains. A
      // core reset first clears the counters that the cases above left open.
      core_reset(RESET_CYCLES);
      wait_ready();
      held_counts("count_update");
      drain_against_update("count_update");
    endtask

    // ========================================================================
    // Test: full combining buffer
    // ========================================================================

    static task automatic test_count_full();
      int          offsets [7];
      int          subbank;
      int          other;
      int          third;
      longint      read_cycle;
      longint      target;
      longint      when;
      logic [11:0] rows [$];
      logic [11:0] planted;
      logic [31:0] value;
      watchdog_cycles = cycle + 40000;
      start_counting();
      start_up(1'b1);
      offsets = '{-4, -3, -2, -1, 0, 1, 2};

      // The buffer holds one entry, for row R, which the scrubber reads at
      // the target cycle. A counted lookup to row A is aimed at the cycle
      // after that read and one to row B, which has no entry, at the cycle
      // after A, swept around the read. Rows 2j are used, so that entries
      // of one round have drained before the next.
      subbank = $urandom_range(0, SUBBANKS - 1);
      time_scrub_read(subbank, read_cycle);
      for (int j = 1; j <= FULL_SWEEP; j++) begin
        target = read_cycle + 128 * (2 * j);
        wait_cycle(target - 50);
        lookup_counted_at(0, make_index(2 * j, subbank), target - 40);
        lookup_counted_at(0, make_index(2 * j, subbank), target - 39);
        lookup_counted_at(2, make_index(FULL_ROW_A + j, subbank), target + offsets[(j - 1) % 7] - 3);
        lookup_counted_at(3, make_index(FULL_ROW_B + j, subbank), target + offsets[(j - 1) % 7] - 2);
      end
      wait_client(0);
      wait_client(2);
      wait_client(3);
      settle();
      all_rows(subbank, rows);
      expect_counters(rows, 1'b1, "count_full, counted lookups around a scrub read with one free entry");

      // Client 1 sends uncounted lookups and client 2 counted lookups to new
      // rows in every cycle, and client 0 one counted lookup to a new row at
      // four offsets. Every lookup must be answered.
      other = (subbank + 1 + $urandom_range(0, SUBBANKS - 2)) % SUBBANKS;
      for (int c = 0; c < CLIENTS; c++)
        client_rows[c].delete();
      for (int r = 0; r < 8; r++)
        client_rows[1].push_back(make_index(ROOM_ROW + r, other));
      gen_subbank   = other;
      fresh_clients = 8'h04;
      fresh_first   = ROOM_ROW + 16;
      fresh_rows    = ROWS - ROOM_ROW - 16;
      fresh_row     = 0;
      count_clients = 8'h04;
      count_one_in  = 1;
      gen_clients   = 8'h06;
      gen_rate      = 100;
      gen_mode      = GEN_CLIENTS;
      for (int k = 0; k < 4; k++) begin
        wait_cycles(40);
        lookup_counted_at(0, make_index(ROOM_ROW + 8 + k, other), cycle + 1 + k);
        wait_client(0);
      end
      settle();
      fresh_clients = '0;
      all_rows(other, rows);
      expect_counters(rows, 1'b1, "count_full, counted lookups to new rows in every cycle");

      // The overdue scrub read of row 0 against full-buffer drains of the
      // same row: client 0 looks row 0 up counted in every cycle and client
      // 1 new rows. The read of row 1, which holds a single-bit error, is
      // due three intervals after SCRUB_INTERVAL = 1.
      core_reset(RESET_CYCLES);
      csr_write(ADDR_SCRUB_INTERVAL, 32'h0);
      wait_ready();
      third   = $urandom_range(0, SUBBANKS - 1);
      planted = make_index(1, third);
      plant_error(planted, random_entry(), inject_one($urandom_range(0, 127)));
      wait_cycles(VISIBILITY);
      for (int c = 0; c < CLIENTS; c++)
        client_rows[c].delete();
      client_rows[0].push_back(make_index(0, third));
      gen_subbank   = third;
      fresh_clients = 8'h02;
      fresh_first   = 16;
      fresh_rows    = ROWS - 16;
      fresh_row     = 0;
      count_clients = 8'h03;
      count_one_in  = 1;
      gen_clients   = 8'h03;
      gen_rate      = 100;
      gen_mode      = GEN_CLIENTS;
      wait_cycles(30);
      csr_write(ADDR_SCRUB_INTERVAL, 32'h1);
      when = cycle;
      wait_cycle(when + 3 * 64 + 24);
      csr_read(ADDR_CORRECTED, value);
      if (value != 32'h1)
        fail($sformatf("count_full: CORRECTED_COUNT %0d three scrub intervals after SCRUB_INTERVAL = 1, expected 1 from the scrub read of row 1 after the overdue read of row 0",
                       value));
      gen_mode = GEN_IDLE;
      csr_write(ADDR_SCRUB_INTERVAL, 32'h0);
      settle();
      fresh_clients = '0;
      regs.count(STATUS_CORRECTED, int'(planted));
      all_rows(third, rows);
      expect_counters(rows, 1'b1, "count_full, overdue scrub read of a row drained in every hold");
      rows.delete();
      rows.push_back(planted);
      expect_status(rows, STATUS_CLEAN, "count_full, row 1 after its scrub write-back");
      check_registers("count_full, after the overdue scrub read");
    endtask

    // ========================================================================
    // Test: hot row
    // ========================================================================

    static task automatic test_count_hot();
      logic [11:0] hot;
      logic [11:0] rows [$];
      logic [11:0] checked [$];
      int          subbank;
      longint      when;
      watchdog_cycles = cycle + 20000;
      start_counting();
      start_up(1'b0);
      subbank = $urandom_range(0, SUBBANKS - 1);
      hot     = make_index($urandom_range(0, ROWS - 1), subbank);

      // every client on one row in every cycle
      gen_list.delete();
      gen_list.push_back(hot);
      gen_clients  = 8'hFF;
      gen_rate     = 100;
      count_one_in = 1;
      gen_mode     = GEN_LIST;
      wait_cycles(HOT_CYCLES);
      settle();
      checked.push_back(hot);
      expect_counters(checked, 1'b1, "count_hot, eight clients on one row");

      // Client 0 on the row at spacings of 1 to 4 cycles, the others on other
      // rows of the sub-bank, first lightly and then in every cycle
      for (int r = 0; r < HOT_ROWS; r++)
        rows.push_back(make_index((int'(hot[11:3]) + 1 + r) % ROWS, subbank));
      checked = rows;
      checked.push_back(hot);
      for (int load = 0; load < 2; load++) begin
        gen_list     = rows;
        gen_clients  = 8'hFE;
        gen_rate     = (load == 0) ? 12 : 100;
        count_one_in = 1;
        gen_mode     = GEN_LIST;
        when         = cycle + 4;
        for (int i = 0; i < HOT_SPACED / (1 + 3 * load); i++) begin
          when += $urandom_range(1, 4);
          lookup_counted_at(0, hot, when);
        end
        wait_client(0);
        settle();
        expect_counters(checked, 1'b1, $sformatf("count_hot, spaced counted lookups on the row, others at %0d%%", gen_rate));
      end

      // single counts under lookups in every cycle, and bursts of one client
      // on each sub-bank
      aged_counts("count_hot");
      count_bursts("count_hot");
    endtask

    // ========================================================================
    // Test: mixed traffic with exact counters
    // ========================================================================

    // A beat may replace or merge into the counter only while no counted
    // lookup to its index is open or offered, so that every count falls on
    // one side of it.
    static function automatic bit may_replace(logic [11:0] index);
      logic [2:0]  op;
      logic [63:0] key;
      if (count_selftest)
        return 1'b1;
      if (table_model.counted_open[index] != 0 || count_quiet_until[index] > cycle)
        return 1'b0;
      for (int c = 0; c < CLIENTS; c++) begin
        op  = lk_req_op[c*3 +: 3];
        key = lk_req_key[c*64 +: 64];
        if (lk_req_valid[c] && lk_req_count[c] && lookup_index(op, key, regs.seed[op[1:0]]) == index)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    static task automatic test_count_mixed();
      logic [11:0] rows [$];
      logic [11:0] index;
      logic [14:0] mask;
      target_t     target;
      int          choice;
      int          kinds [3];
      watchdog_cycles = cycle + 30000;
      start_counting();
      start_up(1'b0);
      set_random_seeds();

      // Half of the rows are reached by hashed keys, the others directly.
      // Every target is also looked up directly and with reserved opcodes.
      gen_targets.delete();
      while (rows.size() < MIXED_ROWS) begin
        target.key = {$urandom, $urandom};
        target.op  = (rows.size() % 2 == 0) ? 3'(rows.size() / 2 % 4) : 3'd4;
        if (target.op == 3'd4)
          target.key[11:0] = make_index($urandom_range(0, ROWS - 1), rows.size() % SUBBANKS);
        target.index = lookup_index(target.op, target.key, regs.seed[target.op[1:0]]);
        if (!(target.index inside {rows})) begin
          gen_targets.push_back(target);
          rows.push_back(target.index);
        end
      end
      for (int k = 0; k < 4; k++)
        plant_error(rows[k], random_entry(), inject_one($urandom_range(0, 127)));
      wait_cycles(VISIBILITY);
      csr_write(ADDR_SCRUB_INTERVAL, 32'h1);

      // half of the lookups counted, one beat in 4 cycles
      kinds        = '{0, 0, 0};
      gen_clients  = 8'hFF;
      gen_rate     = 100;
      count_one_in = 2;
      gen_mode     = GEN_TARGETS;
      wait_cycles(20);
      for (int t = 0; t < MIXED_CYCLES; t += MIXED_GAP) begin
        index  = rows[$urandom_range(0, rows.size() - 1)];
        choice = $urandom_range(0, 9);
        if (choice >= 4 && !may_replace(index))
          choice = 0;
        if (choice < 4)
          mask = carry_mask();
        else if (choice < 6)
          mask = 15'h7FFF;
        else if (choice < 8)
          mask = counter_mask();
        else
          mask = merge_mask();
        kinds[int'(counter_write(mask))]++;
        if (choice >= 4)
          count_quiet_until[index] = QUIET_HOLD;
        upd_queue.push_back(make_beat(index, mask, random_entry(), -1));
        wait_cycles(MIXED_GAP);
      end
      settle();
      csr_write(ADDR_SCRUB_INTERVAL, 32'h0);
      $display("count_mixed: %0d lookups counted, beats keeping the counter %0d, replacing it %0d, merging into it %0d",
               counted_accepts, kinds[0], kinds[1], kinds[2]);
      expect_counters(rows, 1'b1, "count_mixed, after mixed traffic");
    endtask

    // ========================================================================
    // Test: saturation
    // ========================================================================

    static task automatic test_count_saturate();
      int          presets [5];
      logic [11:0] rows [$];
      logic [11:0] carried [$];
      logic [11:0] checked [$];
      logic [11:0] index;
      watchdog_cycles = cycle + 20000;
      start_counting();
      start_up(1'b1);
      presets = '{32'hFFFFF0, 32'hFFFFFF, 32'hFFFFFE, 32'h00FFF8, 32'h7FFFF4};

      // Counters preset by full writes, and one by a partial write over
      // bytes 12 to 14, in every sub-bank
      for (int sub = 0; sub < SUBBANKS; sub++) begin
        for (int p = 0; p < 5; p++) begin
          index = make_index(COUNT_ROW + p, sub);
          send_update(index, (p == 2) ? counter_mask() : 15'h7FFF, entry_with_counter(presets[p]));
          rows.push_back(index);
        end
        index = make_index(COUNT_ROW + 5, sub);
        send_update(index, 15'h7FFF, entry_with_counter(32'hFFFFF8));
        carried.push_back(index);
      end
      wait_updates();
      wait_cycles(VISIBILITY);

      // 40 counted lookups to each row from every client at once, and
      // partial writes that keep the counter while they run
      for (int k = 0; k < 40; k++)
        foreach (rows[i])
          lookup_counted((k + i) % CLIENTS, rows[i]);
      for (int k = 0; k < 20; k++)
        foreach (carried[i])
          lookup_counted((k + i + 3) % CLIENTS, carried[i]);
      wait_cycles(20);
      for (int k = 0; k < 3; k++)
        foreach (carried[i])
          send_update(carried[i], carry_mask(), random_entry());
      settle();
      checked = rows;
      foreach (carried[i])
        checked.push_back(carried[i]);
      expect_counters(checked, 1'b1, "count_saturate, counters preset near the top");

      // counted lookups at 0xFFFFFF
      for (int k = 0; k < 40; k++)
        foreach (checked[i])
          lookup_counted((k + 2 * i) % CLIENTS, checked[i]);
      settle();
      expect_counters(checked, 1'b1, "count_saturate, counted lookups at the top");
    endtask

    // ========================================================================
    // Test: counts against scrub write-back
    // ========================================================================

    static task automatic test_count_scrub();
      int          offsets [SCRUB_SWEEP];
      int          subbank;
      int          low;
      int          high;
      int          extra;
      int          doubled;
      int          row;
      longint      read_cycle;
      longint      target;
      logic [31:0] value;
      logic [11:0] rows [$];
      logic [11:0] index;
      watchdog_cycles = cycle + 40000;
      start_counting();
      start_up(1'b1);
      offsets       = '{-40, -24, -16, -8, -6, -4, -3, -2, -1, 0, 1, 2, 4, 6, 8};
      count_clients = 8'h1F;

      // Single-bit errors in rows 2j, each read by the scrubber at its target
      // cycle, with two counted lookups at a swept offset from it. A count
      // pending at the write slot cancels the write-back, and the drain
      // reads the word corrected again. Otherwise only the scrub read sees
      // the error.
      subbank = $urandom_range(0, SUBBANKS - 1);
      for (int j = 1; j <= SCRUB_SWEEP; j++) begin
        index = make_index(2 * j, subbank);
        plant_error(index, random_entry(), inject_one($urandom_range(0, 127)));
        rows.push_back(index);
      end
      time_scrub_read(subbank, read_cycle);
      csr_read(ADDR_CORRECTED, value);
      regs.corrected = value[15:0];
      doubled        = 0;
      for (int j = 1; j <= SCRUB_SWEEP; j++) begin
        row    = 2 * j;
        target = read_cycle + 128 * row;
        wait_cycle(target + offsets[j - 1] - 8);
        lookup_counted_at(2, make_index(row, subbank), target + offsets[j - 1]);
        lookup_counted_at(2, make_index(row, subbank), target + offsets[j - 1] + 1);
        wait_cycle(target + 180);
        csr_read(ADDR_CORRECTED, value);
        extra = int'(value[15:0]) - int'(regs.corrected);
        low   = 1;
        high  = 2;
        if (offsets[j - 1] <= -8)
          low = 2;
        if (offsets[j - 1] >= 4)
          high = 1;
        if (extra == 2)
          doubled++;
        if (extra < low || extra > high)
          fail($sformatf("count_scrub: sub-bank %0d row %0d with counted lookups %0d cycles from its scrub read: %0d corrected events besides those of lookups, expected %0d to %0d",
                         subbank, row, offsets[j - 1], extra, low, high));
        regs.corrected = value[15:0];
      end
      $display("count_scrub: %0d of %0d rows read corrected by a drain after a cancelled scrub write-back",
               doubled, SCRUB_SWEEP);
      settle();
      expect_counters(rows, 1'b1, "count_scrub, counted lookups around scrub reads");
      expect_status(rows, STATUS_CLEAN, "count_scrub, rows after scrub and drain");

      // Counted lookups from every client to rows that the walks read
      core_reset(RESET_CYCLES);
      csr_write(ADDR_SCRUB_INTERVAL, 32'h0);
      wait_ready();
      rows.delete();
      for (int r = 0; r < 16; r++)
        for (int k = 0; k < 2; k++) begin
          index = make_index(r, (subbank + 3 * k) % SUBBANKS);
          plant_error(index, random_entry(), inject_one($urandom_range(0, 127)));
          rows.push_back(index);
        end
      wait_cycles(VISIBILITY);
      gen_list      = rows;
      gen_clients   = 8'hFF;
      gen_rate      = 100;
      count_clients = 8'hFF;
      count_one_in  = 2;
      gen_mode      = GEN_LIST;
      wait_cycles(20);
      csr_write(ADDR_SCRUB_INTERVAL, 32'h1);
      wait_cycles(17 * 128);
      csr_write(ADDR_SCRUB_INTERVAL, 32'h0);
      settle();
      csr_read(ADDR_CORRECTED, value);
      extra = int'(value[15:0]) - int'(regs.corrected);
      if (extra < rows.size() || extra > 2 * rows.size())
        fail($sformatf("count_scrub: %0d corrected events besides those of lookups over %0d rows with single-bit errors, expected %0d to %0d",
                       extra, rows.size(), rows.size(), 2 * rows.size()));
      regs.corrected = value[15:0];
      expect_counters(rows, 1'b1, "count_scrub, counted lookups while the walks read their rows");
      expect_status(rows, STATUS_CLEAN, "count_scrub, rows after the walks");
      check_registers("count_scrub, after the walks");
    endtask

    // ========================================================================
    // Test: counts against uncorrectable words
    // ========================================================================

    static task automatic test_count_uncorrectable();
      logic [11:0] broken [4];
      logic [15:0] pairs [4];
      logic [11:0] fixable [2];
      logic [15:0] singles [2];
      bit          drained [2];
      logic [11:0] rows [$];
      logic [11:0] hot;
      logic [31:0] value;
      int          extra;
      int          first;
      watchdog_cycles = cycle + 40000;
      start_counting();
      start_up(1'b1);

      // Double errors in data, counter, check and parity bits, single errors
      // in a data and a counter bit
      broken[0]  = make_index(COUNT_ROW + 10, 2);
      broken[1]  = make_index(COUNT_ROW + 11, 5);
      broken[2]  = make_index(COUNT_ROW + 12, 7);
      broken[3]  = make_index(COUNT_ROW + 13, 0);
      pairs[0]   = inject_two(10, 60);
      pairs[1]   = inject_two(97, 110);
      pairs[2]   = inject_two(121, 125);
      pairs[3]   = inject_two(100, 127);
      fixable[0] = make_index(COUNT_ROW + 14, 3);
      fixable[1] = make_index(COUNT_ROW + 15, 4);
      singles[0] = inject_one(33);
      singles[1] = inject_one(105);
      foreach (broken[k]) begin
        plant_error(broken[k], entry_with_counter($urandom_range(0, 32'hFFFF00)), pairs[k]);
        rows.push_back(broken[k]);
      end
      foreach (fixable[k]) begin
        plant_error(fixable[k], entry_with_counter($urandom_range(0, 32'hFFFF00)), singles[k]);
        rows.push_back(fixable[k]);
      end
      wait_cycles(VISIBILITY);
      check_registers("count_uncorrectable, before the lookups");

      // One counted lookup at a time, each drained alone. Every drain reads
      // an uncorrectable word and writes it poisoned, and the first drain of
      // a corrected word writes it clean.
      observe = 1'b1;
      observations.delete();
      for (int round = 0; round < 3; round++) begin
        foreach (fixable[k]) begin
          lookup_counted(k, fixable[k]);
          wait_lookups();
          wait_cycles(COUNT_SPACING);
          if (round == 0)
            regs.count(STATUS_CORRECTED, int'(fixable[k]));
        end
        foreach (broken[k]) begin
          lookup_counted(k, broken[k]);
          wait_lookups();
          wait_cycles(COUNT_SPACING);
          regs.count(STATUS_UNCORRECTABLE, int'(broken[k]));
        end
      end
      observe = 1'b0;
      drained = '{1'b0, 1'b0};
      foreach (observations[n])
        foreach (fixable[k])
          if (observations[n].index == int'(fixable[k])) begin
            if (observations[n].status != (drained[k] ? STATUS_CLEAN : STATUS_CORRECTED))
              fail($sformatf("count_uncorrectable: index %03h status %02h %s the drain of its corrected word",
                             fixable[k], observations[n].status, drained[k] ? string'("after") : string'("before")));
            drained[k] = 1'b1;
          end
      observations.delete();
      check_registers("count_uncorrectable, after spaced counted lookups of damaged words");
      expect_counters(rows, 1'b1, "count_uncorrectable, spaced counted lookups");
      check_registers("count_uncorrectable, after the read-back");

      // every client on a poisoned row
      hot = broken[0];
      for (int k = 0; k < 64; k++)
        lookup_counted(k % CLIENTS, hot);
      settle();
      csr_read(ADDR_UNCORRECTABLE, value);
      extra = int'(value[15:0]) - int'(regs.uncorrectable);
      if (extra < 1 || extra > 64)
        fail($sformatf("count_uncorrectable: %0d uncorrectable events from drains of 64 counted lookups to a poisoned row, expected 1 to 64",
                       extra));
      regs.uncorrectable = value[15:0];
      regs.last_index    = hot;
      rows.delete();
      rows.push_back(hot);
      expect_counters(rows, 1'b1, "count_uncorrectable, counted lookups from every client to a poisoned row");
      check_registers("count_uncorrectable, after counted lookups to a poisoned row");

      // Partial writes that keep the counter over the poisoned row while
      // counted lookups go on, then a full write that clears the poison
      for (int k = 0; k < 32; k++)
        lookup_counted(k % CLIENTS, hot);
      wait_cycles(6);
      send_update(hot, carry_mask(), random_entry());
      send_update(hot, carry_mask(), random_entry());
      settle();

      // The updates take some of the counts, so the number of drains is free
      csr_read(ADDR_UNCORRECTABLE, value);
      regs.uncorrectable = value[15:0];
      expect_counters(rows, 1'b1, "count_uncorrectable, partial writes over a poisoned row with counts");
      send_update(hot, 15'h7FFF, entry_with_counter($urandom_range(0, 32'hFFFF00)));
      wait_updates();
      wait_cycles(VISIBILITY);
      for (int k = 0; k < 16; k++)
        lookup_counted(k % CLIENTS, hot);
      settle();
      expect_counters(rows, 1'b1, "count_uncorrectable, counted lookups after a full write");
      expect_status(rows, STATUS_CLEAN, "count_uncorrectable, row after a full write");
      check_registers("count_uncorrectable, at the end");
    endtask

    // ========================================================================
    // Test: count flag on reserved opcodes
    // ========================================================================

    static task automatic test_count_reserved();
      logic [11:0] bad;
      logic [11:0] fixable;
      logic [11:0] plain [$];
      logic [11:0] direct [$];
      logic [11:0] hashed [$];
      logic [11:0] rows [$];
      logic [63:0] keys [$];
      logic [63:0] key;
      logic [11:0] index;
      int          worst;
      watchdog_cycles = cycle + 20000;
      start_counting();
      start_up(1'b1);
      set_random_seeds();

      bad  = make_index(300, 1);
      fixable = make_index(301, 6);
      plant_error(bad, random_entry(), inject_two(10, 90));
      plant_error(fixable, random_entry(), inject_one(33));
      for (int k = 0; k < 8; k++) begin
        plain.push_back(make_index(310 + k, k));
        direct.push_back(make_index(330 + k, (k + 3) % SUBBANKS));
        send_update(plain[k], 15'h7FFF, random_entry());
      end
      rows = plain;
      foreach (direct[k])
        rows.push_back(direct[k]);
      rows.push_back(bad);
      rows.push_back(fixable);
      while (hashed.size() < 8) begin
        key   = {$urandom, $urandom};
        index = lookup_index(3'(hashed.size() % 4), key, regs.seed[hashed.size() % 4]);
        if (!(index inside {rows})) begin
          hashed.push_back(index);
          keys.push_back(key);
          rows.push_back(index);
        end
      end
      wait_updates();
      wait_cycles(VISIBILITY);
      check_registers("count_reserved, before the lookups");

      // A reserved opcode with the count flag has a lookup's latency
      unloaded_latency(3'd5, 1'b1, "count_reserved, reserved opcode with the count flag", worst);

      // Reserved opcodes with the count flag to damaged, plain and counted
      // rows, between counted direct and hashed lookups
      for (int k = 0; k < 96; k++)
        case (k % 4)
          0: begin
            index = (k / 4 % 3 == 0) ? bad : (k / 4 % 3 == 1) ? fixable : plain[k / 4 % 8];
            lookup_at(k % CLIENTS, 3'(5 + k % 3), {$urandom, 20'($urandom), index}, 1'b1, 0);
          end
          1: lookup_counted(k % CLIENTS, direct[k / 4 % 8]);
          2: lookup_at(k % CLIENTS, 3'(k / 4 % 8 % 4), keys[k / 4 % 8], 1'b1, 0);
          default: lookup_at(k % CLIENTS, 3'(5 + k % 3), {$urandom, 20'($urandom), direct[k / 4 % 8]}, 1'b1, 0);
        endcase

      // every client on one row with reserved opcodes and the count flag
      for (int k = 0; k < 8 * 40; k++)
        lookup_at(k % CLIENTS, 3'(5 + k % 3), {$urandom, 20'($urandom), plain[1]}, 1'b1, 0);
      settle();
      check_registers("count_reserved, after reserved opcodes with the count flag");
      expect_counters(rows, 1'b1, "count_reserved, counters after reserved opcodes with the count flag");
      check_registers("count_reserved, after the read-back");
    endtask

    // ========================================================================
    // Test: core reset with counts pending
    // ========================================================================

    // A core reset drops the pending counts, and the table clear after it
    // leaves every counter at 0. A register reset alone changes no count.
    static task automatic test_count_reset();
      logic [11:0] rows [$];
      logic [11:0] index;
      watchdog_cycles = cycle + 40000;
      start_counting();
      start_up(1'b0);
      while (rows.size() < 32) begin
        index = make_index($urandom_range(0, ROWS - 1), rows.size() % SUBBANKS);
        if (!(index inside {rows}))
          rows.push_back(index);
      end

      // Core reset at a swept point after a burst of counted lookups. A
      // counted lookup to every row waits through the clear and is accepted
      // in the first cycle with ready high.
      for (int i = 0; i < RESET_ROUNDS; i++) begin
        gen_list     = rows;
        gen_clients  = 8'hFF;
        gen_rate     = 100;
        count_one_in = 1;
        gen_mode     = GEN_LIST;
        wait_cycles(30 + 7 * i);
        gen_mode = GEN_IDLE;
        for (int c = 0; c < CLIENTS; c++)
          lookup_counted(c, rows[(c + i) % rows.size()]);
        wait_cycles(i);
        core_reset(RESET_CYCLES);
        foreach (rows[k])
          lookup_counted(k % CLIENTS, rows[k]);
        wait_ready();
        settle();
        expect_counters(rows, 1'b1, $sformatf("count_reset, core reset %0d cycles after a burst of counted lookups", i));
      end

      // register reset alone under counted traffic
      gen_list     = rows;
      gen_clients  = 8'hFF;
      gen_rate     = 100;
      count_one_in = 1;
      gen_mode     = GEN_LIST;
      wait_cycles(50);
      reg_reset(REG_RESET_CYCLES);
      wait_cycles(50);
      settle();
      expect_counters(rows, 1'b1, "count_reset, register reset under counted traffic");

      // both resets under counted traffic
      gen_mode = GEN_LIST;
      wait_cycles(50);
      gen_mode = GEN_IDLE;
      fork
        core_reset(RESET_CYCLES);
        reg_reset(REG_RESET_CYCLES);
      join
      wait_ready();
      settle();
      expect_counters(rows, 1'b1, "count_reset, both resets under counted traffic");
      check_registers("count_reset, at the end");
    endtask

    // ========================================================================
    // Test: workload with counted lookups
    // ========================================================================

    static task automatic test_workload_counted();
      logic [11:0] rows [$];
      longint      start;
      longint      counted;
      int          worst;
      real         rate;
      watchdog_cycles = cycle + 16000;
      start_counting();
      start_up(1'b0);
      set_random_seeds();

      // unloaded latency, one counted lookup at a time
      unloaded_latency(3'd0, 1'b1, "workload_counted, counted lookup", worst);
      $display("FIGURE counted_lookup_latency_cycles %0d", worst);
      if (worst > LATENCY_TARGET)
        fail($sformatf("unloaded counted lookup latency %0d cycles, target at most %0d", worst, LATENCY_TARGET));

      // uniform random lookups, one in eight counted, one update in 16 cycles
      count_one_in = 8;
      start_random_traffic(100, 1'b1);
      upd_list.delete();
      upd_rate = 16;
      wait_cycles(500);
      start   = accepted_lookups;
      counted = counted_accepts;
      wait_cycles(WORKLOAD_CYCLES);
      rate = real'(accepted_lookups - start) / real'(WORKLOAD_CYCLES);
      $display("workload_counted: %0d lookups accepted, %0d of them counted", accepted_lookups - start,
               counted_accepts - counted);
      $display("FIGURE counted_lookups_per_cycle %.2f", rate);
      if (rate < COUNTED_TARGET)
        fail($sformatf("sustained %.2f lookups per cycle with one in eight counted, target at least %.1f",
                       rate, COUNTED_TARGET));
      settle();
      for (int i = 0; i < ENTRIES; i++)
        rows.push_back(12'(i));
      expect_counters(rows, 1'b0, "workload_counted, every row after the run");
    endtask

`endif
  endclass

  // ==========================================================================
  // Test selection
  // ==========================================================================

  initial begin : main
    int    failures;
    string names [$];
    table_model      = new();
    regs             = new();
    errors           = 0;
    bench_armed      = 1'b0;
    watchdog_cycles  = 40000;
    rst_n_target     = 1'b1;
    reg_rst_n_target = 1'b1;
    rst_n            = 1'b1;
    reg_rst_n        = 1'b1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    failures = self_test();
    if (failures != 0)
      fail($sformatf("reference model self-test: %0d failures", failures));
`ifdef LMT_FINAL
    sequences::split_tests(test, names);
    foreach (names[k]) begin
      if (names.size() > 1 && !(names[k] == "workload_counted" || names[k] == "hot_subbank" ||
                                names[k].substr(0, 5) == "count_"))
        fail($sformatf("run %s cannot be chained, only hot_subbank and the final revision's runs can", names[k]));
      else begin
        if (k > 0)
          sequences::next_run();
        sequences::run_test(names[k]);
      end
    end
`else
    sequences::run_test(test);
`endif
    sequences::wait_cycles(50);
    if (pending_lookups != 0)
      fail($sformatf("%0d lookups without response at the end", pending_lookups));
    finish_bench();
  end

endmodule
