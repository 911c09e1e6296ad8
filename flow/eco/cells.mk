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

# New registers and the base cells they stand beside. The live flags sit at
# the header decode, the held flags at the FIFO storage of their status bit.
CELLS_OPTIONS_discard_flags := --narrow \
    --beside 'u_stream_in.line_discarded*=u_stream_in.header_kind[3]\$$_DFFE_PP_' \
    --beside 'u_stream_in.config_clean*=u_stream_in.header_kind[3]\$$_DFFE_PP_' \
    --beside 'u_stream_out.line_flag*=u_stream_out.storage[0][9]\$$_DFFE_PP_' \
    --beside 'u_stream_out.config_flag*=u_stream_out.storage[0][10]\$$_DFFE_PP_'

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

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Where the discard-flag change put its cells, for the floorplan
picture-cells-discard_flags: cells-discard_flags
	$(PYTHON_EXE) scripts/change_picture.py --plan $(CELLS_ROOT)/discard_flags/plan.json \
	    --def $(CELLS_ROOT)/discard_flags/final.def $(addprefix --lef ,$(TOP_CELL_LEF)) \
	    --macro $(SRAM) --macro $(PARTITION) --width 700 --png doc/images/cla_top_discard_flags.png

# The README's picture of the routed top of release 1.3
picture-final-discard_flags: cells-discard_flags
	python3 scripts/picture.py --def $(CELLS_ROOT)/discard_flags/final.def $(TOP_LEF_ARGS) --png doc/images/cla_top.png
