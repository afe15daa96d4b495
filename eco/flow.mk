# ============================================================================
# flow.mk : physical builds and sign-off of the final revision
# ============================================================================

# ----------------------------------------------------------------------------
# Tree of the final revision
# ----------------------------------------------------------------------------

# The final revision is built by the base's own rules and scripts in a copy
# of the flow with the patched RTL and a build folder of its own, so that no
# stage stamp of the base moves. Nothing here names a base file as a
# prerequisite, because make would then check, and could restart, the base.
FINAL_TREE        := build/final/tree
FINAL_BUILD       := $(FINAL_TREE)/build
FINAL_PATCHED_RTL ?= $(FINAL_RTL_DIR)
FINAL_THREADS     ?= $(THREADS)
FINAL_OPENROAD     = openroad -no_init -no_splash -threads $(FINAL_THREADS) -exit

# The final client is the base's routed client, since the patch leaves its
# RTL alone. Its files are copied into the tree, and the tree's make must
# never rebuild them, nor the tile's change-order database.
FINAL_CLIENT_FILES := final.odb final.def final.v final.spef final.gds synth.v \
                      views/lmt_client.lef views/lmt_client.gds views/lmt_client.latency \
                      views/lmt_client_SS.lib views/lmt_client_TT.lib views/lmt_client_FF.lib
FINAL_ELSEWHERE    := build/lmt_tile/5_eco.odb $(addprefix build/lmt_client/,$(FINAL_CLIENT_FILES))

final_make = $(MAKE) --no-print-directory -C $(FINAL_TREE) THREADS=$(FINAL_THREADS) WITH_FINAL=no \
  $(addprefix -o ,$(FINAL_ELSEWHERE))

.PHONY: final-tree final-bank final-tile final-views
# The final bank's own settings go after the base's in the tree's copy of
# its setup, and the final tile's fix-stage settings after the base's in
# its copy of flow/lmt_tile/fix.tcl, so that they win there and no base
# stamp moves. The copy is taken again first, so the settings are appended
# once.
final-tree: final-rtl | $(KIT_LIBS) build/kit/asap7.lyt
	@mkdir -p $(FINAL_BUILD)/lmt_client $(FINAL_BUILD)/lmt_tile
	rsync -a --delete Makefile flow constraints tb eco $(FINAL_TREE)/
	cat eco/final_bank_setup.tcl >> $(FINAL_TREE)/flow/lmt_bank/setup.tcl
	cat eco/final_tile_fix.tcl >> $(FINAL_TREE)/flow/lmt_tile/fix.tcl
	rsync -a --delete $(FINAL_PATCHED_RTL)/ $(FINAL_TREE)/rtl/
	ln -sfn ../../../kit $(FINAL_BUILD)/kit
	cd build/lmt_client && rsync -aR $(FINAL_CLIENT_FILES) $(abspath $(FINAL_BUILD))/lmt_client/

# ----------------------------------------------------------------------------
# Bank partition
# ----------------------------------------------------------------------------

# Synthesis of the patched RTL and every later stage, with the base's
# floorplan, so that outline, pins, SRAMs and grid come out as the base's.
final-bank: final-tree
	$(final_make) lmt_bank-views

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

# The change order starts from the base's routed tile and takes the final
# partitions' views. Its stamp hashes what the script reads, inside the tree.
FINAL_TILE           := $(FINAL_BUILD)/lmt_tile
FINAL_TILE_START     := build/lmt_tile/final.odb
FINAL_TILE_ECO_READS := eco/tile_eco.tcl flow/lib/kit.tcl flow/lib/openroad.tcl flow/lib/checks.tcl \
                        flow/lib/report.tcl flow/lmt_tile/setup.tcl flow/lmt_tile/clock.tcl \
                        constraints/lmt_tile.func.sdc \
                        $(foreach block,lmt_bank lmt_client,$(addprefix build/$(block)/views/$(block), \
                          .lef .latency _SS.lib _FF.lib))

$(FINAL_TILE)/tile_eco.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(FINAL_TILE_START) > $@.new && (cd $(FINAL_TREE) && sha256sum $(FINAL_TILE_ECO_READS)) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(FINAL_TILE)/5_eco.odb: $(FINAL_TILE)/tile_eco.inputs
	cd $(FINAL_TREE) && LEVEL=lmt_tile ECO_START=$(abspath $(FINAL_TILE_START)) \
	  $(FINAL_OPENROAD) -log build/lmt_tile/5_eco.log eco/tile_eco.tcl

# The sub-makes run one after another, because the change order reads the
# bank's views and the tile's final stage reads the change order.
# final-tile-only leaves the tree and the bank as they are, for make
# signoff, whose final bank is judged meanwhile.
.PHONY: final-tile-only
final-tile: final-bank
	$(MAKE) --no-print-directory final-tile-only

final-tile-only:
	$(MAKE) --no-print-directory $(FINAL_TILE)/5_eco.odb
	$(final_make) lmt_tile-views

final-views: final-tile

# ----------------------------------------------------------------------------
# Frozen floorplan
# ----------------------------------------------------------------------------

# Outline, rows, tracks, macros, supply grid and blockages of each final
# level against its base, which signoff's [frozen] table does not compare.
FINAL_CHECKS := build/final/checks

.PHONY: final-frozen final-frozen-fails
final-frozen:
	@mkdir -p $(FINAL_CHECKS)
	@status=0; \
	for level in $(LEVELS); do \
	  log=$(FINAL_CHECKS)/$${level}_frozen.log; \
	  LEVEL=$$level START=build/$$level/final.odb DATABASE=$(FINAL_BUILD)/$$level/final.odb \
	    openroad -no_init -no_splash -threads 1 -exit eco/check_frozen_floorplan.tcl > $$log 2>&1; \
	  code=$$?; \
	  grep -h -e '^check_frozen_floorplan: ' -e '^FROZEN' $$log; \
	  if [ $$code -ne 0 ] || ! grep -q "^FROZEN PASS: $$level" $$log; then \
	    status=1; \
	    grep -q '^FROZEN FAIL' $$log || echo "FROZEN FAIL: $$level: openroad exited $$code, see $$log"; \
	  fi; \
	done; \
	exit $$status

# $(1): case, $(2): start of the fault that the case must raise
define frozen_case
	@LEVEL=lmt_bank START=build/lmt_bank/final.odb DATABASE=$(FINAL_BUILD)/lmt_bank/final.odb \
	  CASE=tests/cases/$(1).tcl openroad -no_init -no_splash -threads 1 -exit eco/check_frozen_floorplan.tcl \
	  > $(FINAL_CHECKS)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(1): the check passed a bad input"; exit 1; fi; \
	if ! grep -q "^FROZEN FAIL: $(2)" $(FINAL_CHECKS)/$(1).log; then \
	  echo "$(1): the check failed without the fault '$(2)'"; exit 1; fi; \
	echo "$(1): rejected as expected: `grep -m1 '^FROZEN FAIL' $(FINAL_CHECKS)/$(1).log`"
endef

# Where the change order kept the routed tile, the final tile's database is
# the base's, and signoff's frozen check refuses to run on it ("frozen.start
# is the final layout itself"). This check stands in: after a kept change
# order, the final tile's database must equal the base's routed tile byte for
# byte, which keeps everything that the final tile's [frozen] table names.
# The swap and fix stages after it may still change flavours or buffers (in
# the eighth pass the swap stage made 3 cells faster), and the final tile
# then differs from the base's, and signoff's frozen check judges it, as after
# a repaired change order.
# FINAL_TILE_SAME_START names the base database, for the failing case.
FINAL_TILE_SAME_START ?= $(FINAL_TILE_START)
.PHONY: final-tile-same final-tile-same-fails
final-tile-same:
	@log=$(FINAL_TILE)/5_eco.log; \
	if ! grep -q "^change order: .*: the routed wires are kept$$" $$log; then \
	  if grep -q "^change order: .*: repair and route again$$" $$log; then \
	    echo "final-tile-same: the change order repaired the tile, so signoff's frozen check judges it"; exit 0; fi; \
	  echo "FINAL TILE SAME FAIL: $$log has no line of the change order's decision"; exit 1; fi; \
	if ! cmp -s $(FINAL_TILE)/5_eco.odb $(FINAL_TILE_SAME_START); then \
	  echo "FINAL TILE SAME FAIL: the change order kept the routed tile, but $(FINAL_TILE)/5_eco.odb differs from $(FINAL_TILE_SAME_START)"; exit 1; fi; \
	if cmp -s $(FINAL_TILE)/final.odb $(FINAL_TILE_SAME_START); then \
	  echo "FINAL TILE SAME PASS: $(FINAL_TILE)/final.odb equals $(FINAL_TILE_SAME_START) byte for byte"; \
	else \
	  echo "FINAL TILE SAME PASS: the change order's $(FINAL_TILE)/5_eco.odb equals $(FINAL_TILE_SAME_START) byte for byte; the later stages changed the tile, so signoff's frozen check judges $(FINAL_TILE)/final.odb"; fi

# The check must refuse a final tile compared with another database.
final-tile-same-fails:
	@$(MAKE) --no-print-directory final-tile-same FINAL_TILE_SAME_START=build/lmt_client/final.odb \
	  > $(FINAL_CHECKS)/final_tile_same_other.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "final_tile_same_other: the check passed another database"; exit 1; fi; \
	if ! grep -q "^FINAL TILE SAME FAIL: the change order kept" $(FINAL_CHECKS)/final_tile_same_other.log; then \
	  echo "final_tile_same_other: the check failed without the fault"; exit 1; fi; \
	echo "final_tile_same_other: rejected as expected"

# Each case spoils the final bank's database in the session, and the check
# must fail on exactly that fault.
final-frozen-fails:
	@mkdir -p $(FINAL_CHECKS)
	$(call frozen_case,final_frozen_sram_moved,macros: 1 of 4 base items differ)
	$(call frozen_case,final_frozen_strap_added,grid: 0 of .* base items differ, 1 new)

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

# The partitions are judged before the tile, whose levels check reads their
# verdicts, and every step runs even when an earlier one fails.
.PHONY: final-signoff final-scripts final-targets-ir final-handoff
final-signoff: final-views
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/final/$$level.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) --no-print-directory final-scripts || status=1; \
	if [ $$status -ne 0 ]; then echo "make final-signoff: at least one level or script failed"; fi; \
	exit $$status

# The project's own scripts on the final files: flat timing, scan shift, the
# layout targets (the bank's utilization bar of the final netlist), the
# frozen floorplan, the kept final tile (final-tile-same) and the IR sum.
final-scripts:
	@status=0; \
	$(MAKE) --no-print-directory flat-sta FLAT_INPUTS=$(FINAL_BUILD) FLAT_TREE=$(FINAL_TREE) FLAT_OUT=build/final/flat_sta || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_BUILD=build/final/scan_sim SCAN_TILE=$(FINAL_TILE)/final.v \
	  SCAN_BANK=$(FINAL_BUILD)/lmt_bank/final.v SCAN_CLIENT=$(FINAL_BUILD)/lmt_client/final.v || status=1; \
	$(final_make) -k REVISION=final $(addsuffix -targets,$(LEVELS)) || status=1; \
	$(MAKE) --no-print-directory final-frozen || status=1; \
	$(MAKE) --no-print-directory final-tile-same || status=1; \
	$(MAKE) --no-print-directory final-targets-ir || status=1; \
	exit $$status

final-targets-ir:
	$(PYTHON_EXE) flow/check_ir.py --revision final --reports build/signoff

# The final views go to a folder beside the base's, written and checked in
# the tree, so that the tile is timed with the final bank's Liberty.
final-handoff: final-views
	$(final_make) handoff HANDOFF=$(abspath $(HANDOFF))_final

# The change order must stop on a partition abstract that is not the one in
# the routed tile. The case spoils the tile's copy in the session, and the
# run ends after the comparison.
.PHONY: final-eco-fails
final-eco-fails:
	@mkdir -p $(FINAL_CHECKS)
	@cd $(FINAL_TREE) && LEVEL=lmt_tile ECO_START=$(abspath $(FINAL_TILE_START)) ECO_STOP=abstracts \
	  ECO_CASE=$(abspath tests/cases/final_eco_abstract_changed.tcl) $(FINAL_OPENROAD) eco/tile_eco.tcl \
	  > $(abspath $(FINAL_CHECKS))/final_eco_abstract_changed.log 2>&1; \
	status=$$?; \
	log=$(abspath $(FINAL_CHECKS))/final_eco_abstract_changed.log; \
	if [ $$status -eq 0 ]; then echo "final_eco_abstract_changed: the change order took a changed abstract"; exit 1; fi; \
	if ! grep -q "^Error: the abstract build/lmt_bank/views/lmt_bank.lef is not the one" $$log; then \
	  echo "final_eco_abstract_changed: the change order stopped without the fault"; exit 1; fi; \
	echo "final_eco_abstract_changed: rejected as expected: `grep -m1 '^abstract: lmt_bank' $$log`"
