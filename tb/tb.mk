# ============================================================================
# tb.mk : testbench build, runs and four-state check
# ============================================================================

TB_BUILD   := build/tb
TB_JOBS    := 4
TB_PERIOD  := 1.0
TB_TESTS   := workload permutation updates registers ecc scrub_hazard resets_core resets_reg resets_both

TB_PACKAGES := rtl/lmt_pkg.sv $(filter-out rtl/lmt_pkg.sv,$(wildcard rtl/*_pkg.sv))
TB_RTL      := $(TB_PACKAGES) $(filter-out $(TB_PACKAGES),$(wildcard rtl/*.sv))
TB_CELLS    := tb/sim_cells.sv
TB_BENCH    := tb/lmt_ref_model.sv tb/lmt_tile_tb.sv
TB_PROGRAM  := $(TB_BUILD)/bench/Vlmt_tile_tb
TB_FLAGS    := --binary --timing -j $(TB_JOBS) --timescale 1ns/1ps \
               -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
               --x-initial unique --x-assign unique --top-module lmt_tile_tb

.PHONY: bench bench-build bench-fails xcheck

# ============================================================================
# Verilator bench
# ============================================================================

bench-build: $(TB_PROGRAM)

$(TB_PROGRAM): $(TB_RTL) $(TB_CELLS) $(TB_BENCH) tb/tb.mk
	mkdir -p $(TB_BUILD)
	verilator $(TB_FLAGS) --Mdir $(TB_BUILD)/bench -o Vlmt_tile_tb \
	  $(TB_RTL) $(TB_CELLS) $(TB_BENCH) > $(TB_BUILD)/bench_build.log 2>&1 \
	  || (grep -m 20 '%Error' $(TB_BUILD)/bench_build.log; exit 1)

bench: $(TB_PROGRAM)
	@status=0; total=0; \
	for test in $(TB_TESTS); do \
	  log=$(TB_BUILD)/run.$$test.log; \
	  $(TB_PROGRAM) +verilator+seed+1 +test=$$test +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  printf '%-14s %-8s s  %s\n' $$test "$${cpu:-?}" "$$verdict"; \
	  grep '^FIGURE ' $$log | sed 's/^/               /'; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# ============================================================================
# Bench against planted RTL faults
# ============================================================================

comma := ,

# $(1): case, $(2): run, $(3): start of the error that the run must print
define bench_case
	@rm -rf $(TB_BUILD)/cases/$(1)
	@mkdir -p $(TB_BUILD)/cases/$(1)
	@cp -r rtl $(TB_BUILD)/cases/$(1)/
	@patch -s -p1 -d $(TB_BUILD)/cases/$(1) < tests/cases/$(1).patch
	@verilator $(TB_FLAGS) --Mdir $(TB_BUILD)/cases/$(1)/bench -o Vlmt_tile_tb \
	  $(addprefix $(TB_BUILD)/cases/$(1)/,$(TB_RTL)) $(TB_CELLS) $(TB_BENCH) > $(TB_BUILD)/cases/$(1)/build.log 2>&1 \
	  || (echo "$(1): bench build failed"; exit 1)
	@$(TB_BUILD)/cases/$(1)/bench/Vlmt_tile_tb +verilator+seed+1 +test=$(2) +period_ns=$(TB_PERIOD) \
	  > $(TB_BUILD)/cases/$(1)/run.log 2>&1; \
	if grep -q '^BENCH PASS' $(TB_BUILD)/cases/$(1)/run.log; then echo "$(1): the bench passed a faulty design"; exit 1; fi; \
	if ! grep -q '^ERROR cycle [0-9]*: $(3)' $(TB_BUILD)/cases/$(1)/run.log; then \
	  echo "$(1): run $(2) failed without the error '$(3)'"; exit 1; fi; \
	echo "$(1): rejected by run $(2) as expected"
endef

# Each case plants one fault in a copy of the RTL, and one run must fail on
# exactly the check written for it.
bench-fails: $(TB_CELLS) $(TB_BENCH) tb/tb.mk
	$(call bench_case,bench_window_three_entries,permutation,client [0-7] ready low with 7 lookups to hot sub-bank)
	$(call bench_case,bench_scrub_interval_bit3,ecc,after one scrub pass over rows 0 to 9: register 0020)
	$(call bench_case,bench_scrub_walk_start,ecc,read after the scrub write-back: index 001 status 01)
	$(call bench_case,bench_scrub_unit_count,ecc,after one scrub pass over rows 0 to 9: register 0020)
	$(call bench_case,bench_update_head_hit,scrub_hazard,sub-bank [0-7] row [0-9]*: status 01$(comma) scrub write-back cancelled)
	$(call bench_case,bench_update_tail_hit,scrub_hazard,sub-bank [0-7] row [0-9]*: status 01 after overdue scrub reads)
	$(call bench_case,bench_csr_held_request,resets_reg,INJECT write held high through a register-port reset [0-9]* cycles after csr_req rose$(comma) acknowledged: 2 table writes)
	$(call bench_case,bench_clear_held,registers,counter clear under traffic: [A-Z_]* reads)
	$(call bench_case,bench_events_late,registers,counter clear under traffic: [A-Z_]* reads)

# ============================================================================
# Four-state check (Icarus)
# ============================================================================

# XCHECK_ARGS=+xcheck_selftest forces csr_ack unknown, so the check must fail
XCHECK_ARGS :=

xcheck: $(TB_RTL) $(TB_CELLS) tb/lmt_xcheck_tb.sv
	mkdir -p $(TB_BUILD)/xcheck
	iverilog -g2012 -s lmt_xcheck_tb -o $(TB_BUILD)/xcheck/lmt_xcheck_tb.vvp \
	  $(TB_RTL) $(TB_CELLS) tb/lmt_xcheck_tb.sv
	vvp -n $(TB_BUILD)/xcheck/lmt_xcheck_tb.vvp $(XCHECK_ARGS) > $(TB_BUILD)/xcheck/xcheck.log 2>&1; \
	  grep -e '^ERROR' -e '^XCHECK' $(TB_BUILD)/xcheck/xcheck.log | tail -n 5; \
	  grep -q '^XCHECK PASS' $(TB_BUILD)/xcheck/xcheck.log
