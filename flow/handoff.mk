# ============================================================================
# handoff.mk
# Top views and the hand-off set
# ============================================================================

# Views and their libraries
TOP_VIEWS             := $(TOP_OUT)/views
TOP_VIEWS_SDC         := $(TOP_VIEWS)/$(TOP_NAME).views.sdc
TOP_PARTITION_TYPICAL := $(BUILD)/cla_partition/views/cla_partition_tt_025C_1v80.lib
TOP_LIBERTY_TYPICAL   := $(LIB_TT) $(TOP_PARTITION_TYPICAL) $(TOP_SRAM_LIB)

# Hand-off set
HANDOFF_OUT     ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func shift

# Hand-off constraints, one file for each mode and corner
HANDOFF_SDC_OUT   := $(TOP_OUT)/sdc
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
# serves at all three.
TOP_VIEW = \
	--run "VIEW=$(1) LIBERTY='$(2)' RCX_RULES=$(3) SDC=$(TOP_VIEWS_SDC) \
	       $(PNR) flow/top/views.tcl"

views-top: eco-top $(TOP_SRAM_LIB)
	@$(STAGE) --name views --folder $(TOP_OUT) $(TOP_LAYOUT) \
	    $(addprefix --input ,$(TOP_OUT)/final.odb $(LIB_TT) $(LIB_FF) $(TOP_PARTITION_TYPICAL) $(TOP_PARTITION_FAST)) \
	    $(addprefix --input ,$(RCX_RULES_MAX) $(RCX_RULES_NOM) $(RCX_RULES_MIN)) \
	    $(addprefix --input ,flow/top/views.tcl flow/scripts/sdc_views.py) \
	    --set STAGE_DB=$(TOP_OUT)/final.odb \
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
	       HANDOFF_NETLIST=$(TOP_OUT)/final.v HANDOFF_SPEF=$(SIGNOFF_TOP_OUT)/parasitics/$(2).spef \
	       HANDOFF_SDC=constraints/$(TOP_NAME).$(1).sdc HANDOFF_KIT_SDC=$(SIGNOFF_SDC) \
	       HANDOFF_DEF=$(TOP_OUT)/final.def HANDOFF_OUTPUT=$(HANDOFF_SDC_OUT)/$(TOP_NAME)_$(1)_$(2).sdc \
	       $(CHECK_STA) scripts/handoff_sdc.tcl"

handoff-sdc: eco-top views-partition
	@$(STAGE) --name handoff_sdc --folder $(TOP_OUT) \
	    $(addprefix --input ,$(TOP_OUT)/final.v $(TOP_OUT)/final.def $(TOP_SDC_ALL)) \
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
	    --liberty "$(call HANDOFF_LIBERTY,{corner})" --netlist $(TOP_OUT)/final.v \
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
# against their own GDS before the copy.
handoff: views-top gds-top views-partition gds-partition handoff-sdc
	$(PYTHON_EXE) scripts/handoff_gds.py --gds $(TOP_OUT)/final.gds --top $(TOP_NAME) \
	    --block $(PARTITION)=$(PARTITION_OUT)/final.gds:4 --block $(SRAM)=$(SRAM_GDS):8
	python3 scripts/handoff.py --folder $(HANDOFF_OUT) --build $(BUILD) --kit $(dir $(SIGNOFF_SDC)) \
	    --file $(TOP_NAME).gds=$(TOP_OUT)/final.gds \
	    --file $(TOP_NAME).lef=$(TOP_VIEWS)/$(TOP_NAME).lef \
	    $(foreach corner,$(HANDOFF_CORNERS),--file $(TOP_NAME)_$(corner).lib=$(TOP_VIEWS)/$(TOP_NAME)_$(corner).lib) \
	    --file $(PARTITION).gds=$(PARTITION_OUT)/final.gds \
	    --file $(PARTITION).lef=$(PARTITION_VIEWS)/$(PARTITION).lef \
	    $(foreach corner,$(HANDOFF_CORNERS),--file $(PARTITION)_$(corner).lib=$(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib) \
	    --file $(TOP_NAME).v=$(TOP_OUT)/final.v \
	    --file $(PARTITION).v=$(PARTITION_OUT)/final.v \
	    --signoff $(SIGNOFF_TOP_OUT) $(TOP_OUT)/final.def \
	    --signoff $(SIGNOFF_PARTITION_OUT) $(PARTITION_OUT)/final.def \
	    $(foreach corner,$(HANDOFF_CORNERS),--file $(TOP_NAME)_$(corner).spef=$(SIGNOFF_TOP_OUT)/parasitics/$(corner).spef) \
	    $(foreach corner,$(HANDOFF_CORNERS),--file $(PARTITION)_$(corner).spef=$(SIGNOFF_PARTITION_OUT)/parasitics/$(corner).spef) \
	    $(addprefix --sdc ,$(HANDOFF_SDC_FILES))

# The set's LEF, Liberty, netlists, parasitics and SDCs read in fresh timing
# sessions, one for each corner of the partition and each mode and corner of
# the top. Any warning not accepted in scripts/check_handoff.py fails.
check-handoff: handoff
	python3 scripts/check_handoff.py --router "$(CHECK_ROUTER)" --set $(HANDOFF_CHECKED) \
	    $(addprefix --mode ,$(HANDOFF_MODES)) $(addprefix --corner ,$(HANDOFF_CORNERS)) \
	    --tech-lef $(TECH_LEF) --kit-lef "$(CELL_LEF) $(SRAM_LEF)" \
	    --kit-liberty "$(CELL_LIB_DIR)/sky130_fd_sc_hd__{corner}.lib $(SRAM_LIB)" \
	    --out $(HANDOFF_CHECK_OUT)/set
