# ============================================================================
# measure.mk
# Repair cells, slack, buffer floor and wire estimate of a routed top
# ============================================================================

# The defaults measure the 1.3 rebuild. For the top of the working tree:
#   make repair-record MEASURE_LABEL=cla_top MEASURE_BUILD=build MEASURE_ROUTED=build/cla_top \
#        MEASURE_SIGNOFF=build/signoff/cla_top
MEASURE_LABEL    ?= release_1_3
MEASURE_BUILD    ?= $(BUILD)/release_1_3/build
MEASURE_STAGES   ?= $(MEASURE_BUILD)/cla_top
MEASURE_ROUTED   ?= $(MEASURE_BUILD)/cells/discard_flags
MEASURE_SIGNOFF  ?= $(BUILD)/signoff/eco-discard_flags
MEASURE_VIEWS    ?= $(MEASURE_BUILD)/cla_partition/views
MEASURE_SRAM_LIB ?= $(MEASURE_STAGES)/views/$(SRAM)_TT_1p8V_25C.lib
MEASURE_OUT      := $(BUILD)/measure/$(MEASURE_LABEL)

MEASURE_CELL_LEF := $(CELL_LEF) $(SRAM_LEF) $(MEASURE_VIEWS)/cla_partition.lef
MEASURE_SLOW     := $(LIB_SS) $(MEASURE_VIEWS)/cla_partition_ss_100C_1v60.lib $(MEASURE_SRAM_LIB)
MEASURE_FAST     := $(LIB_FF) $(MEASURE_VIEWS)/cla_partition_ff_n40C_1v95.lib $(MEASURE_SRAM_LIB)
MEASURE_TIMING   := $(MEASURE_SIGNOFF)/timing/func
MEASURE_STAGE_DEFS := place=$(MEASURE_STAGES)/3_place.def cts=$(MEASURE_STAGES)/4_cts.def \
                      route=$(MEASURE_STAGES)/5_route.def balance=$(MEASURE_STAGES)/5_1_balance.def \
                      eco=$(MEASURE_STAGES)/final.def

.PHONY: repair-record slack-correlation buffer-reach measure-before measure-eco-timing

# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------
# $(call MEASURE_SESSION,name,database,liberty,parasitics,settings): one
# corner's endpoint slack in $(MEASURE_OUT)/name.tsv
define MEASURE_SESSION
	@$(STAGE) --name $(1) --folder $(MEASURE_OUT) $(LAYOUT_SETTINGS) \
	    $(addprefix --input ,$(LAYOUT_SCRIPTS) flow/top/measure.tcl $(TOP_SDC_ALL) $(MEASURE_CELL_LEF) $(3) $(2)) \
	    --set "CELL_LEF=$(MEASURE_CELL_LEF)" \
	    --set "LIBERTY=$(3)" \
	    --set SDC=$(TOP_SDC) \
	    --set STAGE_DB=$(2) \
	    --set MEASURE_PARASITICS=$(4) \
	    --set MEASURE_OUT=$(MEASURE_OUT)/$(1) \
	    $(5) \
	    --output $(MEASURE_OUT)/$(1).tsv \
	    --run "$(PNR) flow/top/measure.tcl"
endef

# Global placement has no repair yet, placement only slew and load repair.
# Neither has a tree, so the clock is ideal.
measure-before:
	$(call MEASURE_SESSION,before_ss,$(MEASURE_STAGES)/3_global_place.odb,$(MEASURE_SLOW),estimates,)
	$(call MEASURE_SESSION,placed_ss,$(MEASURE_STAGES)/3_place.odb,$(MEASURE_SLOW),estimates,)

MEASURE_ROUTED_DB := $(MEASURE_ROUTED)/final.odb
MEASURE_TREE      := --set CLOCK_TREE_BUILT=1

slack-correlation:
	$(call MEASURE_SESSION,routed_estimates_ss,$(MEASURE_ROUTED_DB),$(MEASURE_SLOW),estimates,$(MEASURE_TREE))
	$(call MEASURE_SESSION,routed_extracted_ss,$(MEASURE_ROUTED_DB),$(MEASURE_SLOW),extracted,$(MEASURE_TREE) \
	    --set MEASURE_RULES=$(RCX_RULES_MAX) --input $(RCX_RULES_MAX))
	$(call MEASURE_SESSION,routed_spef_ss,$(MEASURE_ROUTED_DB),$(MEASURE_SLOW),spef,$(MEASURE_TREE) \
	    --set MEASURE_SPEF=$(MEASURE_SIGNOFF)/parasitics/ss_100C_1v60.spef \
	    --input $(MEASURE_SIGNOFF)/parasitics/ss_100C_1v60.spef)
	$(call MEASURE_SESSION,routed_estimates_ff,$(MEASURE_ROUTED_DB),$(MEASURE_FAST),estimates,$(MEASURE_TREE))
	$(call MEASURE_SESSION,routed_extracted_ff,$(MEASURE_ROUTED_DB),$(MEASURE_FAST),extracted,$(MEASURE_TREE) \
	    --set MEASURE_RULES=$(RCX_RULES_MIN) --input $(RCX_RULES_MIN))
	$(call MEASURE_SESSION,routed_spef_ff,$(MEASURE_ROUTED_DB),$(MEASURE_FAST),spef,$(MEASURE_TREE) \
	    --set MEASURE_SPEF=$(MEASURE_SIGNOFF)/parasitics/ff_n40C_1v95.spef \
	    --input $(MEASURE_SIGNOFF)/parasitics/ff_n40C_1v95.spef)
	python3 scripts/slack_correlation.py \
	    --setup $(MEASURE_TIMING)/ss_100C_1v60/sta.tsv --hold $(MEASURE_TIMING)/ff_n40C_1v95/sta.tsv \
	    $(foreach basis,estimates extracted spef,--flow-setup $(basis)=$(MEASURE_OUT)/routed_$(basis)_ss.tsv) \
	    $(foreach basis,estimates extracted spef,--flow-hold $(basis)=$(MEASURE_OUT)/routed_$(basis)_ff.tsv) \
	    --out $(MEASURE_OUT)

# The ECO stage's own timing of the routed top, as the stage ran it: both
# corners in one session, the layout tool's extraction, the 0.45 ns bound.
measure-eco-timing:
	@$(STAGE) --name eco_timing_func --folder $(MEASURE_OUT) $(LAYOUT_SETTINGS) \
	    $(addprefix --input ,flow/eco/timing.tcl $(TOP_SDC_ALL) $(MEASURE_CELL_LEF) $(MEASURE_SLOW) $(MEASURE_FAST)) \
	    $(addprefix --input ,$(addprefix $(MEASURE_ROUTED)/,final.def changed_nets.txt endpoints.txt)) \
	    --set "CELL_LEF=$(MEASURE_CELL_LEF)" \
	    --set "LIBERTY=$(MEASURE_SLOW)" \
	    --set "LIBERTY_FAST=$(MEASURE_FAST)" \
	    --set SDC=$(TOP_SDC) \
	    --set ECO_MODE=func \
	    --set ECO_DEF=$(MEASURE_ROUTED)/final.def \
	    --set ECO_NETS=$(MEASURE_ROUTED)/changed_nets.txt \
	    --set ECO_ENDPOINTS=$(MEASURE_ROUTED)/endpoints.txt \
	    --set ECO_MAX_SLEW=0.45 \
	    --set ECO_RULES_MAX=$(RCX_RULES_MAX) \
	    --set ECO_RULES_MIN=$(RCX_RULES_MIN) \
	    --set ECO_REPORT=$(MEASURE_OUT)/eco_timing_func \
	    --output $(MEASURE_OUT)/eco_timing_func.rpt \
	    --run "$(PNR) flow/eco/timing.tcl"
	@grep '^timing:' $(MEASURE_OUT)/logs/eco_timing_func.log

# ----------------------------------------------------------------------------
# Buffer reach
# ----------------------------------------------------------------------------
# The bound is the ECO stage's slew limit, 0.05 ns inside the design's.
# MEASURE_WIRES adds wires as NAME R C (kohm/um, pF/um) to the setRC layers.
MEASURE_SLEW  := 0.45
MEASURE_WIRES ?=

buffer-reach:
	@$(STAGE) --name buffer_reach --folder $(MEASURE_OUT) \
	    $(addprefix --input ,flow/top/buffer_reach.tcl $(TECH_LEF) $(CELL_LEF) $(LIB_SS)) \
	    --set PNR_THREADS=$(PNR_THREADS) \
	    --set TECH_LEF=$(TECH_LEF) \
	    --set CELL_LEF=$(CELL_LEF) \
	    --set REACH_LIBERTY=$(LIB_SS) \
	    --set REACH_SLEW=$(MEASURE_SLEW) \
	    --set "REACH_CELLS=buf_16 buf_12" \
	    --set REACH_OUT=$(MEASURE_OUT)/reach \
	    --set "REACH_WIRES=$(MEASURE_WIRES)" \
	    --output $(MEASURE_OUT)/reach_um.tsv \
	    --run "$(PNR) flow/top/buffer_reach.tcl"

# ----------------------------------------------------------------------------
# ECO wire estimate
# ----------------------------------------------------------------------------
# The planner's wire capacitance against extraction, on the top rehearsal's
# nets and every other cell-to-cell signal net of their length: first on the
# top with its sign-off extraction at ss, then on the routed layout that the
# rehearsal left in its ECO folder, with the flow's own extraction.
ESTIMATE_OUT     := $(BUILD)/measure/wire_estimate
ESTIMATE_SIGNOFF ?= $(SIGNOFF_TOP_OUT)
ESTIMATE_ECO     ?= $(BUILD)/eco/count_status
ESTIMATE_ARGS     = $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CHECK_PARTITION_LEF)) \
                    --liberty $(LIB_SS) --sample

.PHONY: wire-estimate
wire-estimate:
	@mkdir -p $(ESTIMATE_OUT)
	@python3 scripts/wire_estimate.py --label top --def $(CHECK_TOP_DEF) $(ESTIMATE_ARGS) \
	    --spef $(ESTIMATE_SIGNOFF)/parasitics/ss_100C_1v60.spef --signoff-report $(ESTIMATE_SIGNOFF)/report.json \
	    --nets $(ESTIMATE_ECO)/plan.json:nets_changed \
	    --report $(ESTIMATE_OUT)/top.rpt --json $(ESTIMATE_OUT)/top.json
	@python3 scripts/wire_estimate.py --label "ECO layout" --def $(ESTIMATE_ECO)/final.def $(ESTIMATE_ARGS) \
	    --spef $(ESTIMATE_ECO)/timing_func_extracted_slow.spef \
	    --nets $(ESTIMATE_ECO)/eco.json:nets_rerouted \
	    --report $(ESTIMATE_OUT)/eco.rpt --json $(ESTIMATE_OUT)/eco.json

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
repair-record: measure-before buffer-reach
	python3 scripts/repair_record.py --label $(MEASURE_LABEL) \
	    --def $(MEASURE_ROUTED)/final.def \
	    $(addprefix --lef ,$(TECH_LEF) $(MEASURE_CELL_LEF)) \
	    --global-place $(MEASURE_STAGES)/3_global_place.def \
	    $(addprefix --stage ,$(MEASURE_STAGE_DEFS)) \
	    --before $(MEASURE_OUT)/before_ss.tsv \
	    --placed $(MEASURE_OUT)/placed_ss.tsv \
	    --after $(MEASURE_TIMING)/ss_100C_1v60/sta.tsv \
	    --after-hold $(MEASURE_TIMING)/ff_n40C_1v95/sta.tsv \
	    --reach $(MEASURE_OUT)/reach_um.tsv \
	    --spef $(MEASURE_SIGNOFF)/parasitics/ss_100C_1v60.spef \
	    --out $(MEASURE_OUT)

# ----------------------------------------------------------------------------
# SRAM clock pin drivers
# ----------------------------------------------------------------------------
# Slew at the bank's clock pin and delay of the candidate driver pairs at
# each corner, for the pin and its wire, 7.7 to 9.5 fF (floorplan document,
# clock pin drivers).
PIN_DRIVER_OUT := $(BUILD)/measure/pin_drivers

.PHONY: clock-pin-table
clock-pin-table:
	@mkdir -p $(PIN_DRIVER_OUT)
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	    CHECK_CORNER=$$corner CHECK_CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib \
	    CHECK_SRAM_LIB=$(SRAM_LIB) CHECK_SRAM=$(SRAM) \
	    CHECK_OUT=$(PIN_DRIVER_OUT)/$$corner $(CHECK_STA) scripts/pin_driver_table.tcl \
	        > $(PIN_DRIVER_OUT)/$$corner.txt 2>&1 || { echo "FAIL $$corner (log $(PIN_DRIVER_OUT)/$$corner.txt)"; exit 1; }; \
	done
	@python3 scripts/pin_driver_summary.py $(PIN_DRIVER_OUT)/*.txt | tee $(PIN_DRIVER_OUT)/summary.rpt
