# ============================================================================
# Makefile : synthesis and physical design of every level
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DELETE_ON_ERROR:

LEVELS         := lmt_bank lmt_client lmt_tile
THREADS        := 8

KIT_DIR        := $(FLOW_HOME)/platforms/asap7
# The kit carries a second, later FF view of the RVT SIMPLE cells. The views of
# 211120 are used at every corner, as for SS and TT.
KIT_ZIPPED     := $(filter-out %_250407.lib.gz,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_*.lib.gz))
KIT_PLAIN      := $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib)
KIT_LIBS       := $(patsubst $(KIT_DIR)/lib/NLDM/%.lib.gz,build/kit/%.lib,$(KIT_ZIPPED)) \
                  $(patsubst $(KIT_DIR)/lib/NLDM/%.lib,build/kit/%.lib,$(KIT_PLAIN))

RTL            := $(sort $(wildcard rtl/*.sv))
FLOW_LIB       := flow/lib/kit.tcl flow/lib/openroad.tcl
YOSYS          := yosys
PYTHON_EXE     ?= python3
OPENROAD       := openroad -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns only when the hash of its inputs changes: the stamp file is
# rewritten, and its date moves, only then.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

build/kit/%.lib: $(KIT_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

build/kit/%.lib: $(KIT_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# Routed database and parasitics that the target check reads, and the
# revision whose utilization bar applies
targets_database   = build/$(1)/final.odb
targets_parasitics = build/$(1)/final.spef
REVISION          ?= base

# $(1): level, $(2): abstracts of the hardened blocks that the level
# places on, $(3): those that its tree and routing use, $(4): the stage
# whose database the final stage reads
define level_rules

build/$(1)/synth.inputs: $(RTL) flow/lib/synth.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl FORCE
	$$(hash_inputs)

build/$(1)/1_synth.v: build/$(1)/synth.inputs | $(KIT_LIBS)
	LEVEL=$(1) $(YOSYS) -q -l build/$(1)/1_synth.log -c flow/lib/synth.tcl
	cp build/$(1)/1_synth.v build/$(1)/synth.v

build/$(1)/floorplan.inputs: build/$(1)/1_synth.v $(FLOW_LIB) flow/lib/floorplan.tcl \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/scan/swap.tcl \
    constraints/$(1).func.sdc $(2) FORCE
	$$(hash_inputs)

build/$(1)/2_floorplan.odb: build/$(1)/floorplan.inputs
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/2_floorplan.log flow/lib/floorplan.tcl

build/$(1)/place.inputs: build/$(1)/2_floorplan.odb $(FLOW_LIB) flow/lib/place.tcl $(2:.lef=.latency) \
    flow/lib/checks.tcl flow/scan/stitch.tcl flow/scan/trace.tcl flow/$(1)/setup.tcl constraints/$(1).func.sdc FORCE
	$$(hash_inputs)

build/$(1)/3_place.odb: build/$(1)/place.inputs
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/3_place.log flow/lib/place.tcl

build/$(1)/cts.inputs: build/$(1)/3_place.odb $(FLOW_LIB) flow/lib/cts.tcl flow/lib/spine.tcl flow/lib/clock_branches.tcl flow/lib/checks.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1).func.sdc $(3) FORCE
	$$(hash_inputs)

build/$(1)/4_cts.odb: build/$(1)/cts.inputs | $(KIT_LIBS)
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/4_cts.log flow/lib/cts.tcl

build/$(1)/route.inputs: build/$(1)/4_cts.odb $(FLOW_LIB) flow/lib/route.tcl flow/$(1)/setup.tcl \
    flow/$(1)/clock.tcl constraints/$(1).func.sdc FORCE
	$$(hash_inputs)

build/$(1)/5_route.odb: build/$(1)/route.inputs
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/5_route.log flow/lib/route.tcl

build/$(1)/eco.inputs: build/$(1)/5_route.odb $(FLOW_LIB) flow/lib/eco.tcl flow/lib/clock_branches.tcl flow/lib/report.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl constraints/$(1).func.sdc FORCE
	$$(hash_inputs)

build/$(1)/5_eco.odb: build/$(1)/eco.inputs
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/5_eco.log flow/lib/eco.tcl

build/$(1)/swap.inputs: build/$(1)/5_eco.odb $(FLOW_LIB) flow/lib/swap.tcl flow/lib/checks.tcl flow/lib/report.tcl \
    flow/$(1)/setup.tcl constraints/$(1).func.sdc FORCE
	$$(hash_inputs)

build/$(1)/5_swap.odb: build/$(1)/swap.inputs
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/5_swap.log flow/lib/swap.tcl

build/$(1)/final.inputs: build/$(1)/$(4).odb $(FLOW_LIB) flow/lib/final.tcl flow/lib/gds.py \
    constraints/$(1).func.sdc $(3:.lef=.gds) FORCE
	$$(hash_inputs)

build/$(1)/final.odb: build/$(1)/final.inputs
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/6_final.log flow/lib/final.tcl

build/$(1)/final.gds: build/$(1)/final.odb build/kit/asap7.lyt
	$(PYTHON_EXE) flow/lib/gds.py build/kit/asap7.lyt build/$(1)/final.def $$@ $(1) \
	  --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef \
	    $(KIT_DIR)/lef/fakeram_256x128.lef $(3) \
	  --gds $(KIT_DIR)/gds/asap7sc7p5t_28_*_220121a.gds $(3:.lef=.gds)

build/$(1)/views/$(1).lef: build/$(1)/final.odb flow/lib/views.tcl
	for corner in SS TT FF; do \
	  LEVEL=$(1) CORNER=$$$$corner $(OPENROAD) -log build/$(1)/views_$$$$corner.log flow/lib/views.tcl || exit 1; \
	done

build/$(1)/views/$(1).latency build/$(1)/views/$(1)_SS.lib build/$(1)/views/$(1)_TT.lib \
    build/$(1)/views/$(1)_FF.lib: build/$(1)/views/$(1).lef

# What the timing view leaves out of the derates, port by port
# (flow/lib/derate.tcl), for the fix stage of the level above.
build/$(1)/views/$(1)_SS.derate: build/$(1)/final.odb flow/lib/derate.tcl
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/derate.log flow/lib/derate.tcl

build/$(1)/views/$(1).gds: build/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/4_groute.guide: build/$(1)/3_place.odb flow/lib/global_route.tcl
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/4_groute.log flow/lib/global_route.tcl

build/$(1)/3_place.png: build/$(1)/3_place.odb flow/lib/image.py
	$(PYTHON_EXE) flow/lib/image.py build/$(1)/3_place.def $$@ $(2)

build/$(1)/routed.png: build/$(1)/final.odb flow/lib/image.py
	$(PYTHON_EXE) flow/lib/image.py build/$(1)/final.def $$@ $(3)

build/$(1)/abstract.inputs: build/$(1)/3_place.odb flow/lib/abstract.tcl \
    constraints/$(1).func.sdc FORCE
	$$(hash_inputs)

build/$(1)/$(1).lef: build/$(1)/abstract.inputs
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/abstract.log flow/lib/abstract.tcl

build/$(1)/$(1).latency build/$(1)/$(1).lib: build/$(1)/$(1).lef

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-groute $(1)-image $(1)-routed-image $(1)-abstract $(1)-check $(1)-early
.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-gds $(1)-views
$(1)-cts:       build/$(1)/4_cts.odb
$(1)-route:     build/$(1)/5_route.odb
$(1)-final:     build/$(1)/final.odb build/$(1)/final.gds
$(1)-gds:       build/$(1)/final.gds
$(1)-views:     build/$(1)/views/$(1).lef build/$(1)/views/$(1).gds
$(1)-synth:     build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-place:     build/$(1)/3_place.odb
$(1)-groute:    build/$(1)/4_groute.guide
$(1)-image:     build/$(1)/3_place.png
$(1)-routed-image: build/$(1)/routed.png
$(1)-abstract:  build/$(1)/$(1).lef

$(1)-check: build/$(1)/3_place.odb
	LEVEL=$(1) DATABASE=build/$(1)/3_place.odb $(OPENROAD) -log build/$(1)/check_floorplan.log \
	  flow/check_floorplan.tcl

$(1)-early: build/$(1)/3_place.odb
	signoff run signoff/$(1).toml --early build/$(1)/3_place.odb

.PHONY: $(1)-targets
$(1)-targets: $(call targets_database,$(1))
	@mkdir -p build/layout_checks
	LEVEL=$(1) DATABASE=$(call targets_database,$(1)) PARASITICS=$(call targets_parasitics,$(1)) \
	  REVISION=$(REVISION) $(OPENROAD) -log build/layout_checks/$(1)_targets.log flow/check_targets.tcl

endef

# The tile reads the partitions' routed views at every stage.
ROUTED_VIEWS   := build/lmt_bank/views/lmt_bank.lef build/lmt_client/views/lmt_client.lef

$(eval $(call level_rules,lmt_bank,,,5_swap))
$(eval $(call level_rules,lmt_client,,,5_swap))
$(eval $(call level_rules,lmt_tile,$(ROUTED_VIEWS),$(ROUTED_VIEWS),5_fix))

# The order in which the tile's error stage fills its rows
build/lmt_tile/floorplan.inputs: flow/lmt_tile/error_stage.tcl

# Last fixes on the routed tile (flow/lib/fix.tcl): a buffer on each net
# over the slew bar, routed with every other wire held
# (flow/lib/fix_route.py), a faster flavour for the delay chain of a port
# register too far after the mean clock arrival, and for the top cells of
# paths into partition inputs under their margin. Route and check
# (flow/lib/fix_check.tcl) repeat while the check finds design-rule markers
# on the routed nets. With nothing over the bars the swap stage's database
# passes on unchanged (fix.tcl copies it).
build/lmt_tile/fix.inputs: build/lmt_tile/5_swap.odb build/lmt_tile/5_eco.spef $(FLOW_LIB) \
    flow/lib/fix.tcl flow/lib/fix_route.py flow/lib/fix_check.tcl flow/lib/report.tcl \
    flow/lmt_tile/setup.tcl flow/lmt_tile/fix.tcl constraints/lmt_tile.func.sdc $(ROUTED_VIEWS) \
    $(ROUTED_VIEWS:.lef=_SS.derate) FORCE
	$(hash_inputs)

# The eco stage writes the round's extraction beside its database.
build/lmt_tile/5_eco.spef: build/lmt_tile/5_eco.odb
	@test -s $@ || { echo "$@ was not written by the eco stage"; exit 1; }

build/lmt_tile/5_fix.odb: build/lmt_tile/fix.inputs
	LEVEL=lmt_tile $(OPENROAD) -log build/lmt_tile/5_fix_edit.log flow/lib/fix.tcl
	rm -f build/lmt_tile/5_fix.blocks
	if [ -s build/lmt_tile/5_fix.nets ]; then \
	  for pass in 1 2 3 4 5 6; do \
	    LEVEL=lmt_tile openroad -python -no_splash flow/lib/fix_route.py > build/lmt_tile/5_fix_route_$$pass.log 2>&1 || \
	      { tail -5 build/lmt_tile/5_fix_route_$$pass.log; exit 1; }; \
	    LEVEL=lmt_tile $(OPENROAD) -log build/lmt_tile/5_fix_check_$$pass.log flow/lib/fix_check.tcl && exit 0; \
	    [ $$? -eq 3 ] || exit 1; \
	  done; \
	  echo "fix stage: markers on routed nets after six passes"; rm -f $@; exit 1; \
	fi

# Run-time technology file for KLayout, with the LEF list cleared, since the
# stream-out names every LEF itself.
build/kit/asap7.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed -e 's|<base-path>.*</base-path>|<base-path>$(KIT_DIR)/KLayout/</base-path>|' \
	    -e 's|<lef-files>.*</lef-files>||' $< > $@

# ----------------------------------------------------------------------------
# Whole flow and checks
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place images routed-images check check-fails ci clean
synth:     $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
place:     $(addsuffix -place,$(LEVELS))
images:    $(addsuffix -image,$(LEVELS))
routed-images: $(addsuffix -routed-image,$(LEVELS))
check:     $(addsuffix -check,$(LEVELS))

# The floorplan check must reject a placed bank with a wrong SRAM orientation
# and a pin moved off its edge.
check-fails: build/lmt_bank/3_place.odb
	LEVEL=lmt_bank DATABASE=build/lmt_bank/3_place.odb CASE=tests/cases/lmt_bank_bad_floorplan.tcl \
	  $(OPENROAD) -log build/lmt_bank/check_floorplan_bad.log flow/check_floorplan.tcl; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "check_floorplan passed a bad floorplan"; exit 1; fi; \
	echo "check_floorplan rejected the bad floorplan as expected"

# ----------------------------------------------------------------------------
# Targets that signoff does not measure
# ----------------------------------------------------------------------------

.PHONY: targets targets-ir targets-fails
targets: $(addsuffix -targets,$(LEVELS)) targets-ir

# The drops come from the sign-off runs of every level.
targets-ir:
	$(PYTHON_EXE) flow/check_ir.py --reports build/signoff

# $(1): log name, $(2): start of the fault that the case must raise
define expect_fault
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(1): the check passed a bad input"; exit 1; fi; \
	if ! grep -q "^TARGETS FAIL: $(2)" build/layout_checks/$(1).log; then \
	  echo "$(1): the check failed without the fault '$(2)'"; exit 1; fi; \
	echo "$(1): rejected as expected"
endef

# $(1): level, $(2): case, $(3): fault
define target_case
	@LEVEL=$(1) DATABASE=$(call targets_database,$(1)) PARASITICS=$(call targets_parasitics,$(1)) \
	  CASE=tests/cases/$(2).tcl $(OPENROAD) flow/check_targets.tcl > build/layout_checks/$(2).log 2>&1; \
	$(call expect_fault,$(2),$(3))
endef

# $(1): folder of reports, $(2): fault, $(3): options of the check
define ir_case
	@$(PYTHON_EXE) flow/check_ir.py --reports tests/cases/$(1) $(3) > build/layout_checks/$(1).log 2>&1; \
	$(call expect_fault,$(1),$(2))
endef

# Every case plants one fault in a routed database or in the sign-off
# reports, and the check must fail on exactly that fault.
targets-fails: $(foreach level,$(LEVELS),$(call targets_database,$(level)))
	@mkdir -p build/layout_checks
	$(call target_case,lmt_bank,lmt_bank_low_utilization,utilization: )
	$(call target_case,lmt_bank,lmt_bank_slvt_heavy,slvt: )
	$(call target_case,lmt_bank,lmt_bank_pin_off_edge,pins: port rsp_data\[0\] is on the top edge)
	$(call target_case,lmt_bank,lmt_bank_clock_on_port,clocks: clk has no tree since 1 of)
	$(call target_case,lmt_tile,lmt_tile_wide_channel,channels: u_bank2 to u_bank3)
	$(call target_case,lmt_tile,lmt_tile_cell_in_keepout,keepout-cells: )
	$(call target_case,lmt_tile,lmt_tile_wire_in_keepout,keepout-wires: .*case_keepout_wire (M3 M4))
	$(call target_case,lmt_tile,lmt_tile_strap_in_keepout,keepout-supply: .*VDD (M5))
	$(call target_case,lmt_tile,lmt_tile_pin_outside_eighth,pins: port lk_req_valid\[0\] of client 0)
	$(call ir_case,ir_over_limit,ir: lmt_bank: the drop of VDD adds up to)
	$(call ir_case,ir_missing_rail,ir: lmt_tile: .* has no drop of VSS)
	$(call ir_case,ir_final_over_limit,ir: lmt_client_final: the drop of VSS adds up to,--revision final)
	$(call ir_case,ir_final_base_run,ir: lmt_bank_final: .* is the report of 'lmt_bank',--revision final)

# ----------------------------------------------------------------------------
# Verification outside the flow
# ----------------------------------------------------------------------------

include tb/tb.mk
include tb/scan.mk
include tb/formal.mk
include eco/eco.mk
include eco/flow.mk

.PHONY: model
model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Bench through signoff on every level, the flow through global placement of
# the bank with its stage checks, the floorplan check and its rejected case,
# and the early sign-off of every level. Coverage and mutants run at the tile,
# whose RTL holds the modules of every level.
SIGNOFF_CORES  := 4

.PHONY: ci ci-bench ci-early
ci-bench:
	signoff run signoff/lmt_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/ci/lmt_tile
	signoff run signoff/lmt_bank.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/ci/lmt_bank
	signoff run signoff/lmt_client.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/ci/lmt_client

ci-early: build/lmt_bank/3_place.odb build/lmt_client/1_synth.v build/lmt_tile/1_synth.v
	signoff run signoff/lmt_bank.toml --early build/lmt_bank/3_place.odb -j $(SIGNOFF_CORES) --out build/ci/lmt_bank.early
	signoff run signoff/lmt_client.toml --early build/lmt_client/1_synth.v -j $(SIGNOFF_CORES) --out build/ci/lmt_client.early
	signoff run signoff/lmt_tile.toml --early build/lmt_tile/1_synth.v -j $(SIGNOFF_CORES) --out build/ci/lmt_tile.early

ci: ci-bench lmt_bank-place lmt_bank-check check-fails ci-early xcheck formal formal-fails

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

# Every level is rebuilt as far as its GDS and views, then judged whole. Each
# step below records its exit status under $(SIGNOFF_STATUS) and never stops
# make, so every step runs even when an earlier one fails, and the signoff
# target then fails if any step did. Under make -j the steps that need no
# other run side by side: the partitions' sign-offs and the final bank beside
# the base tile's stages, the base's scripts beside the final tile. A tile is
# judged after its partitions, because its levels check reads their verdicts,
# and the IR sums after every level of their revision. Run one after another,
# the steps take longer than a working day on one machine (run record Tenth
# Pass); make -k -j3 signoff keeps three going and runs every step it can.
SIGNOFF_JOBS   := 8
SIGNOFF_STATUS := build/signoff_status

# The final revision follows the base, built and judged in a tree of its own
# by the rules of eco/flow.mk, whose make runs these rules with WITH_FINAL=no.
WITH_FINAL     ?= yes

BASE_FILES     := $(foreach level,$(LEVELS),build/$(level)/final.gds build/$(level)/views/$(level).lef)

# $(1): step, $(2): command
define signoff_step
	@mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/$(1)
	@echo "signoff step $(1): started at `date -u +%FT%T`"
	@$(2); code=$$?; echo $$code > $(SIGNOFF_STATUS)/$(1); \
	  echo "signoff step $(1): exit $$code at `date -u +%FT%T`"
endef

BASE_STEPS     := lmt_bank lmt_client lmt_tile flat-sta scan-sim targets
FINAL_STEPS    := final-bank final-lmt_bank final-lmt_client final-tile final-lmt_tile final-scripts
SIGNOFF_STEPS  := $(BASE_STEPS) $(if $(filter yes,$(WITH_FINAL)),$(FINAL_STEPS))

.PHONY: signoff handoff $(addprefix signoff-,$(SIGNOFF_STEPS))
# The project's own scripts follow the levels: flat timing, scan shift and
# the targets that the command does not measure. The levels' files come
# first, so that make -j gives a free job to the next stage of the tile, the
# longest chain, before any step.
signoff: $(BASE_FILES) $(addprefix signoff-,$(SIGNOFF_STEPS))
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  code=`cat $(SIGNOFF_STATUS)/$$step 2>/dev/null`; \
	  printf 'signoff step %-16s exit %s\n' $$step "$${code:-none}"; \
	  [ "$$code" = 0 ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "make signoff: at least one level or script failed"; fi; \
	exit $$status

signoff-lmt_bank: build/lmt_bank/final.gds build/lmt_bank/views/lmt_bank.lef
	$(call signoff_step,lmt_bank,signoff run signoff/lmt_bank.toml -j $(SIGNOFF_JOBS))

signoff-lmt_client: build/lmt_client/final.gds build/lmt_client/views/lmt_client.lef
	$(call signoff_step,lmt_client,signoff run signoff/lmt_client.toml -j $(SIGNOFF_JOBS))

signoff-lmt_tile: build/lmt_tile/final.gds build/lmt_tile/views/lmt_tile.lef | signoff-lmt_bank signoff-lmt_client
	$(call signoff_step,lmt_tile,signoff run signoff/lmt_tile.toml -j $(SIGNOFF_JOBS))

signoff-flat-sta: $(BASE_FILES)
	$(call signoff_step,flat-sta,$(MAKE) --no-print-directory flat-sta)

signoff-scan-sim: $(BASE_FILES)
	$(call signoff_step,scan-sim,$(MAKE) --no-print-directory scan-sim)

signoff-targets: $(BASE_FILES) | signoff-lmt_bank signoff-lmt_client signoff-lmt_tile
	$(call signoff_step,targets,$(MAKE) --no-print-directory targets)

# The final tree takes the base's routed client, and the final tile starts
# from the base's routed tile. Only these steps touch the tree, one after
# another, since the tree's copy of the flow is taken again by final-tree.
signoff-final-bank: build/lmt_client/final.gds build/lmt_client/views/lmt_client.lef \
    build/lmt_client/views/lmt_client.gds
	$(call signoff_step,final-bank,$(MAKE) --no-print-directory final-bank)

signoff-final-lmt_bank: | signoff-final-bank
	$(call signoff_step,final-lmt_bank,signoff run signoff/final/lmt_bank.toml -j $(SIGNOFF_JOBS))

signoff-final-lmt_client: | signoff-final-bank
	$(call signoff_step,final-lmt_client,signoff run signoff/final/lmt_client.toml -j $(SIGNOFF_JOBS))

signoff-final-tile: build/lmt_tile/final.gds | signoff-final-bank
	$(call signoff_step,final-tile,$(MAKE) --no-print-directory final-tile-only)

signoff-final-lmt_tile: | signoff-final-tile signoff-final-lmt_bank signoff-final-lmt_client
	$(call signoff_step,final-lmt_tile,signoff run signoff/final/lmt_tile.toml -j $(SIGNOFF_JOBS))

signoff-final-scripts: | signoff-final-lmt_tile signoff-final-lmt_bank signoff-final-lmt_client
	$(call signoff_step,final-scripts,$(MAKE) --no-print-directory final-scripts)

# Flat timing of a level with its partitions' netlists and parasitics, one
# session for each mode and corner. FLAT_SOURCE=signoff reads the layout and
# parasitics of the last sign-off run of every level instead of the flow's
# final files. The inputs are read where they are and never rebuilt.
FLAT_LEVEL     ?= lmt_tile
FLAT_SOURCE    ?= flow
FLAT_INPUTS    ?= build
FLAT_MODES     ?= func shift
FLAT_CORNERS   ?= SS TT FF
FLAT_OUT       ?= build/flat_sta
FLAT_SDC_DIR    = $(FLAT_OUT)/constraints
FLAT_THREADS   := 4
STA            := sta -no_init -no_splash -exit

# Folder whose flow/lib, setup and build/LEVEL/views write the constraints of
# each session (flow/flat_sdc.tcl of this checkout, since a tree's copy of the
# flow may predate it): the port budgets count from the register
# nearest the mean clock arrival among the level's own registers, found at
# the session's corner with the partitions as views, as sign-off finds it,
# and named in the file that flat timing reads.
FLAT_TREE      ?= .

# Drivers of a loaded net that may lack parasitics
FLAT_UNANNOTATED_LIMIT ?= 0

# The kit's clock gates pass the falling edge under a condition on ENA and
# SE, which OpenSTA takes as false when shift holds the scan enable, so that
# no clock leaves a gate. The flat run reads sequential views without it.
FLAT_KIT       := $(FLAT_OUT)/kit
FLAT_SEQ_LIBS  := $(patsubst build/kit/%,$(FLAT_KIT)/%,$(filter build/kit/asap7sc7p5t_SEQ_%,$(KIT_LIBS)))

$(FLAT_KIT)/%.lib: build/kit/%.lib
	@mkdir -p $(@D)
	awk '/timing_type : combinational_fall;/ { fall = NR } \
	  !(fall == NR - 1 && /when : "\(ENA\) \+ \(!ENA \* SE\)";/)' $< > $@

flat_sta_env = FLAT_LEVEL=$(FLAT_LEVEL) FLAT_SOURCE=$(FLAT_SOURCE) FLAT_INPUTS=$(FLAT_INPUTS) \
  FLAT_OUT=$(FLAT_OUT) FLAT_KIT=$(FLAT_KIT) FLAT_THREADS=$(FLAT_THREADS) \
  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_SDC_DIR=$(FLAT_SDC_DIR)

flat_sta_header = printf '%-10s %-5s %-6s %9s %12s %6s %9s %9s %12s %6s %9s %6s %7s %s\n' \
  level mode corner setup setup_tns ends crossing hold hold_tns ends crossing unann seconds verdict

.PHONY: flat-sta flat-sta-fails
flat-sta: $(FLAT_SEQ_LIBS) | $(KIT_LIBS)
	@mkdir -p $(FLAT_OUT)/$(FLAT_LEVEL)
	@status=0; \
	rm -rf $(FLAT_SDC_DIR); \
	mkdir -p $(FLAT_SDC_DIR); \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    session=$(FLAT_OUT)/$(FLAT_LEVEL)/$${mode}_$$corner; \
	    rm -rf $$session; \
	    echo "flat timing of $(FLAT_LEVEL), $$mode at $$corner"; \
	    sdc=$(abspath $(FLAT_SDC_DIR))/$(FLAT_LEVEL)_$${mode}_$$corner.sdc; \
	    ( cd $(FLAT_TREE) && LEVEL=$(FLAT_LEVEL) MODE=$$mode CORNER=$$corner FLAT_SDC=$$sdc \
	        FLAT_INPUTS=$(abspath $(FLAT_INPUTS)) FLAT_THREADS=$(FLAT_THREADS) timeout 3600 \
	        openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit -log $$sdc.log $(abspath flow/flat_sdc.tcl) \
	        > /dev/null 2>&1 ); \
	    code=$$?; \
	    grep -h "^flat_sdc:" $$sdc.log; \
	    [ $$code -eq 0 ] || { echo "FLAT STA FAIL: $$mode $$corner: constraints not written, see $$sdc.log"; status=1; }; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(flat_sta_env) timeout 3600 $(STA) flow/flat_sta.tcl \
	      > $$session.log 2>&1; \
	    code=$$?; \
	    grep -h "^FLAT STA FAIL" $$session.log; \
	    if [ $$code -ne 0 ] || ! grep -q "^FLAT STA PASS" $$session.log; then \
	      status=1; \
	      grep -q "^FLAT STA FAIL" $$session.log || echo "FLAT STA FAIL: $$mode $$corner: sta exited $$code, see $$session.log"; \
	    fi; \
	    [ -f $$session/summary.txt ] || \
	      printf '%-10s %-5s %-6s %s\n' $(FLAT_LEVEL) $$mode $$corner "no figures, FAIL" > $$session.summary; \
	  done; \
	done; \
	{ echo "flat timing of $(FLAT_LEVEL) from the $(FLAT_SOURCE) files under $(FLAT_INPUTS)"; \
	  echo "worst slack, total negative slack and crossing slack in ps, ends with negative slack"; \
	  $(flat_sta_header); \
	  for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	      cat $(FLAT_OUT)/$(FLAT_LEVEL)/$${mode}_$$corner/summary.txt $(FLAT_OUT)/$(FLAT_LEVEL)/$${mode}_$$corner.summary \
	        2>/dev/null; \
	      rm -f $(FLAT_OUT)/$(FLAT_LEVEL)/$${mode}_$$corner.summary; \
	    done; \
	  done; } | tee $(FLAT_OUT)/$(FLAT_LEVEL)/summary.txt; \
	exit $$status

# Every case spoils one input of a single session, which must fail on
# exactly that fault. The cases read the stand-alone constraints that make
# flat-sta wrote under the same FLAT_OUT.
FLAT_CASE_MODE   ?= func
FLAT_CASE_CORNER ?= SS

# $(1): case, $(2): start of the fault that the case must raise
define flat_sta_case
	@mkdir -p $(FLAT_OUT)/cases
	@FLAT_MODE=$(FLAT_CASE_MODE) FLAT_CORNER=$(FLAT_CASE_CORNER) $(flat_sta_env) FLAT_OUT=$(FLAT_OUT)/cases/$(1) \
	  FLAT_CASE=tests/cases/$(1).tcl timeout 3600 $(STA) flow/flat_sta.tcl > $(FLAT_OUT)/cases/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(1): flat timing passed a bad input"; exit 1; fi; \
	if ! grep -q "^FLAT STA FAIL: $(2)" $(FLAT_OUT)/cases/$(1).log; then \
	  echo "$(1): flat timing failed without the fault '$(2)'"; exit 1; fi; \
	echo "$(1): rejected as expected: `grep -m1 '^FLAT STA FAIL' $(FLAT_OUT)/cases/$(1).log`"
endef

flat-sta-fails: $(FLAT_SEQ_LIBS) | $(KIT_LIBS)
	$(call flat_sta_case,flat_sta_missing_spef,no parasitics are listed for )
	$(call flat_sta_case,flat_sta_lost_net,1 drivers unannotated)
	$(call flat_sta_case,flat_sta_cut_net,.* does not match the netlist: )
	$(call flat_sta_case,flat_sta_wide_uncertainty,setup slack )
	$(call flat_sta_case,flat_sta_sdc_source,constraints .* source )

# GDS, abstract, Liberty at three corners, routed netlist, parasitics under
# each corner's name and stand-alone constraints of both modes, for every
# level, each checked in a fresh OpenSTA session. HANDOFF_INPUTS names
# another folder of routed databases (LEVEL/final.odb, final.spef, final.v),
# which is read where it is and never rebuilt. The views always come from
# build/LEVEL/views.
HANDOFF         := build/handoff
HANDOFF_INPUTS  ?= build
HANDOFF_LEVELS  ?= $(LEVELS)
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

handoff_env     = HANDOFF=$(HANDOFF) HANDOFF_INPUTS=$(HANDOFF_INPUTS) HANDOFF_THREADS=$(HANDOFF_THREADS)
handoff_routed  = $(if $(filter build,$(HANDOFF_INPUTS)),$(foreach level,$(HANDOFF_LEVELS), \
  build/$(level)/final.odb build/$(level)/views/$(level).lef build/$(level)/views/$(level).gds))

# The parasitics of the final stage are copied under each corner's name,
# because the kit has a single set of extraction rules. The tile's check
# reads the partitions' Liberty from the hand-off folder, so the partitions
# go first.
# With the base's own routed databases, the final revision's hand-off
# follows in $(HANDOFF)_final.
handoff: $(handoff_routed) | $(KIT_LIBS)
	@mkdir -p $(HANDOFF)/logs
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  out=$(HANDOFF)/$$level; \
	  views=build/$$level/views; \
	  routed=$(HANDOFF_INPUTS)/$$level; \
	  echo "hand-off of $$level from $$routed and $$views"; \
	  rm -rf $$out; \
	  mkdir -p $$out; \
	  cp $$views/$$level.gds $$views/$$level.lef $$out/ || status=1; \
	  cp $$routed/final.v $$out/$$level.v || status=1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $$views/$${level}_$$corner.lib $$out/ || status=1; \
	    cp $$routed/final.spef $$out/$${level}_$$corner.spef || status=1; \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF)/logs/$${level}_$$mode; \
	    LEVEL=$$level MODE=$$mode $(handoff_env) timeout 3600 \
	      openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit -log $$log.write.log flow/handoff.tcl \
	      > /dev/null 2>&1; \
	    code=$$?; \
	    grep -h "^handoff:" $$log.write.log; \
	    if [ $$code -ne 0 ]; then \
	      echo "HANDOFF FAIL: $$level $$mode: openroad exited $$code, see $$log.write.log"; status=1; \
	    fi; \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF)/logs/$${level}_$$mode; \
	    LEVEL=$$level MODE=$$mode $(handoff_env) timeout 3600 $(STA) flow/handoff_check.tcl > $$log.check.log 2>&1; \
	    code=$$?; \
	    grep -h "^HANDOFF" $$log.check.log; \
	    if [ $$code -ne 0 ] || ! grep -q "^HANDOFF PASS" $$log.check.log; then \
	      status=1; \
	      grep -q "^HANDOFF FAIL" $$log.check.log || echo "HANDOFF FAIL: $$level $$mode: sta exited $$code, see $$log.check.log"; \
	    fi; \
	  done; \
	done; \
	ls -l $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS)); \
	if [ "$(WITH_FINAL)" = yes ] && [ "$(HANDOFF_INPUTS)" = build ]; then \
	  $(MAKE) --no-print-directory final-handoff || status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "make handoff: at least one level is incomplete or failed its check"; fi; \
	exit $$status

# Every case spoils one file of the bank's functional hand-off, which an
# earlier make handoff wrote, and the check must fail on exactly that fault.
HANDOFF_CASE_LEVEL ?= lmt_bank

# $(1): case, $(2): start of the fault that the case must raise
define handoff_case
	@mkdir -p $(HANDOFF)/logs/cases
	@LEVEL=$(HANDOFF_CASE_LEVEL) MODE=func $(handoff_env) HANDOFF_WORK=$(HANDOFF)/logs/cases/$(1) \
	  HANDOFF_CASE=tests/cases/$(1).tcl timeout 3600 $(STA) flow/handoff_check.tcl \
	  > $(HANDOFF)/logs/cases/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(1): the hand-off check passed a bad input"; exit 1; fi; \
	if ! grep -q "^HANDOFF FAIL: $(2)" $(HANDOFF)/logs/cases/$(1).log; then \
	  echo "$(1): the hand-off check failed without the fault '$(2)'"; exit 1; fi; \
	echo "$(1): rejected as expected: `grep -m1 '^HANDOFF FAIL' $(HANDOFF)/logs/cases/$(1).log`"
endef

.PHONY: handoff-fails
handoff-fails: | $(KIT_LIBS)
	$(call handoff_case,handoff_empty_spef,spef_FF: .* is missing or empty)
	$(call handoff_case,handoff_sdc_source,sdc_func: .* sources a file)
	$(call handoff_case,handoff_sdc_stale_pin,sdc_func: read_sdc .* failed: .* not found)
	$(call handoff_case,handoff_sdc_no_reference_pin,slack: .* in the writing session)

clean:
	rm -rf $(addprefix build/,$(LEVELS)) build/kit
