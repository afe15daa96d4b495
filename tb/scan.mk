# ============================================================================
# scan.mk : scan shift simulation of the tile's gate netlists
# ============================================================================

SCAN_BUILD     := build/scan_sim
SCAN_TILE      := build/lmt_tile/final.v
SCAN_BANK      := build/lmt_bank/final.v
SCAN_CLIENT    := build/lmt_client/final.v
SCAN_NETLISTS   = $(SCAN_TILE) $(SCAN_BANK) $(SCAN_CLIENT)
SCAN_CHAINS    := 24
SCAN_CLOCKS    := *=clk 23=reg_clk

SCAN_LIBERTY   := $(foreach lib,$(KIT_LIBS),$(if $(findstring _SS_nldm_,$(lib)),$(lib)))
SCAN_LEFS      := $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                  $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(KIT_DIR)/lef/fakeram_256x128.lef
SCAN_OWN_CELLS := tb/sim_cells.sv
SCAN_SOURCES    = $(SCAN_BUILD)/cells.v $(SCAN_OWN_CELLS) $(SCAN_NETLISTS) tb/lmt_scan_tb.sv

.PHONY: scan-sim scan-sim-fails scan-netlists

# ============================================================================
# Cell models, chain table and simulation
# ============================================================================

$(SCAN_BUILD)/cells.v: tb/scan_cells.py $(SCAN_NETLISTS) $(SCAN_OWN_CELLS) | $(SCAN_LIBERTY)
	@mkdir -p $(@D)
	python3 tb/scan_cells.py --liberty $(SCAN_LIBERTY) --lef $(SCAN_LEFS) --netlists $(SCAN_NETLISTS) \
	  --modelled $(SCAN_OWN_CELLS) --output $@

$(SCAN_BUILD)/chains.hex: tb/scan_chains.py $(SCAN_BUILD)/cells.v $(SCAN_NETLISTS)
	python3 tb/scan_chains.py --top lmt_tile --netlists $(SCAN_NETLISTS) \
	  --models $(SCAN_BUILD)/cells.v $(SCAN_OWN_CELLS) --chains $(SCAN_CHAINS) \
	  --clocks $(foreach clock,$(SCAN_CLOCKS),'$(clock)') --output $@ | tee $(SCAN_BUILD)/chains.log

# Icarus is used because the check needs four states. Verilator would read
# every unknown on scan_out as 0 or 1.
$(SCAN_BUILD)/lmt_scan_tb.vvp: $(SCAN_SOURCES)
	@start=$$(date +%s); \
	iverilog -g2012 -s lmt_scan_tb -o $@ $(SCAN_SOURCES) > $(SCAN_BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(SCAN_BUILD)/build.log; exit 1; }; \
	echo "scan-sim: built in $$(( $$(date +%s) - start )) s"

SCAN_TIMEOUT   := 3600

scan-sim: $(SCAN_BUILD)/lmt_scan_tb.vvp $(SCAN_BUILD)/chains.hex
	@start=$$(date +%s); \
	timeout $(SCAN_TIMEOUT) vvp -n $(SCAN_BUILD)/lmt_scan_tb.vvp +chains=$(SCAN_BUILD)/chains.hex \
	  > $(SCAN_BUILD)/run.log 2>&1; \
	[ $$? -ne 124 ] || echo "ERROR simulation stopped after $(SCAN_TIMEOUT) s" | tee -a $(SCAN_BUILD)/run.log; \
	sed -n '/^chain  length/,/^SCAN /p' $(SCAN_BUILD)/run.log; \
	grep '^ERROR' $(SCAN_BUILD)/run.log; \
	echo "scan-sim: ran in $$(( $$(date +%s) - start )) s"; \
	grep -qx 'SCAN PASS' $(SCAN_BUILD)/run.log && ! grep -q -e '^ERROR' -e '^SCAN FAIL' $(SCAN_BUILD)/run.log

# ============================================================================
# Netlists of the placed databases
# ============================================================================

# For runs ahead of the final netlists:
#   make scan-netlists
#   make scan-sim SCAN_TILE=build/scan_sim/placed/lmt_tile.v \
#     SCAN_BANK=build/scan_sim/placed/lmt_bank.v SCAN_CLIENT=build/scan_sim/placed/lmt_client.v
SCAN_PLACED    := build/scan_sim/placed

# The placed databases are read only if they exist, so that this target never
# starts a placement.
scan-netlists:
	@mkdir -p $(SCAN_PLACED)
	@for level in $(LEVELS); do \
	  [ -f build/$$level/3_place.odb ] || { echo "scan-netlists: no build/$$level/3_place.odb"; exit 1; }; \
	  DATABASE=build/$$level/3_place.odb NETLIST=$(SCAN_PLACED)/$$level.v \
	    openroad -no_init -no_splash -threads 1 -exit tb/scan_netlist.tcl > $(SCAN_PLACED)/$$level.log 2>&1 \
	    || { tail -n 20 $(SCAN_PLACED)/$$level.log; exit 1; }; \
	  echo "scan-netlists: $(SCAN_PLACED)/$$level.v"; \
	done

# ============================================================================
# Rejected netlists
# ============================================================================

# The chain trace must reject a client netlist with one chain link cut. The
# simulation must reject a bank flip-flop with its scan enable tied low, in
# all four bank instances, and a client flip-flop with its scan enable open,
# which shifts unknowns.
SCAN_FAULTS    := $(SCAN_BUILD)/faults

scan-sim-fails: $(SCAN_NETLISTS)
	@mkdir -p $(SCAN_FAULTS)/cut $(SCAN_FAULTS)/enable
	awk -v fault=cut_link -f tests/cases/scan_faults.awk $(SCAN_CLIENT) > $(SCAN_FAULTS)/cut/lmt_client.v
	@if $(MAKE) --no-print-directory $(SCAN_FAULTS)/cut/chains.hex SCAN_BUILD=$(SCAN_FAULTS)/cut \
	    SCAN_CLIENT=$(SCAN_FAULTS)/cut/lmt_client.v > $(SCAN_FAULTS)/cut.log 2>&1; then \
	  echo "scan-sim-fails: the chain trace passed a cut chain"; exit 1; \
	fi; \
	grep -e 'FAIL' $(SCAN_FAULTS)/cut.log; \
	[ $$(grep -c 'FAIL ends after' $(SCAN_FAULTS)/cut.log) -eq 1 ] && grep -q '^SCAN FAIL' $(SCAN_FAULTS)/cut.log \
	  || { echo "scan-sim-fails: not the planned cut chain"; tail -n 20 $(SCAN_FAULTS)/cut.log; exit 1; }
	awk -v fault=enable_low -f tests/cases/scan_faults.awk $(SCAN_BANK) > $(SCAN_FAULTS)/enable/lmt_bank.v
	awk -v fault=enable_open -f tests/cases/scan_faults.awk $(SCAN_CLIENT) > $(SCAN_FAULTS)/enable/lmt_client.v
	@if $(MAKE) --no-print-directory scan-sim SCAN_BUILD=$(SCAN_FAULTS)/enable \
	    SCAN_BANK=$(SCAN_FAULTS)/enable/lmt_bank.v SCAN_CLIENT=$(SCAN_FAULTS)/enable/lmt_client.v \
	    > $(SCAN_FAULTS)/enable.log 2>&1; then \
	  echo "scan-sim-fails: the simulation passed a flip-flop out of shift"; exit 1; \
	fi; \
	sed -n '/^chain  length/,/^SCAN /p' $(SCAN_FAULTS)/enable.log; \
	grep -q '^shifted .*, 5 of 24 chains failed' $(SCAN_FAULTS)/enable.log \
	  && awk '$$7 == "FAIL" && $$5 > 0 && $$6 == 0 { wrong++ } $$7 == "FAIL" && $$6 > 0 { unknown++ } \
	          END { exit !(wrong == 4 && unknown == 1) }' $(SCAN_FAULTS)/enable.log \
	  || { echo "scan-sim-fails: not the five planned chain failures"; exit 1; }; \
	echo "scan-sim-fails: both faulty netlists rejected as expected"
