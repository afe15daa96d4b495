# ============================================================================
# tb.mk : testbench build, runs and four-state check
# ============================================================================

TB_BUILD   := build/tb
TB_JOBS    := 4
TB_PERIOD  := 1.0
TB_TESTS   := workload permutation updates registers ecc scrub_hazard resets_core resets_reg resets_both \
              hot_subbank

# runs of the final revision only, built with +define+LMT_FINAL
TB_FINAL_TESTS := count_update count_full count_hot count_mixed count_saturate count_scrub \
                  count_uncorrectable count_reserved count_reset workload_counted

TB_PACKAGES := rtl/lmt_pkg.sv $(filter-out rtl/lmt_pkg.sv,$(wildcard rtl/*_pkg.sv))
TB_RTL      := $(TB_PACKAGES) $(filter-out $(TB_PACKAGES),$(wildcard rtl/*.sv))
TB_CELLS    := tb/sim_cells.sv
TB_BENCH    := tb/lmt_ref_model.sv tb/lmt_tile_tb.sv
TB_PROGRAM  := $(TB_BUILD)/bench/Vlmt_tile_tb
TB_FLAGS    := --binary --timing -j $(TB_JOBS) --timescale 1ns/1ps \
               -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
               --x-initial unique --x-assign unique --top-module lmt_tile_tb

.PHONY: bench bench-build bench-fails final-bench-fails xcheck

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
	$(call bench_case,bench_output_buffer_lowest_slot,hot_subbank,hot sub-bank [0-7] and client [0-7] on every sub-bank: client [0-7] tag [0-9]* index [0-9a-f]* accepted at [0-9]* answered after [0-9]* cycles$(comma) bound)
	$(call bench_case,bench_csr_rdata_reset,resets_reg,csr_rdata [0-9a-f]* while csr_ack is low (rst_n 1$(comma) reg_rst_n 0))
	$(call bench_case,bench_csr_rdata_reset,resets_core,csr_rdata [0-9a-f]* while csr_ack is low (rst_n 0$(comma) reg_rst_n 1))

# ============================================================================
# Final-revision bench against planted RTL faults
# ============================================================================

# patched copy of the final revision, written by make final-rtl
TB_FINAL_RTL := build/final/rtl

# $(1): case, $(2): run, $(3): start of the error that the run must print,
# $(4): more plusargs. The fault tests/cases/$(1).patch is planted in a copy
# of $(TB_FINAL_RTL), and a case without a patch runs the copy as it is. A
# build is kept while the copy, the patch and the bench are unchanged, so
# that several runs can be made on one fault.
define final_bench_case
	@test -f $(TB_FINAL_RTL)/lmt_pkg.sv || { echo "$(1): $(TB_FINAL_RTL) missing, run make final-rtl first"; exit 1; }
	@dir=$(TB_BUILD)/final_cases/$(1); \
	inputs=$$(cat $(TB_FINAL_RTL)/*.sv $(wildcard tests/cases/$(1).patch) $(TB_CELLS) $(TB_BENCH) | sha256sum); \
	if [ ! -x $$dir/bench/Vlmt_tile_tb ] || [ "$$(cat $$dir/inputs 2>/dev/null)" != "$$inputs" ]; then \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(TB_FINAL_RTL) $$dir/rtl || exit 1; \
	  if [ -f tests/cases/$(1).patch ] && ! patch -s -p1 -d $$dir < tests/cases/$(1).patch > $$dir/patch.log 2>&1; then \
	    echo "$(1): the fault does not apply to $(TB_FINAL_RTL)"; exit 1; fi; \
	  files="$$dir/rtl/lmt_pkg.sv $$(ls $$dir/rtl/*_pkg.sv | grep -v '/lmt_pkg.sv$$') $$(ls $$dir/rtl/*.sv | grep -v '_pkg.sv$$')"; \
	  verilator $(TB_FLAGS) +define+LMT_FINAL --Mdir $$dir/bench -o Vlmt_tile_tb $$files $(TB_CELLS) $(TB_BENCH) \
	    > $$dir/build.log 2>&1 || { echo "$(1): bench build failed"; exit 1; }; \
	  echo "$$inputs" > $$dir/inputs; \
	fi; \
	$$dir/bench/Vlmt_tile_tb +verilator+seed+1 +test=$(2) $(4) +period_ns=$(TB_PERIOD) > $$dir/run.$(2).log 2>&1; \
	if grep -q '^BENCH PASS' $$dir/run.$(2).log; then echo "$(1): the bench passed a faulty design"; exit 1; fi; \
	if ! grep -q '^ERROR cycle [0-9]*: $(3)' $$dir/run.$(2).log; then \
	  echo "$(1): run $(2) failed without the error '$(3)'"; exit 1; fi; \
	echo "$(1): rejected by run $(2) as expected"
endef

# Each fault must make its run fail on the check written for it.
# final_bench_selftest has no patch: +count_selftest breaks the rule by
# which count_mixed keeps every counter exact. The output buffer and the
# register port are the same in both revisions, so their base faults are
# planted in the final copy too.
final-bench-fails: $(TB_CELLS) $(TB_BENCH) tb/tb.mk
	$(call final_bench_case,final_bench_room_unchecked,count_hot,count_hot$(comma) eight clients on one row: index)
	$(call final_bench_case,final_bench_room_unchecked,count_full,count_full$(comma) counted lookups around a scrub read with one free entry: index)
	$(call final_bench_case,final_bench_room_stored,count_hot,count_hot$(comma) spaced counted lookups on the row)
	$(call final_bench_case,final_bench_drain_with_lookup,count_hot,count_hot$(comma) spaced counted lookups on the row)
	$(call final_bench_case,final_bench_drain_not_inflight,count_update,count_update$(comma) one update in 8 cycles for 2$(comma)000 cycles: index)
	$(call final_bench_case,final_bench_update_held,count_update,count_update: the update stream stalled)
	$(call final_bench_case,final_bench_update_held,count_update,client [0-7] tag [0-9]* op 4 index [0-9a-f]* accepted at [0-9]*: status)
	$(call final_bench_case,final_bench_full_keeps_counts,count_update,count_update$(comma) a full mask: index)
	$(call final_bench_case,final_bench_counter_bytes_kept,count_update,client [0-7] tag [0-9]* op 4 index [0-9a-f]* accepted at [0-9]*: status 00 counter)
	$(call final_bench_case,final_bench_counter_wraps,count_saturate,client [0-7] tag [0-9]* op 4 index [0-9a-f]* accepted at [0-9]*: status 00 counter 000000)
	$(call final_bench_case,final_bench_scrub_never_written,count_full,scrub timing: sub-bank [0-7] row 0 write-back not placed)
	$(call final_bench_case,final_bench_overdue_ignored,count_full,count_full: CORRECTED_COUNT 0 three scrub intervals)
	$(call final_bench_case,final_bench_scrub_writes_back,count_scrub,count_scrub: sub-bank [0-7] row [0-9]* with counted lookups)
	$(call final_bench_case,final_bench_drain_no_events,count_scrub,count_scrub: [0-9]* corrected events besides those of lookups over)
	$(call final_bench_case,final_bench_drain_keeps_error,count_scrub,count_scrub$(comma) rows after scrub and drain: index)
	$(call final_bench_case,final_bench_drain_no_events,count_uncorrectable,count_uncorrectable$(comma) after spaced counted lookups of damaged words: register 0024)
	$(call final_bench_case,final_bench_drain_no_events,count_uncorrectable,count_uncorrectable: -*[0-9]* uncorrectable events from drains)
	$(call final_bench_case,final_bench_drain_no_poison,count_uncorrectable,client [0-7] tag [0-9]* op 4 index [0-9a-f]* accepted at [0-9]*: status 00)
	$(call final_bench_case,final_bench_drain_keeps_error,count_uncorrectable,count_uncorrectable: index [0-9a-f]* status 01 after the drain)
	$(call final_bench_case,final_bench_reserved_counted,count_reserved,count_reserved$(comma) after reserved opcodes with the count flag: register)
	$(call final_bench_case,final_bench_reserved_counted,count_reserved,client [0-7] tag [0-9]* op 4 index [0-9a-f]* accepted at [0-9]*: status 00 counter)
	$(call final_bench_case,final_bench_first_count_lost,count_reset,count_reset$(comma) core reset [0-9]* cycles after a burst of counted lookups: index)
	$(call final_bench_case,final_bench_drain_holds_lookups,workload_counted,sustained [0-9.]* lookups per cycle with one in eight counted)
	$(call final_bench_case,final_bench_counted_late,workload_counted,workload_counted$(comma) counted lookup: opcode)
	$(call final_bench_case,final_bench_selftest,count_mixed,count_mixed$(comma) after mixed traffic: index [0-9a-f]* counter,+count_selftest)
	$(call final_bench_case,final_bench_room_second_entry,count_hot,count_hot$(comma) burst of 13 lookups of client [0-7] alone on sub-bank [0-7]$(comma) counted to one row)
	$(call final_bench_case,final_bench_next_count_stale,count_hot,count_hot$(comma) burst of 14 lookups of client [0-7] alone on sub-bank [0-7]$(comma) counted to three rows)
	$(call final_bench_case,final_bench_entries_never_age,count_hot,count_hot: index [0-9a-f]* counter [0-9a-f]* in a lookup accepted)
	$(call final_bench_case,final_bench_age_not_cleared,count_hot,count_hot: index [0-9a-f]* counter [0-9a-f]* in a lookup answered)
	$(call final_bench_case,final_bench_update_skips_entry1,count_update,count_update$(comma) counts held under lookups$(comma) then a write over the counter: index)
	$(call final_bench_case,final_bench_push_row_bit3,count_update,count_update$(comma) updates that keep the counter around a drain: index)
	$(call final_bench_case,final_bench_full_never_drains,count_hot,count_hot: index [0-9a-f]* counter [0-9a-f]* in a lookup accepted [0-9]* cycles after the response of the counted lookup that filled the buffer)
	$(call final_bench_case,bench_output_buffer_lowest_slot,hot_subbank,hot sub-bank [0-7] and client [0-7] on every sub-bank: client [0-7] tag [0-9]* index [0-9a-f]* accepted at [0-9]* answered after [0-9]* cycles$(comma) bound)
	$(call final_bench_case,bench_csr_rdata_reset,resets_reg,csr_rdata [0-9a-f]* while csr_ack is low (rst_n 1$(comma) reg_rst_n 0))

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
