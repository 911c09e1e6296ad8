# ============================================================================
# partition.mk
# Partition flow from synthesis to GDS and routed views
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

# Extraction rules and cell layouts of the kit
RCX_RULES_MAX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_RULES_NOM := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
RCX_RULES_MIN := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
CELL_GDS      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
KLAYOUT_TECH  := $(PLATFORM_DIR)/sky130hd.lyt
PYTHON_EXE    ?= python3

.PHONY: synth-partition floorplan-partition gpl-partition place-partition \
        cts-partition route-partition eco-partition gds-partition \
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
	    $(addprefix --input ,flow/partition/global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/spares.tcl) \
	    --set STAGE_DB=$(PARTITION_OUT)/2_floorplan.odb \
	    --set LIBERTY=$(LIB_SS) \
	    --output $(PARTITION_OUT)/3_global_place.odb \
	    --output $(PARTITION_OUT)/spares_plan.json \
	    --output $(PARTITION_OUT)/3_global_place.def \
	    --run "$(PNR) flow/partition/global_place.tcl"

place-partition: gpl-partition
	@$(STAGE) --name place --folder $(PARTITION_OUT) $(PARTITION_LAYOUT) \
	    $(addprefix --input ,$(PARTITION_OUT)/3_global_place.odb $(LIB_SS) flow/partition/place.tcl) \
	    --input flow/scripts/repair_limits.tcl \
	    --set STAGE_DB=$(PARTITION_OUT)/3_global_place.odb \
	    --set LIBERTY=$(LIB_SS) \
	    --output $(PARTITION_OUT)/3_place.odb \
	    --output $(PARTITION_OUT)/3_place.def \
	    --output $(PARTITION_OUT)/3_place.v \
	    --run "$(PNR) flow/partition/place.tcl"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
cts-partition: place-partition
	@$(STAGE) --name cts --folder $(PARTITION_OUT) $(PARTITION_LAYOUT) \
	    $(addprefix --input ,$(PARTITION_OUT)/3_place.odb $(LIB_SS) $(LIB_FF)) \
	    $(addprefix --input ,flow/partition/cts.tcl flow/scripts/clone_gates.tcl flow/scripts/repair_limits.tcl) \
	    --set STAGE_DB=$(PARTITION_OUT)/3_place.odb \
	    --set LIBERTY=$(LIB_SS) \
	    --set LIBERTY_FAST=$(LIB_FF) \
	    --output $(PARTITION_OUT)/4_cts.odb \
	    --output $(PARTITION_OUT)/4_cts.def \
	    --run "$(PNR) flow/partition/cts.tcl"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
route-partition: cts-partition
	@$(STAGE) --name route --folder $(PARTITION_OUT) $(PARTITION_LAYOUT) \
	    $(addprefix --input ,$(PARTITION_OUT)/4_cts.odb $(LIB_SS) $(LIB_FF)) \
	    $(addprefix --input ,flow/partition/route.tcl flow/scripts/repair_limits.tcl) \
	    --set STAGE_DB=$(PARTITION_OUT)/4_cts.odb \
	    --set LIBERTY=$(LIB_SS) \
	    --set LIBERTY_FAST=$(LIB_FF) \
	    --set CLOCK_TREE_BUILT=1 \
	    --output $(PARTITION_OUT)/5_route.odb \
	    --output $(PARTITION_OUT)/5_route.def \
	    --run "$(PNR) flow/partition/route.tcl"

# The ECO stage repairs what extraction finds on the routed database, and
# writes final.odb, final.def and final.v also when nothing is left to repair.
eco-partition: route-partition
	@$(STAGE) --name eco --folder $(PARTITION_OUT) $(PARTITION_LAYOUT) \
	    $(addprefix --input ,$(PARTITION_OUT)/5_route.odb $(LIB_SS) $(LIB_FF)) \
	    $(addprefix --input ,flow/partition/eco.tcl flow/scripts/repair_limits.tcl) \
	    $(addprefix --input ,$(RCX_RULES_MAX) $(RCX_RULES_MIN)) \
	    --set STAGE_DB=$(PARTITION_OUT)/5_route.odb \
	    --set LIBERTY=$(LIB_SS) \
	    --set LIBERTY_FAST=$(LIB_FF) \
	    --set CLOCK_TREE_BUILT=1 \
	    --set RCX_RULES_MAX=$(RCX_RULES_MAX) \
	    --set RCX_RULES_MIN=$(RCX_RULES_MIN) \
	    --output $(PARTITION_OUT)/final.odb \
	    --output $(PARTITION_OUT)/final.def \
	    --output $(PARTITION_OUT)/final.v \
	    --run "$(PNR) flow/partition/eco.tcl"

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
gds-partition: eco-partition
	@$(STAGE) --name gds --folder $(PARTITION_OUT) \
	    $(addprefix --input ,$(PARTITION_OUT)/final.def $(TECH_LEF) $(CELL_LEF) $(CELL_GDS) $(KLAYOUT_TECH)) \
	    --input flow/scripts/stream_gds.py \
	    --output $(PARTITION_OUT)/final.gds \
	    --run "$(PYTHON_EXE) flow/scripts/stream_gds.py --def $(PARTITION_OUT)/final.def \
	           $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF)) --gds $(CELL_GDS) --tech $(KLAYOUT_TECH) \
	           --top $(PARTITION) --output $(PARTITION_OUT)/final.gds"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Each view runs in a session of its own, because with several corners loaded
# every view would get the slow corner's clock to output. Each Liberty view is
# timed on the routed design with the extraction rules of its corner.
PARTITION_VIEW = \
	--run "VIEW=$(1) LIBERTY=$(2) RCX_RULES=$(3) SDC=$(PARTITION_VIEWS)/$(PARTITION).views.sdc \
	       $(PNR) flow/partition/views.tcl"

views-partition: eco-partition
	@$(STAGE) --name views --folder $(PARTITION_OUT) $(PARTITION_LAYOUT) \
	    $(addprefix --input ,$(PARTITION_OUT)/final.odb $(LIB_SS) $(LIB_TT) $(LIB_FF)) \
	    $(addprefix --input ,$(RCX_RULES_MAX) $(RCX_RULES_NOM) $(RCX_RULES_MIN)) \
	    $(addprefix --input ,flow/partition/views.tcl flow/scripts/sdc_views.py) \
	    --set STAGE_DB=$(PARTITION_OUT)/final.odb \
	    --set LIBERTY=$(LIB_SS) \
	    --set CLOCK_TREE_BUILT=1 \
	    --output $(PARTITION_VIEWS)/$(PARTITION).lef \
	    --output $(PARTITION_VIEWS)/$(PARTITION)_ss_100C_1v60.lib \
	    --output $(PARTITION_VIEWS)/$(PARTITION)_tt_025C_1v80.lib \
	    --output $(PARTITION_VIEWS)/$(PARTITION)_ff_n40C_1v95.lib \
	    --run "mkdir -p $(PARTITION_VIEWS)" \
	    --run "python3 flow/scripts/sdc_views.py $(PARTITION_SDC) $(PARTITION_VIEWS)/$(PARTITION).views.sdc" \
	    $(call PARTITION_VIEW,lef,$(LIB_SS),$(RCX_RULES_MAX)) \
	    $(call PARTITION_VIEW,ss_100C_1v60,$(LIB_SS),$(RCX_RULES_MAX)) \
	    $(call PARTITION_VIEW,tt_025C_1v80,$(LIB_TT),$(RCX_RULES_NOM)) \
	    $(call PARTITION_VIEW,ff_n40C_1v95,$(LIB_FF),$(RCX_RULES_MIN))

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
