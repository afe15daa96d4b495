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

.PHONY: bench bench-build xcheck

# ============================================================================
# Verilator bench
# ============================================================================

bench-build: $(TB_PROGRAM)

$(TB_PROGRAM): $(TB_RTL) $(TB_CELLS) $(TB_BENCH) tb/tb.mk
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_JOBS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique \
	  --top-module lmt_tile_tb --Mdir $(TB_BUILD)/bench -o Vlmt_tile_tb \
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
