-- ============================================================================
-- lmt_subbank_count.m : final-revision sub-bank with hit counting per cycle
-- ============================================================================

const
  ROWS           : 2;
  ENTRIES        : 1;
  ENTRY_MAX      : 2;
  COUNTER_MAX    : 2;
  WRITE_OFFSET   : 3;
  UPDATE_DEPTH   : 2;
  SCRUB_INTERVAL : 8;
  VERSIONS       : 4;
  COUNTING       : true;
  DATA           : true;
  ERRORS         : true;
  COUNTER_MASKS  : true;
  QUEUES         : false;
  FAIR_ROOM      : true;
  SCRUB_FIRST    : true;
  PORT           : false;
  HOLD           : 0;
  OBSERVE        : 0;
  BOUND          : 21;
  SEEDED_FAULT   : 0;

  -- observers
  QUEUE_WRITE  : 1;
  ACCEPTANCE   : 2;
  SKID_HEAD    : 3;
  COUNT_ROOM   : 4;
  PAUSE        : 5;
  SCRUB_WAIT   : 6;

  -- inputs of one edge
  CLIENTS       : 3;
  LOOKUP_KINDS  : ROWS + 1;
  QUEUE_KINDS   : (QUEUES ? ROWS + 1 : 0);
  MASKS         : (COUNTER_MASKS ? 3 : 2);
  UPDATE_CODES  : MASKS * ROWS;
  HOLDS         : ((PORT & HOLD > 0) ? 1 : 0);
  SINGLES       : (ERRORS ? 1 : 0);
  OBSERVES      : ((OBSERVE = QUEUE_WRITE | OBSERVE = ACCEPTANCE | OBSERVE = SKID_HEAD) ? 1 : 0);
  AGES          : (COUNTING ? 1 : 0);

type
  row_t     : 0..ROWS-1;
  client_t  : 0..CLIENTS-1;
  version_t : 0..VERSIONS-1;
  counter_t : 0..COUNTER_MAX;
  count_t   : 0..ENTRY_MAX;
  entry_t   : 0..ENTRIES-1;
  lookup_t  : 0..ROWS+1;
  ecc_t     : enum { CLEAN, SINGLE };
  kind_t    : enum { RMW, SCRUB, DRAIN };
  mask_t    : enum { FULL, PARTIAL, PARTIAL_COUNTER };
  grant_t   : enum { IDLE, WRITE_SLOT, DRAIN_FULL, SCRUB_OVERDUE, UPDATE_HEAD, DRAIN_THRESHOLD,
                     LOOKUP, SCRUB_IDLE, DRAIN_IDLE };

  word_t : record
    version : version_t;
    counter : counter_t;
  end;

  read_t : record
    version : version_t;
    counter : counter_t;
    ecc     : ecc_t;
  end;

  update_t : record
    row      : row_t;
    mask     : mask_t;
    version  : version_t;
    observed : boolean;
  end;

  update_queue_t : record
    count : 0..UPDATE_DEPTH;
    entry : array [0..UPDATE_DEPTH-1] of update_t;
  end;

  flight_t : record
    valid    : boolean;
    kind     : kind_t;
    row      : row_t;
    read     : read_t;
    version  : version_t;
    mask     : mask_t;
    count    : count_t;
    observed : boolean;
  end;

  combine_entry_t : record
    row   : row_t;
    count : count_t;
  end;

  transit_t : record
    valid  : boolean;
    update : update_t;
  end;

var
  memory      : array [row_t] of word_t;
  accepted    : array [row_t] of version_t;
  expected    : array [row_t] of counter_t;
  updates     : update_queue_t;
  flight      : array [1..WRITE_OFFSET] of flight_t;
  scrub_phase : 0..SCRUB_INTERVAL-1;
  scrub_due   : boolean;
  scrub_late  : boolean;
  scrub_row   : row_t;

  -- combining buffer, oldest entry first
  combine_count : 0..ENTRIES;
  combine       : array [entry_t] of combine_entry_t;

  -- rows of the counted lookups granted at the last two edges, ROWS for none
  count_pipe : array [1..2] of 0..ROWS;

  -- client queue heads, 0 none, 1 uncounted, 2 + row counted
  heads       : array [client_t] of lookup_t;
  round_robin : client_t;

  -- update path in the top
  skid_count    : 0..2;
  skid          : array [0..1] of update_t;
  top_out       : transit_t;
  bank_in       : transit_t;
  credits       : 0..UPDATE_DEPTH;
  credit_return : boolean;

  observing : boolean;
  wait      : 0..BOUND;

-- ============================================================================
-- Rows held and counts pending
-- ============================================================================

function row_in_flight(row : row_t) : boolean;
begin
  for k : 1..WRITE_OFFSET do
    if flight[k].valid & flight[k].row = row then
      -- fault 6: a drain read is not entered into the in-flight table
      if !(SEEDED_FAULT = 6 & flight[k].kind = DRAIN) then
        return true;
      end;
    end;
  end;
  return false;
end;

function update_waiting(row : row_t) : boolean;
begin
  for k : 0..UPDATE_DEPTH-1 do
    if k < updates.count & updates.entry[k].row = row then
      return true;
    end;
  end;
  return false;
end;

function pipe_count(row : row_t) : 0..2;
var total : 0..2;
begin
  total := 0;
  for k : 1..2 do
    if count_pipe[k] = row then
      total := total + 1;
    end;
  end;
  return total;
end;

function find_entry(row : row_t) : 0..ENTRIES;
begin
  for i : entry_t do
    if i < combine_count & combine[i].row = row then
      return i;
    end;
  end;
  return ENTRIES;
end;

function counts_pending(row : row_t) : boolean;
begin
  return find_entry(row) < ENTRIES | pipe_count(row) > 0;
end;

-- An entry accepts counts up to ENTRY_MAX, counting the lookups for its row
-- still in the pipeline, and a new row takes a free entry at its grant.
function count_room(row : row_t) : boolean;
var i : 0..ENTRIES;
begin
  i := find_entry(row);
  -- fault 1: counted lookups need output-buffer room only
  if SEEDED_FAULT = 1 then
    return true;
  end;
  -- fault 2: room from the stored entries only, entry taken when the count arrives
  if SEEDED_FAULT = 2 then
    if i < ENTRIES then
      return combine[i].count < ENTRY_MAX;
    end;
    return combine_count < ENTRIES;
  end;
  if i < ENTRIES then
    return combine[i].count + pipe_count(row) < ENTRY_MAX;
  end;
  return combine_count < ENTRIES;
end;

-- fault 3: an update waits while counts are pending for its row
function update_held_by_counts() : boolean;
begin
  return SEEDED_FAULT = 3 & updates.count > 0 & counts_pending(updates.entry[0].row);
end;

function drain_eligible(i : entry_t) : boolean;
var row : row_t;
begin
  row := combine[i].row;
  if row_in_flight(row) then
    return false;
  end;
  if update_waiting(row) & SEEDED_FAULT != 3 then
    return false;
  end;
  -- fault 4: a drain ignores counted lookups of its row in the pipeline
  if pipe_count(row) > 0 & SEEDED_FAULT != 4 then
    return false;
  end;
  return true;
end;

-- oldest eligible entry, ENTRIES for none
function drain_pick(threshold : boolean; aged : boolean) : 0..ENTRIES;
begin
  if !COUNTING then
    return ENTRIES;
  end;
  for i : entry_t do
    if i < combine_count & drain_eligible(i) then
      if !threshold | aged | combine[i].count = ENTRY_MAX then
        return i;
      end;
    end;
  end;
  return ENTRIES;
end;

function full_drain_pick() : 0..ENTRIES;
var i : 0..ENTRIES;
begin
  if update_held_by_counts() then
    i := find_entry(updates.entry[0].row);
    if i < ENTRIES then
      if drain_eligible(i) then
        return i;
      end;
    end;
  end;
  if combine_count = ENTRIES then
    return drain_pick(false, false);
  end;
  return ENTRIES;
end;

-- ============================================================================
-- Eligibility and priority
-- ============================================================================

function scrub_eligible() : boolean;
begin
  return scrub_due & !row_in_flight(scrub_row);
end;

function update_eligible() : boolean;
begin
  return updates.count > 0 & !row_in_flight(updates.entry[0].row) & !update_held_by_counts();
end;

function lookup_eligible(lookup : lookup_t) : boolean;
begin
  if lookup = 0 then
    return false;
  end;
  if lookup = 1 | !COUNTING then
    return true;
  end;
  return count_room(lookup - 2);
end;

-- Without queues the client 0 input stands for every client queue head.
function lookup_pick(lookup : lookup_t) : 0..CLIENTS;
var c : client_t;
begin
  if !QUEUES then
    if lookup_eligible(lookup) then
      return 0;
    end;
    return CLIENTS;
  end;
  for offset : 0..CLIENTS-1 do
    c := (round_robin + offset) % CLIENTS;
    if lookup_eligible(heads[c]) then
      return c;
    end;
  end;
  return CLIENTS;
end;

-- first counted lookup passed over for room before the granted client
function room_blocked_before(client : client_t) : 0..CLIENTS;
var c : client_t;
begin
  for offset : 0..CLIENTS-1 do
    c := (round_robin + offset) % CLIENTS;
    if c = client then
      return CLIENTS;
    end;
    if heads[c] >= 2 & !lookup_eligible(heads[c]) then
      return c;
    end;
  end;
  return CLIENTS;
end;

-- slot > overdue scrub > full drain > update head > threshold drain >
-- lookups > idle scrub > idle drain
function arbitrate(lookup : lookup_t; aged : boolean) : grant_t;
begin
  if flight[1].valid then
    return WRITE_SLOT;
  end;
  if SCRUB_FIRST & scrub_late & scrub_eligible() then
    return SCRUB_OVERDUE;
  end;
  if full_drain_pick() < ENTRIES then
    return DRAIN_FULL;
  end;
  if !SCRUB_FIRST & scrub_late & scrub_eligible() then
    return SCRUB_OVERDUE;
  end;
  if update_eligible() then
    return UPDATE_HEAD;
  end;
  if drain_pick(true, aged) < ENTRIES then
    return DRAIN_THRESHOLD;
  end;
  if lookup_pick(lookup) < CLIENTS then
    return LOOKUP;
  end;
  if scrub_eligible() then
    return SCRUB_IDLE;
  end;
  if drain_pick(false, false) < ENTRIES then
    return DRAIN_IDLE;
  end;
  return IDLE;
end;

-- A single-bit error only matters at an edge that reads a row for a write.
function reads_row(lookup : lookup_t; aged : boolean) : boolean;
var grant : grant_t;
begin
  grant := arbitrate(lookup, aged);
  switch grant
  case SCRUB_OVERDUE, SCRUB_IDLE, DRAIN_FULL, DRAIN_THRESHOLD, DRAIN_IDLE:
    return true;
  case UPDATE_HEAD:
    return updates.entry[0].mask != FULL;
  else
    return false;
  end;
end;

-- ============================================================================
-- Table and combining buffer
-- ============================================================================

function saturate(value : 0..COUNTER_MAX+ENTRY_MAX+2) : counter_t;
begin
  if value > COUNTER_MAX then
    -- fault 7: the counter wraps instead of saturating
    if SEEDED_FAULT = 7 then
      return value - COUNTER_MAX - 1;
    end;
    return COUNTER_MAX;
  end;
  return value;
end;

-- Without data only the control state is kept.
procedure write_row(row : row_t; version : version_t; counter : counter_t);
begin
  memory[row].version := version;
  memory[row].counter := (DATA ? counter : 0);
end;

function read_row(row : row_t; single : boolean) : read_t;
var result : read_t;
begin
  result.version := memory[row].version;
  result.counter := memory[row].counter;
  if single then
    result.ecc := SINGLE;
  else
    result.ecc := CLEAN;
  end;
  return result;
end;

procedure remove_entry(i : entry_t);
begin
  for k : entry_t do
    if k >= i & k + 1 < combine_count then
      combine[k] := combine[k+1];
    end;
  end;
  combine_count := combine_count - 1;
  undefine combine[combine_count];
end;

procedure allocate_entry(row : row_t);
begin
  combine[combine_count].row   := row;
  combine[combine_count].count := 0;
  combine_count := combine_count + 1;
end;

-- An update takes the counts of its row at its grant. The entry stays, empty,
-- while a counted lookup for the row is still in the pipeline.
function take_counts(row : row_t; keep : boolean) : count_t;
var i     : 0..ENTRIES;
    count : count_t;
begin
  i := find_entry(row);
  if i = ENTRIES | !COUNTING then
    return 0;
  end;
  count := combine[i].count;
  if keep then
    return count;
  end;
  if pipe_count(row) > 0 then
    combine[i].count := 0;
  else
    remove_entry(i);
  end;
  return count;
end;

procedure count_arrives(row : row_t);
var i : 0..ENTRIES;
begin
  i := find_entry(row);
  if i = ENTRIES & SEEDED_FAULT = 2 & combine_count < ENTRIES then
    allocate_entry(row);
    i := combine_count - 1;
  end;
  assert i < ENTRIES "count lost: no combining entry for an arriving count";
  assert combine[i].count < ENTRY_MAX "count lost: combining entry already full";
  combine[i].count := combine[i].count + 1;
end;

-- The counts of a word replaced by an update start again from the lookups
-- for its row still in the pipeline, which count against the new word.
procedure expect_new_word(row : row_t);
begin
  if DATA & COUNTING then
    expected[row] := pipe_count(row);
  end;
end;

-- ============================================================================
-- Observer
-- ============================================================================

procedure retire(observed : boolean);
begin
  if observed & (OBSERVE = QUEUE_WRITE | OBSERVE = ACCEPTANCE) then
    assert wait <= BOUND "update written past its bound";
    observing := false;
    undefine wait;
  end;
end;

-- ============================================================================
-- Writes
-- ============================================================================

procedure full_write(update : update_t);
var dropped : count_t;
begin
  retire(update.observed);
  assert !row_in_flight(update.row) "ownership: full write to a row in flight";
  if DATA then
    assert memory[update.row].version = (update.version + VERSIONS - 1) % VERSIONS
      "order: full write not on its predecessor";
  end;

  -- fault 5: the counts pending at the grant stay for the new word
  dropped := take_counts(update.row, SEEDED_FAULT = 5);
  expect_new_word(update.row);
  write_row(update.row, update.version, 0);
end;

procedure slot_write(entry : flight_t);
var counter : counter_t;
begin
  switch entry.kind
  case RMW:
    retire(entry.observed);
    if DATA then
      assert entry.read.version = (entry.version + VERSIONS - 1) % VERSIONS
        "lost update: RMW merged over a version other than its predecessor";
      assert memory[entry.row].version = entry.read.version & memory[entry.row].counter = entry.read.counter
        "ownership: row written between RMW read and write slot";
    end;
    counter := saturate(entry.read.counter + entry.count);
    if entry.mask = PARTIAL_COUNTER then
      counter := 0;
    end;
    write_row(entry.row, entry.version, counter);

  case DRAIN:
    if DATA then
      assert memory[entry.row].version = entry.read.version & memory[entry.row].counter = entry.read.counter
        "ownership: row written between drain read and write slot";
    end;
    write_row(entry.row, entry.read.version, saturate(entry.read.counter + entry.count));

  case SCRUB:
    -- The write-back is cancelled, never delayed, while the row has an
    -- update waiting or counts pending, because that writer rewrites it.
    if entry.read.ecc = SINGLE & !update_waiting(entry.row) & !(COUNTING & counts_pending(entry.row)) then
      if DATA then
        assert memory[entry.row].version = entry.read.version & memory[entry.row].counter = entry.read.counter
          "stale write-back: scrub writes over a newer word";
      end;
      write_row(entry.row, entry.read.version, entry.read.counter);
    end;
  end;
end;

procedure dequeue_update();
begin
  for k : 0..UPDATE_DEPTH-2 do
    if k + 1 < updates.count then
      updates.entry[k] := updates.entry[k+1];
    end;
  end;
  updates.count := updates.count - 1;
  undefine updates.entry[updates.count];
end;

procedure enqueue_update(update : update_t);
begin
  assert updates.count < UPDATE_DEPTH "update queue overflow";
  updates.entry[updates.count] := update;
  updates.count := updates.count + 1;
  if update.observed & OBSERVE = QUEUE_WRITE then
    observing := true;
    wait := 0;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
  for r : row_t do
    write_row(r, 0, 0);
    accepted[r] := 0;
    expected[r] := 0;
  end;
  updates.count := 0;
  undefine updates.entry;
  for k : 1..WRITE_OFFSET do
    undefine flight[k];
    flight[k].valid := false;
  end;
  scrub_phase := 0;
  scrub_due   := true;
  scrub_late  := false;
  scrub_row   := 0;

  combine_count := 0;
  undefine combine;
  for k : 1..2 do
    count_pipe[k] := ROWS;
  end;

  for c : client_t do
    heads[c] := 0;
  end;
  round_robin := 0;

  skid_count := 0;
  undefine skid;
  undefine top_out;
  top_out.valid := false;
  undefine bank_in;
  bank_in.valid := false;
  credits       := UPDATE_DEPTH;
  credit_return := false;

  observing := false;
  undefine wait;
  if OBSERVE = PAUSE | OBSERVE = SCRUB_WAIT then
    wait := 0;
  end;
end;

-- ============================================================================
-- Version normalization
-- ============================================================================

function shift_version(version : version_t; base : version_t) : version_t;
begin
  return (version + VERSIONS - base) % VERSIONS;
end;

-- Every check compares versions of one row, so each row's versions are kept
-- relative to the stored word to collapse equivalent states.
procedure normalize();
var base : version_t;
begin
  for r : row_t do
    base := memory[r].version;
    memory[r].version := 0;
    accepted[r] := shift_version(accepted[r], base);
    for k : 0..UPDATE_DEPTH-1 do
      if k < updates.count & updates.entry[k].row = r then
        updates.entry[k].version := shift_version(updates.entry[k].version, base);
      end;
    end;
    for k : 1..WRITE_OFFSET do
      if flight[k].valid & flight[k].row = r then
        flight[k].read.version := shift_version(flight[k].read.version, base);
        if flight[k].kind = RMW then
          flight[k].version := shift_version(flight[k].version, base);
        end;
      end;
    end;
    for k : 0..1 do
      if k < skid_count & skid[k].row = r then
        skid[k].version := shift_version(skid[k].version, base);
      end;
    end;
    if top_out.valid & top_out.update.row = r then
      top_out.update.version := shift_version(top_out.update.version, base);
    end;
    if bank_in.valid & bank_in.update.row = r then
      bank_in.update.version := shift_version(bank_in.update.version, base);
    end;
  end;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

-- Inputs: a lookup per client queue (without queues, lookup_0 is any eligible
-- lookup head), an update code (0 none, 1 + MASKS*row + mask), whether it is
-- observed, whether the observed beat is held behind a beat of another
-- sub-bank, a single error seen by this cycle's read, and whether the oldest
-- eligible entry has passed its age threshold, which covers every age limit. An observed update is always partial, because the mask
-- changes nothing before the grant and the full write is the earlier one.
-- Updates behind the observed one cannot delay it, so none arrive while it
-- is observed.
ruleset lookup_0 : 0..LOOKUP_KINDS; lookup_1 : 0..QUEUE_KINDS; lookup_2 : 0..QUEUE_KINDS;
        update_code : 0..UPDATE_CODES; observe : 0..OBSERVES; hold : 0..HOLDS;
        single : 0..SINGLES; aged : 0..AGES do
rule "edge"
  (lookup_0 = 0 | !QUEUES | heads[0] = 0) &
  (lookup_1 = 0 | heads[1] = 0) &
  (lookup_2 = 0 | heads[2] = 0) &
  (lookup_0 < 2 | COUNTING) &
  (lookup_0 = 0 | QUEUES | arbitrate(lookup_0, aged = 1) = LOOKUP) &
  (update_code = 0 | (!PORT & updates.count < UPDATE_DEPTH) | (PORT & skid_count < 2)) &
  (update_code = 0 | OBSERVES = 0 | !observing) &
  (observe = 0 | (update_code > 0 & (update_code - 1) % MASKS = 1 & !observing)) &
  (hold = 0 | (skid_count > 0 & skid[0].observed & credits > 0 & wait + 2 <= HOLD)) &
  (single = 0 | reads_row(lookup_0, aged = 1)) &
  (aged = 0 | (drain_pick(true, true) < ENTRIES & drain_pick(true, true) != drain_pick(true, false)))
==>
var
  grant    : grant_t;
  client   : 0..CLIENTS;
  head     : update_t;
  entry    : flight_t;
  granted  : 0..ROWS;
  pick     : 0..ENTRIES;
  update   : update_t;
  skipped  : 0..CLIENTS;
  arriving : 0..ROWS;
  lookup   : lookup_t;
begin
  undefine entry;
  entry.valid := false;
  granted := ROWS;

  -- update observer
  if OBSERVES = 1 & !isundefined(wait) then
    assert wait < BOUND "update waits past its bound";
    wait := wait + 1;
  end;

  grant := arbitrate(lookup_0, aged = 1);

  -- counted lookup observer
  if OBSERVE = COUNT_ROOM & heads[0] >= 2 then
    client := lookup_pick(lookup_0);
    if grant = LOOKUP & client != 0 then
      assert wait < BOUND "counted lookup passed over past its bound";
      wait := wait + 1;
    end;
  end;

  -- overdue scrub observer
  if OBSERVE = SCRUB_WAIT then
    if scrub_late & grant != SCRUB_OVERDUE then
      assert wait < BOUND "overdue scrub read waits past its bound";
      wait := wait + 1;
    else
      wait := 0;
    end;
  end;

  -- pause observer
  if OBSERVE = PAUSE then
    if grant = LOOKUP | update_code > 0 | updates.count > 0 then
      wait := 0;
    elsif wait < BOUND then
      wait := wait + 1;
    else
      assert combine_count = 0 & count_pipe[1] = ROWS & count_pipe[2] = ROWS &
             forall k : 1..WRITE_OFFSET do !flight[k].valid | flight[k].kind = SCRUB end
        "counts still pending after the pause";
    end;
  end;

  -- grant
  switch grant
  case WRITE_SLOT:
    slot_write(flight[1]);

  case DRAIN_FULL, DRAIN_THRESHOLD, DRAIN_IDLE:
    if grant = DRAIN_FULL then
      pick := full_drain_pick();
    elsif grant = DRAIN_THRESHOLD then
      pick := drain_pick(true, aged = 1);
    else
      pick := drain_pick(false, false);
    end;
    entry.valid := true;
    entry.kind  := DRAIN;
    entry.row   := combine[pick].row;
    entry.read  := read_row(entry.row, single = 1);
    entry.count := (DATA ? combine[pick].count : 0);
    remove_entry(pick);

  case SCRUB_OVERDUE, SCRUB_IDLE:
    entry.valid := true;
    entry.kind  := SCRUB;
    entry.row   := scrub_row;
    entry.read  := read_row(scrub_row, single = 1);
    scrub_row   := (scrub_row + 1) % ROWS;
    scrub_due   := false;
    scrub_late  := false;

  case UPDATE_HEAD:
    head := updates.entry[0];
    dequeue_update();
    if head.mask = FULL then
      full_write(head);
    else
      entry.valid    := true;
      entry.kind     := RMW;
      entry.row      := head.row;
      entry.read     := read_row(head.row, single = 1);
      entry.version  := head.version;
      entry.mask     := head.mask;
      entry.observed := head.observed;
      entry.count    := take_counts(head.row, false);
      if !DATA then
        entry.count := 0;
        entry.mask  := PARTIAL;
      end;
      if head.mask = PARTIAL_COUNTER then
        expect_new_word(head.row);
      end;
    end;

  case LOOKUP:
    client := lookup_pick(lookup_0);
    if QUEUES then
      lookup := heads[client];
      heads[client] := 0;
      skipped := room_blocked_before(client);
      if FAIR_ROOM & skipped < CLIENTS then
        round_robin := skipped;
      else
        round_robin := (client + 1) % CLIENTS;
      end;
    else
      lookup := lookup_0;
    end;
    if COUNTING & lookup >= 2 then
      granted := lookup - 2;
      if DATA then
        if expected[granted] < COUNTER_MAX then
          expected[granted] := expected[granted] + 1;
        end;
      end;
      if SEEDED_FAULT != 2 & find_entry(granted) = ENTRIES & combine_count < ENTRIES then
        allocate_entry(granted);
      end;
    end;
    if OBSERVE = COUNT_ROOM & client = 0 then
      undefine wait;
    end;

  case IDLE:
  end;

  -- in-flight table, indexed by cycles to the write slot
  for k : 1..WRITE_OFFSET-1 do
    flight[k] := flight[k+1];
  end;
  undefine flight[WRITE_OFFSET];
  flight[WRITE_OFFSET].valid := false;
  if entry.valid then
    assert !row_in_flight(entry.row) "ownership: second writer enters the in-flight table";
    flight[WRITE_OFFSET] := entry;
  end;

  -- update arrival
  if update_code > 0 then
    update.row      := (update_code - 1) / MASKS;
    switch (update_code - 1) % MASKS
    case 0: update.mask := FULL;
    case 1: update.mask := PARTIAL;
    else    update.mask := PARTIAL_COUNTER;
    end;
    update.observed := observe = 1;
    if DATA then
      accepted[update.row] := (accepted[update.row] + 1) % VERSIONS;
      update.version := accepted[update.row];
    else
      update.version := 0;
    end;
  end;
  if !PORT then
    if update_code > 0 then
      enqueue_update(update);
    end;
  else
    -- queue write from the bank input register
    if bank_in.valid then
      enqueue_update(bank_in.update);
    end;
    bank_in := top_out;

    -- send from the skid head under a credit of its sub-bank
    undefine top_out;
    top_out.valid := false;
    if skid_count > 0 & credits > 0 & hold = 0 then
      top_out.valid  := true;
      top_out.update := skid[0];
      credits := credits - 1;
      if skid[0].observed & OBSERVE = SKID_HEAD then
        assert wait <= BOUND "update waits past its bound";
        observing := false;
        undefine wait;
      end;
      skid[0] := skid[1];
      undefine skid[1];
      skid_count := skid_count - 1;
    end;

    -- credit returned by the grant one edge earlier
    if credit_return then
      credits := credits + 1;
    end;
    credit_return := grant = UPDATE_HEAD;

    -- acceptance into the skid buffer
    if update_code > 0 then
      skid[skid_count] := update;
      skid_count := skid_count + 1;
      if update.observed then
        observing := true;
        if OBSERVE = ACCEPTANCE then
          wait := 0;
        end;
      end;
    end;
    if OBSERVE = SKID_HEAD & observing & isundefined(wait) & skid_count > 0 then
      if skid[0].observed then
        wait := 0;
      end;
    end;
  end;

  -- lookup arrivals
  if QUEUES then
    if lookup_0 > 0 then
      heads[0] := lookup_0;
      if OBSERVE = COUNT_ROOM & lookup_0 >= 2 then
        wait := 0;
      end;
    end;
    if lookup_1 > 0 then
      heads[1] := lookup_1;
    end;
    if lookup_2 > 0 then
      heads[2] := lookup_2;
    end;
  end;

  -- counts reach the combining buffer two edges after their grant
  arriving := count_pipe[2];
  count_pipe[2] := count_pipe[1];
  count_pipe[1] := granted;
  if arriving < ROWS then
    count_arrives(arriving);
  end;

  -- scrub interval
  if scrub_phase = SCRUB_INTERVAL - 1 then
    scrub_phase := 0;
    if scrub_due then
      scrub_late := true;
    else
      scrub_due := true;
    end;
  else
    scrub_phase := scrub_phase + 1;
  end;

  if DATA then
    normalize();
  end;
end;
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "ownership: one writer per row in flight"
  forall j : 1..WRITE_OFFSET do
    forall k : 1..WRITE_OFFSET do
      (j = k | !flight[j].valid | !flight[k].valid | flight[j].row != flight[k].row)
    end
  end;

invariant "combining buffer: one entry per row"
  forall i : entry_t do
    forall j : entry_t do
      (i = j | i >= combine_count | j >= combine_count | combine[i].row != combine[j].row)
    end
  end;

-- Once nothing is pending for a row, its counter holds every counted lookup
-- since the word was written, saturated.
invariant "count: counter differs from the counted lookups"
  !(DATA & COUNTING) |
  forall r : row_t do
    (counts_pending(r) |
     exists k : 1..WRITE_OFFSET do (flight[k].valid & flight[k].row = r & flight[k].kind != SCRUB) end |
     memory[r].counter = expected[r])
  end;
