# ============================================================================
# Makefile : synthesis and physical design of every level
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DELETE_ON_ERROR:

LEVELS         := lmt_bank lmt_client lmt_tile
THREADS        := 8

KIT_DIR        := $(FLOW_HOME)/platforms/asap7
KIT_ZIPPED     := $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib.gz)
KIT_PLAIN      := $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib)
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

# $(1): level, $(2): abstracts of hardened blocks that the level instantiates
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

build/$(1)/4_groute.guide: build/$(1)/3_place.odb flow/lib/global_route.tcl
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/4_groute.log flow/lib/global_route.tcl

build/$(1)/3_place.png: build/$(1)/3_place.odb flow/lib/image.py
	$(PYTHON_EXE) flow/lib/image.py build/$(1)/3_place.def $$@ $(2)

build/$(1)/abstract.inputs: build/$(1)/3_place.odb flow/lib/abstract.tcl \
    constraints/$(1).func.sdc FORCE
	$$(hash_inputs)

build/$(1)/$(1).lef: build/$(1)/abstract.inputs
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/abstract.log flow/lib/abstract.tcl

build/$(1)/$(1).latency build/$(1)/$(1).lib: build/$(1)/$(1).lef

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-groute $(1)-image $(1)-abstract $(1)-check $(1)-early
$(1)-synth:     build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-place:     build/$(1)/3_place.odb
$(1)-groute:    build/$(1)/4_groute.guide
$(1)-image:     build/$(1)/3_place.png
$(1)-abstract:  build/$(1)/$(1).lef

$(1)-check: build/$(1)/3_place.odb
	LEVEL=$(1) DATABASE=build/$(1)/3_place.odb $(OPENROAD) -log build/$(1)/check_floorplan.log \
	  flow/check_floorplan.tcl

$(1)-early: build/$(1)/3_place.odb
	signoff run signoff/$(1).toml --early build/$(1)/3_place.odb

endef

$(eval $(call level_rules,lmt_bank,))
$(eval $(call level_rules,lmt_client,))
$(eval $(call level_rules,lmt_tile,build/lmt_bank/lmt_bank.lef build/lmt_client/lmt_client.lef))

# ----------------------------------------------------------------------------
# Whole flow and checks
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place images check check-fails ci clean
synth:     $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
place:     $(addsuffix -place,$(LEVELS))
images:    $(addsuffix -image,$(LEVELS))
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
# Verification outside the flow
# ----------------------------------------------------------------------------

include tb/tb.mk

.PHONY: model
model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Bench and mutants through signoff on every level, the flow through global
# placement of the bank with its stage checks, the floorplan check and its
# rejected case, and the early sign-off of every level. The mutant draw of
# the tile covers the modules of every level.
SIGNOFF_CORES  := 4

.PHONY: ci ci-bench ci-early
ci-bench:
	signoff run signoff/lmt_tile.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/ci/lmt_tile
	signoff run signoff/lmt_bank.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/ci/lmt_bank
	signoff run signoff/lmt_client.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/ci/lmt_client

ci-early: build/lmt_bank/3_place.odb build/lmt_client/1_synth.v build/lmt_tile/1_synth.v
	signoff run signoff/lmt_bank.toml --early build/lmt_bank/3_place.odb -j $(SIGNOFF_CORES) --out build/ci/lmt_bank.early
	signoff run signoff/lmt_client.toml --early build/lmt_client/1_synth.v -j $(SIGNOFF_CORES) --out build/ci/lmt_client.early
	signoff run signoff/lmt_tile.toml --early build/lmt_tile/1_synth.v -j $(SIGNOFF_CORES) --out build/ci/lmt_tile.early

ci: ci-bench lmt_bank-place lmt_bank-check check-fails ci-early xcheck

clean:
	rm -rf $(addprefix build/,$(LEVELS)) build/kit
