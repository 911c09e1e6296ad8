# ============================================================================
# tools.mk
# Tool commands, fixed options and thread counts
# ============================================================================

# ----------------------------------------------------------------------------
# Threads
# ----------------------------------------------------------------------------
SYNTH_THREADS ?= 4
PNR_THREADS   ?= 4
SIM_THREADS   ?= 1
EQUIV_THREADS ?= 4

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
SYNTH        := gatesyn
PNR          := laypnr -exit -no_splash -threads $(PNR_THREADS)
SIM          := poppy
EQUIV        := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
PNR_HOOKS    := tools/pnr_hooks.tcl
TOP_REPAIR   := tools/top_repair.tcl
EQUIV_SCRIPT := tools/equiv.py
EQUIV_RUN    := python3 $(EQUIV_SCRIPT)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Only flops with a scan twin of the same pins are mapped (no Q_N, no enable
# pin), and no scan flop, because the scan swap after the floorplan puts in
# the twins.
SYNTH_DONT_USE := \
    sky130_fd_sc_hd__probe_p_* \
    sky130_fd_sc_hd__probec_p_* \
    sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__dfxbp_* \
    sky130_fd_sc_hd__dfrbp_* \
    sky130_fd_sc_hd__dfsbp_* \
    sky130_fd_sc_hd__dfbbp_* \
    sky130_fd_sc_hd__dfbbn_* \
    sky130_fd_sc_hd__edfxtp_* \
    sky130_fd_sc_hd__edfxbp_* \
    sky130_fd_sc_hd__sdf* \
    sky130_fd_sc_hd__sedf*

# A constraint that synthesis cannot apply is only a warning there.
SYNTH_LOG_FAIL := SDC-002

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
# Part of every stage's settings, so that a new release redoes the stages.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; laypnr --version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1)
