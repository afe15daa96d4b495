-- ============================================================================
-- lmt_messages.m : sub-bank access messages, ownership and write order
-- ============================================================================

const
  ROWS         : 2;
  CLIENTS      : 2;
  UPDATE_DEPTH : 2;
  UPDATES      : 3;
  LOOKUPS      : 2;
  SCRUBS       : 2;
  ERRORS       : 2;
  SEEDED_FAULT : 0;

type
  row_t     : 0..ROWS-1;
  client_t  : 0..CLIENTS-1;
  version_t : 0..UPDATES;
  ecc_t     : enum { CLEAN, SINGLE, DOUBLE };
  owner_t   : enum { FREE, RMW, SCRUB };

  lookup_kind_t : enum { LOOKUP_NONE, LOOKUP_REQUEST, LOOKUP_RESPONSE };
  rmw_kind_t    : enum { RMW_NONE, RMW_READ, RMW_WRITE };
  scrub_kind_t  : enum { SCRUB_NONE, SCRUB_REQUEST, SCRUB_DATA, SCRUB_WRITE, SCRUB_RELEASE };

  -- one channel per client, per row for RMW, one for the scrubber
  lookup_channel_t : record
    kind    : lookup_kind_t;
    row     : row_t;
    version : version_t;
    ecc     : ecc_t;
  end;

  rmw_channel_t : record
    kind    : rmw_kind_t;
    version : version_t;
    base    : version_t;
    ecc     : ecc_t;
  end;

  scrub_channel_t : record
    kind    : scrub_kind_t;
    row     : row_t;
    version : version_t;
    ecc     : ecc_t;
  end;

  word_t : record
    version : version_t;
    ecc     : ecc_t;
  end;

  update_t : record
    row     : row_t;
    partial : boolean;
    version : version_t;
  end;

  client_state_t : record
    waiting : boolean;
    row     : row_t;
    floor   : version_t;
    left    : 0..LOOKUPS;
  end;

  scrubber_t : enum { SCRUBBER_IDLE, SCRUBBER_ASKED, SCRUBBER_READING };

var
  memory       : array [row_t] of word_t;
  owner        : array [row_t] of owner_t;
  accepted     : array [row_t] of version_t;
  queue        : array [0..UPDATE_DEPTH-1] of update_t;
  queue_count  : 0..UPDATE_DEPTH;
  updates_left : 0..UPDATES;
  clients      : array [client_t] of client_state_t;
  lookup_link  : array [client_t] of lookup_channel_t;
  rmw_link     : array [row_t] of rmw_channel_t;
  scrub_link   : scrub_channel_t;
  scrubber     : scrubber_t;
  scrub_row    : row_t;
  scrubs_left  : 0..SCRUBS;
  errors_left  : 0..ERRORS;

-- ============================================================================
-- Helpers
-- ============================================================================

function update_waiting(row : row_t) : boolean;
begin
  for k : 0..UPDATE_DEPTH-1 do
    if k < queue_count & queue[k].row = row then
      return true;
    end;
  end;
  return false;
end;

procedure dequeue_update();
begin
  for k : 0..UPDATE_DEPTH-2 do
    if k + 1 < queue_count then
      queue[k] := queue[k+1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure write_row(row : row_t; version : version_t; ecc : ecc_t);
begin
  memory[row].version := version;
  memory[row].ecc     := ecc;
end;

procedure clear_lookup(c : client_t);
begin
  undefine lookup_link[c];
  lookup_link[c].kind := LOOKUP_NONE;
end;

procedure clear_rmw(row : row_t);
begin
  undefine rmw_link[row];
  rmw_link[row].kind := RMW_NONE;
end;

procedure clear_scrub();
begin
  undefine scrub_link;
  scrub_link.kind := SCRUB_NONE;
end;

procedure scrub_done();
begin
  scrubber  := SCRUBBER_IDLE;
  scrub_row := (scrub_row + 1) % ROWS;
end;

function scrub_holds(row : row_t) : boolean;
begin
  return scrub_link.kind != SCRUB_NONE & scrub_link.kind != SCRUB_REQUEST & scrub_link.row = row;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
  for r : row_t do
    write_row(r, 0, CLEAN);
    owner[r]    := FREE;
    accepted[r] := 0;
    clear_rmw(r);
  end;
  undefine queue;
  queue_count  := 0;
  updates_left := UPDATES;
  for c : client_t do
    undefine clients[c];
    clients[c].waiting := false;
    clients[c].left    := LOOKUPS;
    clear_lookup(c);
  end;
  clear_scrub();
  scrubber    := SCRUBBER_IDLE;
  scrub_row   := 0;
  scrubs_left := SCRUBS;
  errors_left := ERRORS;
end;

-- ============================================================================
-- Requesters
-- ============================================================================

ruleset row : row_t; partial : boolean do
rule "update accepted"
  updates_left > 0 & queue_count < UPDATE_DEPTH
==>
begin
  accepted[row] := accepted[row] + 1;
  queue[queue_count].row     := row;
  queue[queue_count].partial := partial;
  queue[queue_count].version := accepted[row];
  queue_count  := queue_count + 1;
  updates_left := updates_left - 1;
end;
end;

ruleset c : client_t; row : row_t do
rule "lookup sent"
  !clients[c].waiting & clients[c].left > 0
==>
begin
  if lookup_link[c].kind != LOOKUP_NONE then
    error "lookup channel busy";
  end;
  clients[c].waiting := true;
  clients[c].row     := row;
  clients[c].floor   := memory[row].version;
  clients[c].left    := clients[c].left - 1;
  lookup_link[c].kind := LOOKUP_REQUEST;
  lookup_link[c].row  := row;
end;
end;

rule "scrub due"
  scrubber = SCRUBBER_IDLE & scrubs_left > 0
==>
begin
  if scrub_link.kind != SCRUB_NONE then
    error "scrub channel busy";
  end;
  scrubber    := SCRUBBER_ASKED;
  scrubs_left := scrubs_left - 1;
  scrub_link.kind := SCRUB_REQUEST;
  scrub_link.row  := scrub_row;
end;

ruleset row : row_t do
rule "bit error"
  errors_left > 0 & memory[row].ecc != DOUBLE
==>
begin
  errors_left := errors_left - 1;
  if memory[row].ecc = CLEAN then
    memory[row].ecc := SINGLE;
  else
    memory[row].ecc := DOUBLE;
  end;
end;
end;

-- ============================================================================
-- Sub-bank: update queue head
-- ============================================================================

rule "update head granted"
  queue_count > 0 & owner[queue[0].row] = FREE
==>
var head : update_t;
begin
  head := queue[0];
  dequeue_update();
  if head.partial then
    if rmw_link[head.row].kind != RMW_NONE then
      error "RMW channel busy";
    end;
    owner[head.row] := RMW;
    rmw_link[head.row].kind    := RMW_READ;
    rmw_link[head.row].version := head.version;
    rmw_link[head.row].base    := memory[head.row].version;
    rmw_link[head.row].ecc     := memory[head.row].ecc;
  else
    assert memory[head.row].version + 1 = head.version "order: full write not on its predecessor";
    write_row(head.row, head.version, CLEAN);
  end;
end;

-- ============================================================================
-- Lookup messages
-- ============================================================================

ruleset c : client_t do

-- lookups are never held by an owner
rule "lookup request"
  lookup_link[c].kind = LOOKUP_REQUEST
==>
begin
  lookup_link[c].kind    := LOOKUP_RESPONSE;
  lookup_link[c].version := memory[lookup_link[c].row].version;
  lookup_link[c].ecc     := memory[lookup_link[c].row].ecc;
end;

rule "lookup response"
  lookup_link[c].kind = LOOKUP_RESPONSE
==>
begin
  if !clients[c].waiting | clients[c].row != lookup_link[c].row then
    error "unexpected lookup response";
  end;
  assert lookup_link[c].version >= clients[c].floor
    "data: lookup returns a version older than one written before it was sent";
  assert lookup_link[c].version <= accepted[lookup_link[c].row]
    "data: lookup returns a version never accepted";
  clients[c].waiting := false;
  undefine clients[c].row;
  undefine clients[c].floor;
  clear_lookup(c);
end;

end;

-- ============================================================================
-- RMW messages
-- ============================================================================

ruleset row : row_t do

-- merge and encode, poison over an uncorrectable read
rule "RMW read data"
  rmw_link[row].kind = RMW_READ
==>
begin
  rmw_link[row].kind := RMW_WRITE;
  if rmw_link[row].ecc != DOUBLE then
    rmw_link[row].ecc := CLEAN;
  end;
end;

rule "RMW write slot"
  rmw_link[row].kind = RMW_WRITE
==>
begin
  if owner[row] != RMW then
    error "unexpected RMW write slot";
  end;
  assert rmw_link[row].base + 1 = rmw_link[row].version
    "lost update: RMW merged over a version other than its predecessor";
  assert memory[row].version = rmw_link[row].base
    "ownership: row written between RMW read and write slot";
  write_row(row, rmw_link[row].version, rmw_link[row].ecc);
  owner[row] := FREE;
  clear_rmw(row);
end;

end;

-- ============================================================================
-- Scrub messages
-- ============================================================================

rule "scrub request"
  scrub_link.kind = SCRUB_REQUEST & owner[scrub_link.row] = FREE
==>
begin
  -- fault 1: the scrub read takes no ownership of its row
  if SEEDED_FAULT != 1 then
    owner[scrub_link.row] := SCRUB;
  end;
  scrub_link.kind    := SCRUB_DATA;
  scrub_link.version := memory[scrub_link.row].version;
  scrub_link.ecc     := memory[scrub_link.row].ecc;
end;

rule "scrub data"
  scrub_link.kind = SCRUB_DATA
==>
begin
  if scrubber != SCRUBBER_ASKED then
    error "unexpected scrub data";
  end;
  scrubber := SCRUBBER_READING;
  if scrub_link.ecc = SINGLE then
    scrub_link.kind := SCRUB_WRITE;
  else
    scrub_link.kind := SCRUB_RELEASE;
    undefine scrub_link.version;
  end;
  undefine scrub_link.ecc;
end;

rule "scrub write-back"
  scrub_link.kind = SCRUB_WRITE
==>
begin
  if scrubber != SCRUBBER_READING | (SEEDED_FAULT != 1 & owner[scrub_link.row] != SCRUB) then
    error "unexpected scrub write-back";
  end;

  -- cancelled, never delayed, when an update to the row waits
  if !update_waiting(scrub_link.row) then
    assert memory[scrub_link.row].version = scrub_link.version
      "stale write-back: scrub writes over a newer version";
    write_row(scrub_link.row, scrub_link.version, CLEAN);
  end;
  if SEEDED_FAULT != 1 then
    owner[scrub_link.row] := FREE;
  end;
  scrub_done();
  clear_scrub();
end;

rule "scrub release"
  scrub_link.kind = SCRUB_RELEASE
==>
begin
  if scrubber != SCRUBBER_READING | (SEEDED_FAULT != 1 & owner[scrub_link.row] != SCRUB) then
    error "unexpected scrub release";
  end;
  if SEEDED_FAULT != 1 then
    owner[scrub_link.row] := FREE;
  end;
  scrub_done();
  clear_scrub();
end;

-- ============================================================================
-- Completion
-- ============================================================================

rule "quiescent"
  updates_left = 0 & queue_count = 0 & scrubs_left = 0 & scrubber = SCRUBBER_IDLE &
  forall r : row_t do owner[r] = FREE end &
  forall c : client_t do clients[c].left = 0 & !clients[c].waiting end
==>
begin
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "ownership: at most one writer holds a row"
  forall r : row_t do
    !(rmw_link[r].kind != RMW_NONE & scrub_holds(r))
  end;

invariant "order: the stored version never passes the accepted one"
  forall r : row_t do
    memory[r].version <= accepted[r]
  end;

invariant "completion: every accepted update is written when the queue drains"
  (updates_left = 0 & queue_count = 0 &
   forall r : row_t do rmw_link[r].kind = RMW_NONE end)
    -> forall r : row_t do memory[r].version = accepted[r] end;
