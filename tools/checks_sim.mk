# ============================================================================
# checks_sim.mk
# Gate-level scan shift and reset runs in poppy
# ============================================================================

SCAN_OUT       ?= $(CHECKS_OUT)/scan_shift
RESET_OUT      ?= $(CHECKS_OUT)/reset_sim
SCAN_SEED      ?= 1
RESET_ARGS     ?=
GATE_SIM_FLAGS := -DFUNCTIONAL -DUNIT_DELAY= --threads $(SIM_THREADS) --timescale 1ns/1ps
GATE_SIM_FILES  = $(SIM_CELLS)/primitives.v $(SIM_CELLS)/sky130_fd_sc_hd.v tb/models/$(SRAM).sv \
                  $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST)

# Shell lines that fail when a netlist is missing, $(1) check name
GATE_SIM_NEEDS = for netlist in $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST); do \
        [ -f $$netlist ] || { echo "FAIL $(1): no netlist $$netlist"; exit 1; }; \
    done

# Verdict of a run from poppy's exit code and the bench's last word, $(1) log,
# $(2) word, $(3) check name
GATE_SIM_VERDICT = grep -o '\(PASS\|FAIL\) $(3).*' $(1) || true; \
    if [ $$status -ne 0 ] || [ "$$(grep -oE '^$(2) (PASS|FAIL)' $(1) | tail -1)" != "$(2) PASS" ]; then \
        echo "FAIL $(3) (see $(1))"; exit 1; \
    fi

.PHONY: scan-shift reset-sim

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The chain lengths come from the netlists, so a break that leaves the
# stitching in place is left to the shift itself.
scan-shift:
	@mkdir -p $(SCAN_OUT)
	@$(call GATE_SIM_NEEDS,scan shift)
	@python3 scripts/scan_chains.py --netlist $(CHECK_PARTITION_NETLIST) --netlist $(CHECK_TOP_NETLIST) \
	    $(addprefix --liberty ,$(CHECK_LIBERTY)) --plusargs $(SCAN_OUT)/chains.args --order $(SCAN_OUT)/chains.txt
	@printf '%s\n' $(GATE_SIM_FILES) tb/scan_shift_tb.sv > $(SCAN_OUT)/files.f
	@status=0; \
	$(SIM) sim -f $(SCAN_OUT)/files.f $(GATE_SIM_FLAGS) --top scan_shift_tb +seed=$(SCAN_SEED) \
	    $$(cat $(SCAN_OUT)/chains.args) > $(SCAN_OUT)/sim.log 2>&1 || status=$$?; \
	$(call GATE_SIM_VERDICT,$(SCAN_OUT)/sim.log,SCAN,scan shift); \
	echo "PASS scan shift: every chain at 25 MHz, seed $(SCAN_SEED)"

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
reset-sim:
	@mkdir -p $(RESET_OUT)
	@$(call GATE_SIM_NEEDS,reset simulation)
	@printf '%s\n' $(GATE_SIM_FILES) tb/reset_tb.sv > $(RESET_OUT)/files.f
	@status=0; \
	$(SIM) sim -f $(RESET_OUT)/files.f $(GATE_SIM_FLAGS) --top reset_tb $(RESET_ARGS) > $(RESET_OUT)/sim.log 2>&1 || status=$$?; \
	$(call GATE_SIM_VERDICT,$(RESET_OUT)/sim.log,RESET,reset); \
	echo "PASS reset simulation: no control output unknown after reset"
