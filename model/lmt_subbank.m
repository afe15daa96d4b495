-- ============================================================================
-- lmt_subbank.m : sub-bank arbiter, in-flight table and queues per cycle
-- ============================================================================

const
  WRITE_OFFSET   : 2;
  ROWS           : 2;
  CLIENTS        : 2;
  CLIENT_DEPTH   : 1;
  UPDATE_DEPTH   : 2;
  BUFFER_SLOTS   : 2;
  SCRUB_INTERVAL : 4;
  VERSIONS       : 4;
  LOOKUP_QUEUES  : true;
  UPDATE_WAIT    : 16;
  SEEDED_FAULT   : 0;

type
  row_t     : 0..ROWS-1;
  client_t  : 0..CLIENTS-1;
  version_t : 0..VERSIONS-1;
  ecc_t     : enum { CLEAN, SINGLE, DOUBLE };
  kind_t    : enum { RMW, SCRUB };
  grant_t   : enum { IDLE, WRITE_SLOT, DELAYED_WRITE, SCRUB_OVERDUE, UPDATE_HEAD, LOOKUP, SCRUB_IDLE };

  word_t : record
    version : version_t;
    corrupt : boolean;
  end;

  read_t : record
    version : version_t;
    ecc     : ecc_t;
  end;

  update_t : record
    row      : row_t;
    partial  : boolean;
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
    observed : boolean;
  end;

  delayed_t : record
    valid   : boolean;
    row     : row_t;
    version : version_t;
  end;

var
  memory      : array [row_t] of word_t;
  accepted    : array [row_t] of version_t;
  lookups     : array [client_t] of 0..CLIENT_DEPTH;
  updates     : update_queue_t;
  flight      : array [1..WRITE_OFFSET] of flight_t;
  delayed     : delayed_t;
  round_robin : client_t;
  scrub_phase : 0..SCRUB_INTERVAL-1;
  scrub_due   : boolean;
  scrub_late  : boolean;
  scrub_row   : row_t;
  buffered    : 0..BUFFER_SLOTS;
  lookup_pipe : array [1..2] of boolean;
  observing   : boolean;
  wait        : 0..UPDATE_WAIT;

-- ============================================================================
-- Eligibility
-- ============================================================================

function row_in_flight(row : row_t) : boolean;
begin
  for k : 1..WRITE_OFFSET do
    if flight[k].valid & flight[k].row = row then
      -- fault 1: other writers ignore a scrub read in flight
      if !(SEEDED_FAULT = 1 & flight[k].kind = SCRUB) then
        return true;
      end;
    end;
  end;
  return false;
end;

function scrub_eligible() : boolean;
begin
  return scrub_due & !row_in_flight(scrub_row);
end;

function update_eligible() : boolean;
begin
  return updates.count > 0 & !row_in_flight(updates.entry[0].row);
end;

function buffer_free() : boolean;
var in_flight : 0..2;
begin
  in_flight := 0;
  for k : 1..2 do
    if lookup_pipe[k] then
      in_flight := in_flight + 1;
    end;
  end;
  return buffered + in_flight < BUFFER_SLOTS;
end;

function lookup_client() : 0..CLIENTS;
var c : client_t;
begin
  if !buffer_free() then
    return CLIENTS;
  end;
  for offset : 0..CLIENTS-1 do
    c := (round_robin + offset) % CLIENTS;
    if lookups[c] > 0 then
      return c;
    end;
  end;
  return CLIENTS;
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

-- reserved slot > overdue scrub > update head > lookups > idle scrub
-- Without lookup queues any cycle may carry an eligible lookup.
function arbitrate(lookup_ready : boolean) : grant_t;
begin
  if flight[1].valid then
    return WRITE_SLOT;
  end;
  if delayed.valid & !update_waiting(delayed.row) then
    return DELAYED_WRITE;
  end;
  if scrub_late & scrub_eligible() then
    return SCRUB_OVERDUE;
  end;
  if update_eligible() then
    return UPDATE_HEAD;
  end;
  if (LOOKUP_QUEUES & lookup_client() < CLIENTS) | (!LOOKUP_QUEUES & lookup_ready) then
    return LOOKUP;
  end;
  if scrub_eligible() then
    return SCRUB_IDLE;
  end;
  return IDLE;
end;

-- A single-bit error only matters at an edge that reads a row for a write.
function reads_row(lookup_ready : boolean) : boolean;
var grant : grant_t;
begin
  grant := arbitrate(lookup_ready);
  return grant = SCRUB_OVERDUE | grant = SCRUB_IDLE | (grant = UPDATE_HEAD & updates.entry[0].partial);
end;

-- ============================================================================
-- SRAM writes
-- ============================================================================

procedure write_row(row : row_t; version : version_t; corrupt : boolean);
begin
  memory[row].version := version;
  memory[row].corrupt := corrupt;
end;

-- A corrupt word decodes as uncorrectable, any other as clean or corrected.
function read_row(row : row_t; single : boolean) : read_t;
var result : read_t;
begin
  result.version := memory[row].version;
  if memory[row].corrupt then
    result.ecc := DOUBLE;
  elsif single then
    result.ecc := SINGLE;
  else
    result.ecc := CLEAN;
  end;
  return result;
end;

procedure retire(observed : boolean);
begin
  if observed then
    assert wait <= UPDATE_WAIT "liveness: update written past its bound";
    observing := false;
    undefine wait;
  end;
end;

procedure full_write(update : update_t);
begin
  retire(update.observed);
  assert !row_in_flight(update.row) "ownership: full write to a row in flight";
  assert memory[update.row].version = (update.version + VERSIONS - 1) % VERSIONS
    "order: full write not on its predecessor";
  write_row(update.row, update.version, false);
end;

procedure slot_write(entry : flight_t);
begin
  if entry.kind = RMW then
    retire(entry.observed);
    assert entry.read.version = (entry.version + VERSIONS - 1) % VERSIONS
      "lost update: RMW merged over a version other than its predecessor";
    assert memory[entry.row].version = entry.read.version
      "ownership: row written between RMW read and write slot";

    -- poison keeps an uncorrectable merge detectable
    if entry.read.ecc = DOUBLE then
      write_row(entry.row, entry.version, true);
    else
      write_row(entry.row, entry.version, false);
    end;
  else
    if entry.read.ecc = SINGLE then
      if update_waiting(entry.row) then
        -- fault 2: the write-back waits for the update to leave the queue
        if SEEDED_FAULT = 2 then
          delayed.valid   := true;
          delayed.row     := entry.row;
          delayed.version := entry.read.version;
        end;
      else
        assert memory[entry.row].version = entry.read.version
          "stale write-back: scrub writes over a newer version";
        write_row(entry.row, entry.read.version, false);
      end;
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

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
  for r : row_t do
    write_row(r, 0, false);
    accepted[r] := 0;
  end;
  for c : client_t do
    lookups[c] := 0;
  end;
  updates.count := 0;
  undefine updates.entry;
  for k : 1..WRITE_OFFSET do
    undefine flight[k];
    flight[k].valid := false;
  end;
  undefine delayed;
  delayed.valid := false;
  round_robin := 0;
  scrub_phase := 0;
  scrub_due   := true;
  scrub_late  := false;
  scrub_row   := 0;
  buffered    := 0;
  for k : 1..2 do
    lookup_pipe[k] := false;
  end;
  observing := false;
  undefine wait;
end;

-- ============================================================================
-- Version normalization
-- ============================================================================

-- Every check compares versions of one row, so each row's versions are kept
-- relative to the stored word to collapse equivalent states.
procedure normalize();
var base : version_t;
begin
  for r : row_t do
    base := memory[r].version;
    memory[r].version := 0;
    accepted[r] := (accepted[r] + VERSIONS - base) % VERSIONS;
    for k : 0..UPDATE_DEPTH-1 do
      if k < updates.count & updates.entry[k].row = r then
        updates.entry[k].version := (updates.entry[k].version + VERSIONS - base) % VERSIONS;
      end;
    end;
    for k : 1..WRITE_OFFSET do
      if flight[k].valid & flight[k].row = r then
        flight[k].read.version := (flight[k].read.version + VERSIONS - base) % VERSIONS;
        if flight[k].kind = RMW then
          flight[k].version := (flight[k].version + VERSIONS - base) % VERSIONS;
        end;
      end;
    end;
    if delayed.valid & delayed.row = r then
      delayed.version := (delayed.version + VERSIONS - base) % VERSIONS;
    end;
  end;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

-- Inputs: a lookup per client (or, without queues, an eligible lookup), an
-- update (0 none, 1 + 2*row + partial) with whether its wait is timed, a
-- double error arising on a row (ROWS for none), a single error seen by this
-- cycle's read, and a pop. Waits are timed only without lookup queues.
ruleset arrival_0 : boolean; arrival_1 : boolean; lookup_ready : boolean;
        update_code : 0..2*ROWS; observe : boolean; error_row : 0..ROWS;
        single : boolean; pop : boolean do
rule "edge"
  (!arrival_0 | (LOOKUP_QUEUES & lookups[0] < CLIENT_DEPTH)) &
  (!arrival_1 | (LOOKUP_QUEUES & lookups[1] < CLIENT_DEPTH)) &
  (!lookup_ready | !LOOKUP_QUEUES) &
  (update_code = 0 | updates.count < UPDATE_DEPTH) &
  (!observe | (!LOOKUP_QUEUES & update_code > 0 & !observing)) &
  (!single | reads_row(lookup_ready)) &
  (!pop | buffered > 0)
==>
var
  grant   : grant_t;
  client  : 0..CLIENTS;
  head    : update_t;
  entry   : flight_t;
  granted : boolean;
  row     : row_t;
begin
  undefine entry;
  entry.valid := false;
  granted := false;
  if observing then
    assert wait < UPDATE_WAIT "liveness: update waits past its bound";
    wait := wait + 1;
  end;
  grant := arbitrate(lookup_ready);

  -- grant
  switch grant
  case WRITE_SLOT:
    slot_write(flight[1]);

  case DELAYED_WRITE:
    assert memory[delayed.row].version = delayed.version
      "stale write-back: delayed scrub write over a newer version";
    write_row(delayed.row, delayed.version, false);
    undefine delayed;
    delayed.valid := false;

  case SCRUB_OVERDUE, SCRUB_IDLE:
    entry.valid := true;
    entry.kind  := SCRUB;
    entry.row   := scrub_row;
    entry.read  := read_row(scrub_row, single);
    scrub_row   := (scrub_row + 1) % ROWS;
    scrub_due   := false;
    scrub_late  := false;

  case UPDATE_HEAD:
    head := updates.entry[0];
    dequeue_update();
    if head.partial then
      entry.valid    := true;
      entry.kind     := RMW;
      entry.row      := head.row;
      entry.read     := read_row(head.row, single);
      entry.version  := head.version;
      entry.observed := head.observed;
    else
      full_write(head);
    end;

  case LOOKUP:
    if LOOKUP_QUEUES then
      client := lookup_client();
      lookups[client] := lookups[client] - 1;
      round_robin := (client + 1) % CLIENTS;
      granted := true;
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

  -- double bit error
  if error_row < ROWS then
    memory[error_row].corrupt := true;
  end;

  -- update arrival
  if update_code > 0 then
    row := (update_code - 1) / 2;
    accepted[row] := (accepted[row] + 1) % VERSIONS;
    updates.entry[updates.count].row      := row;
    updates.entry[updates.count].partial  := (update_code - 1) % 2 = 1;
    updates.entry[updates.count].version  := accepted[row];
    updates.entry[updates.count].observed := observe;
    updates.count := updates.count + 1;
    if observe then
      observing := true;
      wait := 0;
    end;
  end;

  -- lookup arrivals
  if arrival_0 then
    lookups[0] := lookups[0] + 1;
  end;
  if arrival_1 then
    lookups[1] := lookups[1] + 1;
  end;

  -- output buffer
  if lookup_pipe[2] then
    assert buffered < BUFFER_SLOTS | pop "output buffer overflow";
    buffered := buffered + 1;
  end;
  if pop then
    buffered := buffered - 1;
  end;
  lookup_pipe[2] := lookup_pipe[1];
  lookup_pipe[1] := granted;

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

  normalize();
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
