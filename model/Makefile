# ============================================================================
# Makefile : sub-bank protocol model checks
# ============================================================================

BUILD   ?= ../build/model
THREADS ?= 2
LIMIT   ?= 300
CHECK    = BUILD=$(BUILD) THREADS=$(THREADS) LIMIT=$(LIMIT) ./check.sh

TIMED    = LOOKUP_QUEUES=false SCRUB_INTERVAL=8

.PHONY: model messages subbank timed seeded count count_timed count_port count_seeded

model: messages subbank timed seeded count count_timed count_port count_seeded

# message model
messages:
	$(CHECK) messages lmt_messages.m pass stuck

# pipeline model, lookup queues and output buffer
subbank:
	$(CHECK) subbank_lookups_offset2 lmt_subbank.m pass off WRITE_OFFSET=2
	$(CHECK) subbank_lookups_offset3 lmt_subbank.m pass off WRITE_OFFSET=3

# pipeline model, update wait bound under any lookup traffic
timed:
	$(CHECK) subbank_timed_offset2 lmt_subbank.m pass off WRITE_OFFSET=2 $(TIMED) UPDATE_WAIT=10
	$(CHECK) subbank_timed_offset3 lmt_subbank.m pass off WRITE_OFFSET=3 $(TIMED) UPDATE_WAIT=15

# Each check must also reject a known bad design, and each wait bound must be
# exact, so one cycle less must fail.
seeded:
	$(CHECK) messages_scrub_unowned lmt_messages.m "ownership" stuck SEEDED_FAULT=1
	$(CHECK) subbank_scrub_untracked lmt_subbank.m "ownership" off $(TIMED) UPDATE_WAIT=10 SEEDED_FAULT=1
	$(CHECK) subbank_writeback_delayed lmt_subbank.m "stale write-back" off $(TIMED) UPDATE_WAIT=10 SEEDED_FAULT=2
	$(CHECK) subbank_bound_offset2 lmt_subbank.m "update waits past its bound" off WRITE_OFFSET=2 $(TIMED) UPDATE_WAIT=9
	$(CHECK) subbank_bound_offset3 lmt_subbank.m "update waits past its bound" off WRITE_OFFSET=3 $(TIMED) UPDATE_WAIT=14

# ============================================================================
# Final revision: combining buffer, drain and counted lookups
# ============================================================================

COUNT    = lmt_subbank_count.m
DATA     = SCRUB_INTERVAL=4 ENTRIES=2
CONTROL  = DATA=false ERRORS=false COUNTER_MASKS=false ENTRY_MAX=1 AGES=0
PORT     = $(CONTROL) PORT=true
FAIR     = DATA=false ERRORS=false COUNTER_MASKS=false QUEUES=true OBSERVE=4 UPDATE_CODES=0 ENTRY_MAX=1

# counts, versions and saturation, with single errors or with counter masks
count:
	$(CHECK) count_data $(COUNT) pass off $(DATA) COUNTER_MASKS=false
	$(CHECK) count_masks $(COUNT) pass off $(DATA) ERRORS=false

# update, overdue scrub, counted lookup and pause bounds, each exact
count_timed:
	$(CHECK) count_update_18 $(COUNT) pass off $(CONTROL) OBSERVE=1 BOUND=18 ENTRIES=2 ROWS=3
	$(CHECK) count_update_18_three $(COUNT) pass off $(CONTROL) OBSERVE=1 BOUND=18 ENTRIES=3 ROWS=3
	$(CHECK) count_update_17 $(COUNT) "update waits past its bound" off $(CONTROL) OBSERVE=1 BOUND=17 ENTRIES=1
	$(CHECK) count_scrub_4 $(COUNT) pass off DATA=false ERRORS=false COUNTER_MASKS=false OBSERVE=6 BOUND=4 ENTRIES=2
	$(CHECK) count_scrub_3 $(COUNT) "overdue scrub read waits past its bound" off DATA=false ERRORS=false COUNTER_MASKS=false OBSERVE=6 BOUND=3 ENTRIES=2
	$(CHECK) count_room_7 $(COUNT) pass off $(FAIR) BOUND=7 ENTRIES=2 ROWS=3
	$(CHECK) count_room_7_one_entry $(COUNT) pass off $(FAIR) BOUND=7 ENTRIES=1
	$(CHECK) count_room_6_one_entry $(COUNT) "counted lookup passed over past its bound" off $(FAIR) BOUND=6 ENTRIES=1
	$(CHECK) count_pause_13 $(COUNT) pass off DATA=false ERRORS=false COUNTER_MASKS=false OBSERVE=5 SCRUB_INTERVAL=16 BOUND=13 ENTRIES=2
	$(CHECK) count_pause_12 $(COUNT) "counts still pending after the pause" off DATA=false ERRORS=false COUNTER_MASKS=false OBSERVE=5 SCRUB_INTERVAL=16 BOUND=12 ENTRIES=2

# update path from the port: wait at the head of the top's buffer, then
# acceptance to SRAM write behind a beat of another sub-bank held that long
count_port:
	$(CHECK) port_base_head_8 $(COUNT) pass off $(PORT) COUNTING=false OBSERVE=3 BOUND=8
	$(CHECK) port_base_head_7 $(COUNT) "update waits past its bound" off $(PORT) COUNTING=false OBSERVE=3 BOUND=7
	$(CHECK) port_base_visible_24 $(COUNT) pass off $(PORT) COUNTING=false OBSERVE=2 BOUND=24 HOLD=8
	$(CHECK) port_base_visible_23 $(COUNT) "update waits past its bound" off $(PORT) COUNTING=false OBSERVE=2 BOUND=23 HOLD=8
	$(CHECK) port_head_13 $(COUNT) pass off $(PORT) OBSERVE=3 BOUND=13 ENTRIES=2
	$(CHECK) port_head_12 $(COUNT) "update waits past its bound" off $(PORT) OBSERVE=3 BOUND=12 ENTRIES=1
	$(CHECK) port_visible_34 $(COUNT) pass off $(PORT) OBSERVE=2 BOUND=34 HOLD=13 ENTRIES=1
	$(CHECK) port_visible_34_two_entries $(COUNT) pass off $(PORT) OBSERVE=2 BOUND=34 ENTRIES=2
	$(CHECK) port_visible_33 $(COUNT) "update waits past its bound" off $(PORT) OBSERVE=2 BOUND=33 ENTRIES=1

# each rule of the final revision, broken once
count_seeded:
	$(CHECK) count_room_unchecked $(COUNT) "count lost" off $(DATA) COUNTER_MASKS=false SEEDED_FAULT=1
	$(CHECK) count_room_stored_only $(COUNT) "count lost" off $(DATA) COUNTER_MASKS=false SEEDED_FAULT=2
	$(CHECK) count_update_waits $(COUNT) "update waits past its bound" off $(CONTROL) OBSERVE=1 BOUND=18 ENTRIES=2 SEEDED_FAULT=3
	$(CHECK) count_drain_early $(COUNT) "count lost" off $(DATA) COUNTER_MASKS=false SEEDED_FAULT=4
	$(CHECK) count_full_update_keeps $(COUNT) "count:" off $(DATA) COUNTER_MASKS=false SEEDED_FAULT=5
	$(CHECK) count_drain_untracked $(COUNT) "ownership" off $(DATA) COUNTER_MASKS=false SEEDED_FAULT=6
	$(CHECK) count_counter_wraps $(COUNT) "count:" off $(DATA) COUNTER_MASKS=false SEEDED_FAULT=7
	$(CHECK) count_drain_over_scrub $(COUNT) "overdue scrub read waits past its bound" off DATA=false ERRORS=false COUNTER_MASKS=false OBSERVE=6 BOUND=4 ENTRIES=2 SCRUB_FIRST=false
	$(CHECK) count_room_unfair $(COUNT) "counted lookup passed over past its bound" off $(FAIR) BOUND=8 ENTRIES=2 ROWS=3 FAIR_ROOM=false
