# ============================================================================
# sim.mk
# Simulator runs of the bench at each size
# ============================================================================

SIM_OUT      = $(BUILD)/sim
SIM_CELLS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_FLAGS   := -DFUNCTIONAL -DUNIT_DELAY= --threads $(SIM_THREADS)
SIM_SIZES   := 96 128 160
SIM_RUNS    := +test=directed +test=edges

# Every run of design.json, four-state, at the built size. A run passes only
# with its last line BENCH PASS and the simulator's exit 0, which a failed
# assertion in the RTL makes 1 while the bench can still print BENCH PASS.
SIM_ALL_RUNS := "+test=directed" "+test=random +seed=1" "+test=random +seed=2" "+test=reset_random +seed=2" \
                "+test=edges" "+test=stalls" "+test=malformed" "+test=discard" "+test=reset +at=stream_in" \
                "+test=reset +at=pass" "+test=reset +at=stream_out" "+test=stop_rule" \
                "+test=workload +passes=8" "+test=scan"

.PHONY: bench-sizes bench-sim

# ----------------------------------------------------------------------------
# File lists with the package at another size
# ----------------------------------------------------------------------------
$(SIM_OUT)/c%/files.f: tb/files.f rtl/cla_pkg.sv
	@mkdir -p $(@D)
	sed 's/localparam int COLUMNS *= *[0-9]*;/localparam int COLUMNS       = $*;/' rtl/cla_pkg.sv > $(@D)/cla_pkg.sv
	grep -v '^//' tb/files.f | grep -v '^$$' | sed 's|^rtl/cla_pkg.sv$$|$(@D)/cla_pkg.sv|' > $@
	echo $(SIM_CELLS)/primitives.v >> $@
	echo $(SIM_CELLS)/sky130_fd_sc_hd.v >> $@

# ----------------------------------------------------------------------------
# Directed runs at 96, 128 and 160 columns
# ----------------------------------------------------------------------------
bench-sizes: $(foreach size,$(SIM_SIZES),$(SIM_OUT)/c$(size)/files.f)
	@for size in $(SIM_SIZES); do \
	    for run in $(SIM_RUNS); do \
	        log=$(SIM_OUT)/c$$size/$${run#+test=}.log; \
	        status=0; $(SIM) sim -f $(SIM_OUT)/c$$size/files.f $(SIM_FLAGS) --top cla_top_tb $$run > $$log 2>&1 || status=$$?; \
	        if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $$log || [ "$$(grep -v '^poppy:' $$log | grep -v '^\s*$$' | tail -1)" != "BENCH PASS" ]; then \
	            echo "FAIL c$$size $$run (see $$log)"; exit 1; \
	        fi; \
	        echo "PASS c$$size $$run"; \
	    done; \
	done

# ----------------------------------------------------------------------------
# Every run, four-state
# ----------------------------------------------------------------------------
bench-sim: $(SIM_OUT)/c160/files.f
	@for run in $(SIM_ALL_RUNS); do \
	    log=$(SIM_OUT)/c160/$$(echo $$run | tr ' =+' '_-_').log; \
	    status=0; $(SIM) sim -f $(SIM_OUT)/c160/files.f $(SIM_FLAGS) --top cla_top_tb $$run > $$log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $$log || [ "$$(grep -v '^poppy:' $$log | grep -v '^\s*$$' | tail -1)" != "BENCH PASS" ]; then \
	        echo "FAIL $$run (see $$log)"; exit 1; \
	    fi; \
	    echo "PASS $$run"; \
	done
