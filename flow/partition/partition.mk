# ============================================================================
# partition.mk
# Partition flow from synthesis to placed views
# ============================================================================

PARTITION         := cla_partition
PARTITION_OUT     ?= $(BUILD)/cla_partition
PARTITION_PKG     ?= rtl/cla_pkg.sv
PARTITION_RTL     := $(PARTITION_PKG) \
                     rtl/cla_clock_gate.sv \
                     rtl/cla_lockup_latch.sv \
                     rtl/cla_column.sv \
                     rtl/cla_popcount.sv \
                     rtl/cla_partition.sv
PARTITION_SDC     := constraints/cla_partition.func.sdc
PARTITION_SDC_ALL := constraints/cla_partition.common.sdc \
                     constraints/cla_partition.func.sdc \
                     constraints/cla_partition.shift.sdc \
                     $(SIGNOFF_SDC)

PARTITION_SYNTH   := $(PARTITION_OUT)/synth
PARTITION_NETLIST := $(PARTITION_OUT)/synth.v
PARTITION_VIEWS   := $(PARTITION_OUT)/views

PARTITION_LAYOUT := $(LAYOUT_SETTINGS) \
    --set FLOW_OUT=$(PARTITION_OUT) \
    --set TOP=$(PARTITION) \
    --set "CELL_LEF=$(CELL_LEF)" \
    --set "SDC=$(PARTITION_SDC)" \
    $(addprefix --input ,$(LAYOUT_SCRIPTS) $(PARTITION_SDC_ALL) $(TECH_LEF) $(CELL_LEF))

.PHONY: synth-partition floorplan-partition gpl-partition place-partition \
        views-partition equiv-partition ci-flow-partition

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth-partition:
	@$(STAGE) --name synth --folder $(PARTITION_OUT) \
	    $(addprefix --input ,$(PARTITION_RTL) $(PARTITION_SDC) $(PARTITION_SDC_ALL) $(SYNTH_SCRIPT) $(LIB_SS) $(TECH_LEF) $(CELL_LEF)) \
	    --set SYNTH_TOP=$(PARTITION) \
	    --set "SYNTH_FILES=$(PARTITION_RTL)" \
	    --set "SYNTH_LIBS=$(LIB_SS)" \
	    --set "SYNTH_LEF=$(TECH_LEF) $(CELL_LEF)" \
	    --set SYNTH_SDC=$(PARTITION_SDC) \
	    --set SYNTH_OUT=$(PARTITION_SYNTH) \
	    --set SYNTH_NETLIST=$(PARTITION_NETLIST) \
	    --set SYNTH_THREADS=$(SYNTH_THREADS) \
	    --set "SYNTH_DONT_USE=$(SYNTH_DONT_USE)" \
	    --set "TOOL_VERSIONS=$(TOOL_VERSIONS)" \
	    --output $(PARTITION_NETLIST) \
	    --output $(PARTITION_SYNTH)/cells.rpt \
	    --fail-on "$(SYNTH_LOG_FAIL)" \
	    --run "$(SYNTH) $(SYNTH_SCRIPT)"

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
floorplan-partition: synth-partition
	@$(STAGE) --name floorplan --folder $(PARTITION_OUT) $(PARTITION_LAYOUT) \
	    $(addprefix --input ,$(PARTITION_NETLIST) $(PARTITION_SYNTH)/cells.rpt $(PARTITION_PKG) $(LIB_SS)) \
	    $(addprefix --input ,flow/partition/floorplan.tcl flow/partition/pdn.tcl flow/partition/outline.py) \
	    $(addprefix --input ,flow/partition/pins.py flow/scripts/scan_swap.tcl) \
	    --set NETLIST=$(PARTITION_NETLIST) \
	    --set LIBERTY=$(LIB_SS) \
	    --output $(PARTITION_OUT)/2_floorplan.odb \
	    --output $(PARTITION_OUT)/2_floorplan.def \
	    --run "python3 flow/partition/outline.py --usage $(PARTITION_SYNTH)/cells.rpt --liberty $(LIB_SS) \
	           --json $(PARTITION_OUT)/outline.json --tcl $(PARTITION_OUT)/outline.tcl" \
	    --run "python3 flow/partition/pins.py --netlist $(PARTITION_NETLIST) --top $(PARTITION) \
	           --package $(PARTITION_PKG) --outline $(PARTITION_OUT)/outline.json \
	           --tcl $(PARTITION_OUT)/pins.tcl --json $(PARTITION_OUT)/pins.json" \
	    --run "$(PNR) flow/partition/floorplan.tcl"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
gpl-partition: floorplan-partition
	@$(STAGE) --name global_place --folder $(PARTITION_OUT) $(PARTITION_LAYOUT) \
	    $(addprefix --input ,$(PARTITION_OUT)/2_floorplan.odb $(LIB_SS)) \
	    $(addprefix --input ,flow/partition/global_place.tcl flow/scripts/scan_stitch.tcl) \
	    --set STAGE_DB=$(PARTITION_OUT)/2_floorplan.odb \
	    --set LIBERTY=$(LIB_SS) \
	    --output $(PARTITION_OUT)/3_global_place.odb \
	    --output $(PARTITION_OUT)/3_global_place.def \
	    --run "$(PNR) flow/partition/global_place.tcl"

place-partition: gpl-partition
	@$(STAGE) --name place --folder $(PARTITION_OUT) $(PARTITION_LAYOUT) \
	    $(addprefix --input ,$(PARTITION_OUT)/3_global_place.odb $(LIB_SS) flow/partition/place.tcl) \
	    --set STAGE_DB=$(PARTITION_OUT)/3_global_place.odb \
	    --set LIBERTY=$(LIB_SS) \
	    --output $(PARTITION_OUT)/3_place.odb \
	    --output $(PARTITION_OUT)/3_place.def \
	    --output $(PARTITION_OUT)/3_place.v \
	    --run "$(PNR) flow/partition/place.tcl"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One session for each view: with several corners loaded, every view would
# get the slow corner's clock to output.
PARTITION_VIEW = \
	--run "VIEW=$(1) LIBERTY=$(2) SDC=$(PARTITION_VIEWS)/$(PARTITION).views.sdc $(PNR) flow/partition/views.tcl"

views-partition: place-partition
	@$(STAGE) --name views --folder $(PARTITION_OUT) $(PARTITION_LAYOUT) \
	    $(addprefix --input ,$(PARTITION_OUT)/3_place.odb $(LIB_SS) $(LIB_TT) $(LIB_FF)) \
	    $(addprefix --input ,flow/partition/views.tcl flow/scripts/sdc_views.py) \
	    --set STAGE_DB=$(PARTITION_OUT)/3_place.odb \
	    --set LIBERTY=$(LIB_SS) \
	    --output $(PARTITION_VIEWS)/$(PARTITION).lef \
	    --output $(PARTITION_VIEWS)/$(PARTITION)_ss_100C_1v60.lib \
	    --output $(PARTITION_VIEWS)/$(PARTITION)_tt_025C_1v80.lib \
	    --output $(PARTITION_VIEWS)/$(PARTITION)_ff_n40C_1v95.lib \
	    --run "mkdir -p $(PARTITION_VIEWS)" \
	    --run "python3 flow/scripts/sdc_views.py $(PARTITION_SDC) $(PARTITION_VIEWS)/$(PARTITION).views.sdc" \
	    $(call PARTITION_VIEW,lef,$(LIB_SS)) \
	    $(call PARTITION_VIEW,ss_100C_1v60,$(LIB_SS)) \
	    $(call PARTITION_VIEW,tt_025C_1v80,$(LIB_TT)) \
	    $(call PARTITION_VIEW,ff_n40C_1v95,$(LIB_FF))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# EQUIV_FROM=place proves the placed netlist, scan chains and repairs
# included, with scan_en held low and the scan outputs left out.
EQUIV_FROM ?= synth

ifeq ($(EQUIV_FROM),place)
EQUIV_NETLIST := $(PARTITION_OUT)/3_place.v
EQUIV_NEEDS   := place-partition
EQUIV_FLAGS   := --scan
else
EQUIV_NETLIST := $(PARTITION_NETLIST)
EQUIV_NEEDS   := synth-partition
EQUIV_FLAGS   :=
endif

equiv-partition: $(EQUIV_NEEDS)
	@$(STAGE) --name equiv_$(EQUIV_FROM) --folder $(PARTITION_OUT) \
	    $(addprefix --input ,$(PARTITION_RTL) $(EQUIV_NETLIST) $(PARTITION_SYNTH)/stages $(LIB_SS) $(EQUIV_SCRIPT)) \
	    --set "TOOL_VERSIONS=$(TOOL_VERSIONS)" \
	    --run "$(EQUIV_RUN) --top $(PARTITION) --folder $(PARTITION_OUT)/equiv_$(EQUIV_FROM) \
	           --netlist $(EQUIV_NETLIST) --stages $(PARTITION_SYNTH)/stages $(EQUIV_FLAGS) \
	           --liberty $(LIB_SS) --threads $(EQUIV_THREADS) $(PARTITION_RTL)"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-flow-partition: gpl-partition
