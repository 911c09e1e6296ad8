# ============================================================================
# handoff.mk
# Top views and the hand-off set
# ============================================================================

# Top of the set, the stages that write its databases and its GDS, and the
# set's folder. The hand-off sets of earlier releases are made in their
# release worktrees (flow/release.mk).
HANDOFF_TOP       ?= $(TOP_OUT)
HANDOFF_TOP_STAGE ?= antenna-top
HANDOFF_GDS_STAGE ?= gds-top
HANDOFF_OUT       ?= $(BUILD)/handoff

# Views and their libraries
TOP_VIEWS             := $(HANDOFF_TOP)/views
TOP_VIEWS_SDC         := $(TOP_VIEWS)/$(TOP_NAME).views.sdc
TOP_PARTITION_TYPICAL := $(BUILD)/cla_partition/views/cla_partition_tt_025C_1v80.lib
TOP_LIBERTY_TYPICAL   := $(LIB_TT) $(TOP_PARTITION_TYPICAL) $(TOP_SRAM_LIB)

# Hand-off set
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func shift
HANDOFF_CHAINS  := $(HANDOFF_TOP)/scan_chains.txt

# Hand-off constraints, one file for each mode and corner
HANDOFF_SDC_OUT   := $(HANDOFF_TOP)/sdc
HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                         $(HANDOFF_SDC_OUT)/$(TOP_NAME)_$(mode)_$(corner).sdc))

# Checks of the hand-off SDCs and of the set. The CHECKED folders can name
# copies of either, so that a check can be seen to fail on a changed file.
HANDOFF_CHECK_OUT   ?= $(CHECKS_OUT)/handoff
HANDOFF_SDC_CHECKED ?= $(HANDOFF_SDC_OUT)
HANDOFF_CHECKED     ?= $(HANDOFF_OUT)

# Libraries of the routed top at corner $(1), with the partition by its view
# and the SRAM by the kit's own typical view
HANDOFF_LIBERTY = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(PARTITION_VIEWS)/$(PARTITION)_$(1).lib $(SRAM_LIB)

.PHONY: views-top handoff-sdc handoff check-handoff-sdc check-handoff

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One session for each view, as for the partition. The session's LIBERTY
# replaces the slow set that TOP_LAYOUT exports, so it names the cell,
# partition and SRAM libraries of its own corner; the SRAM's typical view
# serves at all three. FLOW_OUT is set again after TOP_LAYOUT, because the
# views are written beside the top's own databases, which for a changed top
# are not in TOP_OUT.
TOP_VIEW = \
	--run "VIEW=$(1) LIBERTY='$(2)' RCX_RULES=$(3) SDC=$(TOP_VIEWS_SDC) \
	       $(PNR) flow/top/views.tcl"

views-top: $(HANDOFF_TOP_STAGE) $(TOP_SRAM_LIB)
	@$(STAGE) --name views --folder $(HANDOFF_TOP) $(TOP_LAYOUT) --set FLOW_OUT=$(HANDOFF_TOP) \
	    $(addprefix --input ,$(HANDOFF_TOP)/final.odb $(LIB_TT) $(LIB_FF) $(TOP_PARTITION_TYPICAL) $(TOP_PARTITION_FAST)) \
	    $(addprefix --input ,$(RCX_RULES_MAX) $(RCX_RULES_NOM) $(RCX_RULES_MIN)) \
	    $(addprefix --input ,flow/top/views.tcl flow/scripts/sdc_views.py) \
	    --set STAGE_DB=$(HANDOFF_TOP)/final.odb \
	    --set CLOCK_TREE_BUILT=1 \
	    --output $(TOP_VIEWS)/$(TOP_NAME).lef \
	    $(foreach corner,$(HANDOFF_CORNERS),--output $(TOP_VIEWS)/$(TOP_NAME)_$(corner).lib) \
	    --run "mkdir -p $(TOP_VIEWS)" \
	    --run "python3 flow/scripts/sdc_views.py $(TOP_SDC) $(TOP_VIEWS_SDC)" \
	    $(call TOP_VIEW,lef,$(TOP_LIBERTY),$(RCX_RULES_MAX)) \
	    $(call TOP_VIEW,ss_100C_1v60,$(TOP_LIBERTY),$(RCX_RULES_MAX)) \
	    $(call TOP_VIEW,tt_025C_1v80,$(TOP_LIBERTY_TYPICAL),$(RCX_RULES_NOM)) \
	    $(call TOP_VIEW,ff_n40C_1v95,$(TOP_LIBERTY_FAST),$(RCX_RULES_MIN))

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------
# The flow's SDC, read on the routed top with the sign-off parasitics, gives
# the clock's arrival at the reference register, and the hand-off SDC of mode
# $(1) at corner $(2) is written with the port delays that it resolves to.
HANDOFF_SDC_SESSION = \
	--run "HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBERTY='$(call HANDOFF_LIBERTY,$(2))' \
	       HANDOFF_NETLIST=$(HANDOFF_TOP)/final.v HANDOFF_SPEF=$(SIGNOFF_TOP_OUT)/parasitics/$(2).spef \
	       HANDOFF_SDC=constraints/$(TOP_NAME).$(1).sdc HANDOFF_KIT_SDC=$(SIGNOFF_SDC) \
	       HANDOFF_DEF=$(HANDOFF_TOP)/final.def HANDOFF_OUTPUT=$(HANDOFF_SDC_OUT)/$(TOP_NAME)_$(1)_$(2).sdc \
	       $(CHECK_STA) scripts/handoff_sdc.tcl"

handoff-sdc: $(HANDOFF_TOP_STAGE) views-partition
	@$(STAGE) --name handoff_sdc --folder $(HANDOFF_TOP) \
	    $(addprefix --input ,$(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.def $(TOP_SDC_ALL)) \
	    $(addprefix --input ,scripts/read_top.tcl scripts/handoff_sdc.tcl) \
	    $(addprefix --input ,$(sort $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_LIBERTY,$(corner))))) \
	    $(foreach corner,$(HANDOFF_CORNERS),--input $(SIGNOFF_TOP_OUT)/parasitics/$(corner).spef) \
	    $(addprefix --output ,$(HANDOFF_SDC_FILES)) \
	    --run "mkdir -p $(HANDOFF_SDC_OUT)" \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SDC_SESSION,$(mode),$(corner))))

# Worst setup and hold slack, overall and at every port, must agree within
# 5 ps between the flow's SDC and the hand-off SDC at each mode and corner.
check-handoff-sdc: handoff-sdc
	python3 scripts/check_handoff_sdc.py --timer "$(CHECK_STA)" \
	    $(addprefix --mode ,$(HANDOFF_MODES)) $(addprefix --corner ,$(HANDOFF_CORNERS)) \
	    --liberty "$(call HANDOFF_LIBERTY,{corner})" --netlist $(HANDOFF_TOP)/final.v \
	    --spef "$(SIGNOFF_TOP_OUT)/parasitics/{corner}.spef" \
	    --flow-sdc "constraints/$(TOP_NAME).{mode}.sdc" \
	    --handoff-sdc "$(HANDOFF_SDC_CHECKED)/$(TOP_NAME)_{mode}_{corner}.sdc" \
	    --out $(HANDOFF_CHECK_OUT)/sdc

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The parasitics come from the sign-off runs of both levels (folders set in
# checks.mk), which must have finished on the same DEF as the flow. The top's
# GDS already holds the partitions' and the banks' layouts, which are checked
# against their own GDS before the copy. The scan chains are traced through
# the final netlists of both levels.
handoff: views-top $(HANDOFF_GDS_STAGE) views-partition gds-partition handoff-sdc
	$(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF_TOP)/final.gds --top $(TOP_NAME) \
	    --block $(PARTITION)=$(PARTITION_OUT)/final.gds:4 --block $(SRAM)=$(SRAM_GDS):8
	rm -f $(HANDOFF_CHAINS)
	python3 scripts/scan_chains.py --netlist $(PARTITION_OUT)/final.v --netlist $(HANDOFF_TOP)/final.v \
	    $(addprefix --liberty ,$(CHECK_LIBERTY)) --list $(HANDOFF_CHAINS)
	python3 scripts/handoff.py --folder $(HANDOFF_OUT) --build $(BUILD) --kit $(dir $(SIGNOFF_SDC)) \
	    --file $(TOP_NAME).gds=$(HANDOFF_TOP)/final.gds \
	    --file $(TOP_NAME).lef=$(TOP_VIEWS)/$(TOP_NAME).lef \
	    $(foreach corner,$(HANDOFF_CORNERS),--file $(TOP_NAME)_$(corner).lib=$(TOP_VIEWS)/$(TOP_NAME)_$(corner).lib) \
	    --file $(PARTITION).gds=$(PARTITION_OUT)/final.gds \
	    --file $(PARTITION).lef=$(PARTITION_VIEWS)/$(PARTITION).lef \
	    $(foreach corner,$(HANDOFF_CORNERS),--file $(PARTITION)_$(corner).lib=$(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib) \
	    --file $(TOP_NAME).v=$(HANDOFF_TOP)/final.v \
	    --file $(PARTITION).v=$(PARTITION_OUT)/final.v \
	    --file $(TOP_NAME)_scan_chains.txt=$(HANDOFF_CHAINS) \
	    --signoff $(SIGNOFF_TOP_OUT) $(HANDOFF_TOP)/final.def \
	    --signoff $(SIGNOFF_PARTITION_OUT) $(PARTITION_OUT)/final.def \
	    $(foreach corner,$(HANDOFF_CORNERS),--file $(TOP_NAME)_$(corner).spef=$(SIGNOFF_TOP_OUT)/parasitics/$(corner).spef) \
	    $(foreach corner,$(HANDOFF_CORNERS),--file $(PARTITION)_$(corner).spef=$(SIGNOFF_PARTITION_OUT)/parasitics/$(corner).spef) \
	    $(addprefix --sdc ,$(HANDOFF_SDC_FILES))

# The set's LEF, Liberty, netlists, parasitics and SDCs read in fresh timing
# sessions, one for each corner of the partition and each mode and corner of
# the top, and its chain list against the chains of its netlists. Any warning
# not accepted in scripts/check_handoff.py fails.
check-handoff: handoff
	python3 scripts/check_handoff.py --router "$(CHECK_ROUTER)" --set $(HANDOFF_CHECKED) \
	    $(addprefix --mode ,$(HANDOFF_MODES)) $(addprefix --corner ,$(HANDOFF_CORNERS)) \
	    --tech-lef $(TECH_LEF) --kit-lef "$(CELL_LEF) $(SRAM_LEF)" \
	    --kit-liberty "$(CELL_LIB_DIR)/sky130_fd_sc_hd__{corner}.lib $(SRAM_LIB)" \
	    --out $(HANDOFF_CHECK_OUT)/set
