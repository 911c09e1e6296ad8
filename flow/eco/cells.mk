# ============================================================================
# cells.mk
# All-layer ECOs on the released top
# ============================================================================

CELLS_ROOT    := $(BUILD)/cells
CELLS_SCRIPTS := flow/eco/all_layer.py flow/eco/eco.py flow/eco/cells.py flow/eco/sites.py flow/eco/plan.py \
                 flow/eco/drive.py flow/eco/netlist.py flow/eco/logic.py flow/eco/cells.tcl \
                 flow/eco/timing.tcl flow/eco/reroute.py flow/eco/route.tcl flow/eco/check.tcl \
                 flow/eco/database.tcl flow/eco/clock.tcl flow/top/contacts.tcl flow/top/routed.tcl \
                 flow/top/clock_report.tcl flow/scripts/read_design.tcl \
                 tools/eco_remap.tcl $(SYNTH_SCRIPT) $(PNR_HOOKS)

# Options of a change go in CELLS_OPTIONS_NAME: --beside 'REGISTER=INSTANCE'
# puts a new register beside a base cell. Release 1.3's change is built from
# its release commit (make release-1.3).

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
# make cells-NAME synthesizes the patched copy of eco/NAME and lays its
# change onto the released top in new cells, in build/cells/NAME.
cells-%: copy-% spare-lists
	@$(STAGE) --name cells --folder $(CELLS_ROOT)/$* \
	    $(addprefix --input ,$(BUILD)/copy/$*/src/design.json $(CELLS_SCRIPTS)) \
	    $(addprefix --input ,$(addprefix $(BUILD)/copy/$*/src/,$(TOP_RTL))) \
	    $(addprefix --input ,$(addprefix $(ECO_BASE_top)/,final.odb final.def final.v spares.json)) \
	    $(addprefix --input ,$(TECH_LEF) $(TOP_CELL_LEF) $(TOP_LIBERTY) $(TOP_LIBERTY_FAST)) \
	    --set "TOOL_VERSIONS=$(TOOL_VERSIONS)" \
	    --set ECO_COPY=$(BUILD)/copy/$*/src \
	    --set ECO_OUT=$(CELLS_ROOT)/$* \
	    --set ECO_BASE=$(ECO_BASE_top) \
	    --set "ECO_RTL=$(TOP_RTL)" \
	    --set "ECO_SYNTH=$(SYNTH) $(SYNTH_SCRIPT)" \
	    $(ECO_SYNTH_top) \
	    --set "SYNTH_LEF=$(TECH_LEF) $(TOP_CELL_LEF)" \
	    --set SYNTH_THREADS=$(SYNTH_THREADS) \
	    --set "SYNTH_DONT_USE=$(SYNTH_DONT_USE)" \
	    --set "ECO_ROUTER=$(PNR)" \
	    --set TECH_LEF=$(TECH_LEF) \
	    --set "CELL_LEF=$(TOP_CELL_LEF)" \
	    --set "LIBERTY=$(TOP_LIBERTY)" \
	    --set "LIBERTY_FAST=$(TOP_LIBERTY_FAST)" \
	    --set PLATFORM_DIR=$(PLATFORM_DIR) \
	    --set PNR_HOOKS=$(PNR_HOOKS) \
	    --set PNR_THREADS=$(PNR_THREADS) \
	    --set "ECO_MODES=$(ECO_SDC_top)" \
	    --set RCX_RULES_MAX=$(RCX_RULES_MAX) \
	    --set RCX_RULES_MIN=$(RCX_RULES_MIN) \
	    --set "ECO_PLAN_ARGS=$(ECO_PLAN_top) $(CELLS_OPTIONS_$*) --liberty $(LIB_SS) \
	           $(addprefix --lef ,$(TECH_LEF) $(TOP_CELL_LEF)) --dont-use '$(SYNTH_DONT_USE)' \
	           --remap-cmd 'make -s eco-remap ECO_CONE={input} ECO_NETLIST={output} ECO_DONT_USE={dont_use}'" \
	    --set "ECO_REROUTE_ARGS=--router '$(PNR)' --threads $(PNR_THREADS) --tech-lef $(TECH_LEF) \
	           $(addprefix --lef ,$(TOP_CELL_LEF)) $(ECO_LAYERS_top)" \
	    --set "ECO_GDS=$(ECO_GDS_top)" \
	    --output $(CELLS_ROOT)/$*/synth.v \
	    --output $(CELLS_ROOT)/$*/final.def \
	    --output $(CELLS_ROOT)/$*/final.odb \
	    --output $(CELLS_ROOT)/$*/final.v \
	    --output $(CELLS_ROOT)/$*/final.gds \
	    --output $(CELLS_ROOT)/$*/eco.json \
	    --output $(CELLS_ROOT)/$*/final_clock.rpt \
	    --run "python3 flow/eco/all_layer.py --name $*"
