# ============================================================================
# Makefile : sub-bank protocol model checks
# ============================================================================

BUILD   ?= ../build/model
THREADS ?= 2
LIMIT   ?= 300
CHECK    = BUILD=$(BUILD) THREADS=$(THREADS) LIMIT=$(LIMIT) ./check.sh

TIMED    = LOOKUP_QUEUES=false SCRUB_INTERVAL=8

.PHONY: model messages subbank timed seeded

model: messages subbank timed seeded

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
