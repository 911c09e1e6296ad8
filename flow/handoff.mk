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

.PHONY: views-top handoff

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
# Hand-off
# ----------------------------------------------------------------------------
# The parasitics come from the sign-off runs of both levels (folders set in
# checks.mk), which must have finished on the same DEF as the flow.
handoff: views-top gds-top
	python3 scripts/handoff.py --folder $(HANDOFF_OUT) \
	    --file $(TOP_NAME).gds=$(TOP_OUT)/final.gds \
	    --file $(TOP_NAME).lef=$(TOP_VIEWS)/$(TOP_NAME).lef \
	    $(foreach corner,$(HANDOFF_CORNERS),--file $(TOP_NAME)_$(corner).lib=$(TOP_VIEWS)/$(TOP_NAME)_$(corner).lib) \
	    --file $(TOP_NAME).v=$(TOP_OUT)/final.v \
	    --file $(PARTITION).v=$(PARTITION_OUT)/final.v \
	    --signoff $(SIGNOFF_TOP_OUT) $(TOP_OUT)/final.def \
	    --signoff $(SIGNOFF_PARTITION_OUT) $(PARTITION_OUT)/final.def \
	    $(foreach corner,$(HANDOFF_CORNERS),--file $(TOP_NAME)_$(corner).spef=$(SIGNOFF_TOP_OUT)/parasitics/$(corner).spef) \
	    $(foreach corner,$(HANDOFF_CORNERS),--file $(PARTITION)_$(corner).spef=$(SIGNOFF_PARTITION_OUT)/parasitics/$(corner).spef) \
	    --sdc constraints/cla_top.func.sdc \
	    --sdc constraints/cla_top.shift.sdc
