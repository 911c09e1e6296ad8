# ============================================================================
# eco.mk
# Metal-only ECOs on the released routed databases
# ============================================================================

ECO_ROOT    := $(BUILD)/eco
ECO_SCRIPTS := flow/eco/eco.py flow/eco/plan.py flow/eco/drive.py flow/eco/netlist.py flow/eco/logic.py \
               flow/eco/walls.py flow/eco/diodes.py flow/eco/apply.tcl flow/eco/timing.tcl \
               flow/eco/reroute.py flow/eco/route.tcl flow/eco/check.tcl flow/eco/antenna.tcl \
               flow/eco/database.tcl flow/scripts/read_design.tcl flow/top/contacts.tcl \
               tools/eco_remap.tcl $(SYNTH_SCRIPT) $(PNR_HOOKS)

# Changes and their levels
ECO_LEVEL_count_status := top
ECO_LEVEL_row_changed  := partition
ECO_LEVEL_spare_demand := partition

# Planner options of a change beyond those of its level go in
# ECO_OPTIONS_NAME. On the 1.5 top the count change is mended at its base
# gate's input pin: remade as a new net, it left a size-1 spare gate 14.1 fF
# to drive against 12.2 fF of room (run eco_12).
ECO_OPTIONS_count_status := --narrow

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
ECO_BASE_partition   := $(BUILD)/cla_partition
ECO_RTL_partition    := $(PARTITION_RTL)
ECO_LEF_partition    := $(CELL_LEF)
ECO_LIB_partition    := $(LIB_SS)
ECO_FAST_partition   := $(LIB_FF)
ECO_SDC_partition    := func=constraints/cla_partition.func.sdc shift=constraints/cla_partition.shift.sdc
ECO_LAYERS_partition := --signal-layers met1-met4 --clock-layers met3-met4
ECO_SYNTH_partition  := --set SYNTH_TOP=$(PARTITION) --set SYNTH_SDC=$(PARTITION_SDC) --set "SYNTH_LIBS=$(LIB_SS)"
ECO_PLAN_partition   := --hold scan_en=0 --unchecked 'g_chain*'
ECO_GDS_partition    := $(PYTHON_EXE) flow/scripts/stream_gds.py --def {def_path} \
                        $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF)) --gds $(CELL_GDS) --tech $(KLAYOUT_TECH) \
                        --top $(PARTITION) --output {gds}

ECO_BASE_top   := $(BUILD)/cla_top
ECO_RTL_top    := $(TOP_RTL)
ECO_LEF_top    := $(TOP_CELL_LEF)
ECO_LIB_top    := $(TOP_LIBERTY)
ECO_FAST_top   := $(TOP_LIBERTY_FAST)
ECO_SDC_top    := func=constraints/cla_top.func.sdc shift=constraints/cla_top.shift.sdc
ECO_LAYERS_top := --signal-layers met1-met5 --clock-layers met3-met5
ECO_SYNTH_top  := --set SYNTH_TOP=$(TOP_NAME) --set SYNTH_SDC=$(TOP_SDC) --set "SYNTH_LIBS=$(TOP_LIBERTY)" \
                  --set SYNTH_BLACKBOX=cla_partition
ECO_PLAN_top   := --hold scan_en=0 --boundary nearest --liberty $(SRAM_LIB) --block $(BUILD)/cla_partition/final.v --lef $(SRAM_LEF)
ECO_GDS_top    := $(PYTHON_EXE) flow/top/top_gds.py --def {def_path} \
                  $(addprefix --lef ,$(TECH_LEF) $(TOP_CELL_LEF)) $(addprefix --gds ,$(TOP_GDS_INPUTS)) \
                  --tech $(KLAYOUT_TECH) --top $(TOP_NAME) --block cla_partition=4 --block $(SRAM)=8 --output {gds}

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
# make eco-NAME applies eco/NAME to a copy and the copy's netlist to the
# released layout of its level, in build/eco/NAME.
ECO_LEVEL = $(ECO_LEVEL_$*)

eco-%: spare-lists
	@test -n "$(ECO_LEVEL)" || { echo "eco: no change $*"; exit 1; }
	@$(STAGE) --name eco --folder $(ECO_ROOT)/$* \
	    $(addprefix --input ,$(wildcard eco/$*/*) $(ECO_SCRIPTS) $(ECO_RTL_$(ECO_LEVEL))) \
	    $(addprefix --input ,$(addprefix $(ECO_BASE_$(ECO_LEVEL))/,final.odb final.def final.v spares.json)) \
	    $(addprefix --input ,$(TECH_LEF) $(ECO_LEF_$(ECO_LEVEL)) $(ECO_LIB_$(ECO_LEVEL)) $(ECO_FAST_$(ECO_LEVEL))) \
	    --set "TOOL_VERSIONS=$(TOOL_VERSIONS)" \
	    --set ECO_LEVEL=$(ECO_LEVEL) \
	    --set ECO_PATCH=eco/$* \
	    --set ECO_OUT=$(ECO_ROOT)/$* \
	    --set ECO_BASE=$(ECO_BASE_$(ECO_LEVEL)) \
	    --set "ECO_RTL=$(ECO_RTL_$(ECO_LEVEL))" \
	    --set "ECO_SYNTH=$(SYNTH) $(SYNTH_SCRIPT)" \
	    $(ECO_SYNTH_$(ECO_LEVEL)) \
	    --set "SYNTH_LEF=$(TECH_LEF) $(ECO_LEF_$(ECO_LEVEL))" \
	    --set SYNTH_THREADS=$(SYNTH_THREADS) \
	    --set "SYNTH_DONT_USE=$(SYNTH_DONT_USE)" \
	    --set "ECO_ROUTER=$(PNR)" \
	    --set TECH_LEF=$(TECH_LEF) \
	    --set "CELL_LEF=$(ECO_LEF_$(ECO_LEVEL))" \
	    --set "LIBERTY=$(ECO_LIB_$(ECO_LEVEL))" \
	    --set "LIBERTY_FAST=$(ECO_FAST_$(ECO_LEVEL))" \
	    --set PLATFORM_DIR=$(PLATFORM_DIR) \
	    --set PNR_HOOKS=$(PNR_HOOKS) \
	    --set PNR_THREADS=$(PNR_THREADS) \
	    --set "ECO_MODES=$(ECO_SDC_$(ECO_LEVEL))" \
	    --set RCX_RULES_MAX=$(RCX_RULES_MAX) \
	    --set RCX_RULES_MIN=$(RCX_RULES_MIN) \
	    --set "ECO_PLAN_ARGS=$(ECO_PLAN_$(ECO_LEVEL)) $(ECO_OPTIONS_$*) --liberty $(LIB_SS) $(addprefix --lef ,$(CELL_LEF)) \
	           --tech-lef $(TECH_LEF) $(addprefix --route-lef ,$(ECO_LEF_$(ECO_LEVEL))) \
	           --remap-cmd 'make -s eco-remap ECO_CONE={input} ECO_NETLIST={output} ECO_DONT_USE={dont_use}'" \
	    --set "ECO_REROUTE_ARGS=--router '$(PNR)' --threads $(PNR_THREADS) --tech-lef $(TECH_LEF) \
	           $(addprefix --lef ,$(ECO_LEF_$(ECO_LEVEL))) $(ECO_LAYERS_$(ECO_LEVEL)) --antenna-cmd '$(CHECK_ROUTER)'" \
	    --set "ECO_WALLS_ARGS=--tech-lef $(TECH_LEF) $(addprefix --lef ,$(ECO_LEF_$(ECO_LEVEL)))" \
	    --set "ECO_DIODE_ARGS=$(addprefix --lef ,$(ECO_LEF_$(ECO_LEVEL)))" \
	    --set "ECO_GDS=$(ECO_GDS_$(ECO_LEVEL))" \
	    --output $(ECO_ROOT)/$*/final.def \
	    --output $(ECO_ROOT)/$*/final.gds \
	    --output $(ECO_ROOT)/$*/eco.json \
	    --run "python3 flow/eco/eco.py --name $*"

# ----------------------------------------------------------------------------
# Seeded cases of the stage's checks
# ----------------------------------------------------------------------------
# make eco-seeded runs each check of the metal-only stage once on a seeded
# fault, in build/eco/seeded. The faults name nets, pins and spares of the
# 1.4 top, so the cases run on the 1.4 rebuild (make release-1.4). It reads
# the count change's synthesized copy, which make eco-count_status leaves
# behind even when its plan refuses the change; the RTL of 1.4 and 1.5 is
# the same.
SEEDED_ROOT := $(ECO_ROOT)/seeded
SEEDED_BASE := $(BUILD)/release_1_4/build/cla_top

.PHONY: eco-seeded
eco-seeded:
	@test -f $(ECO_ROOT)/count_status/synth.v || { echo "eco-seeded: run make eco-count_status first"; exit 1; }
	@test -f $(SEEDED_BASE)/final.def || { echo "eco-seeded: no 1.4 top in $(SEEDED_BASE) (make release-1.4)"; exit 1; }
	@mkdir -p $(SEEDED_ROOT)
	@python3 scripts/spare_list.py --plan $(SEEDED_BASE)/spares_plan.json --def $(SEEDED_BASE)/final.def \
	    --json $(SEEDED_BASE)/spares.json --csv $(SEEDED_ROOT)/spares_1_4.csv
	@$(STAGE) --name seeded --folder $(SEEDED_ROOT) --force \
	    $(addprefix --input ,$(ECO_SCRIPTS) flow/eco/seeded.py $(ECO_ROOT)/count_status/synth.v) \
	    $(addprefix --input ,$(addprefix $(SEEDED_BASE)/,final.odb final.def final.v spares.json)) \
	    --set ECO_BASE=$(SEEDED_BASE) \
	    --set "ECO_ROUTER=$(PNR)" \
	    --set TECH_LEF=$(TECH_LEF) \
	    --set "CELL_LEF=$(ECO_LEF_top)" \
	    --set "LIBERTY=$(ECO_LIB_top)" \
	    --set "LIBERTY_FAST=$(ECO_FAST_top)" \
	    --set PLATFORM_DIR=$(PLATFORM_DIR) \
	    --set PNR_HOOKS=$(PNR_HOOKS) \
	    --set PNR_THREADS=$(PNR_THREADS) \
	    --set "ECO_MODES=$(ECO_SDC_top)" \
	    --set "ECO_PLAN_ARGS=$(ECO_PLAN_top) --liberty $(LIB_SS) $(addprefix --lef ,$(CELL_LEF)) \
	           --tech-lef $(TECH_LEF) $(addprefix --route-lef ,$(ECO_LEF_top)) \
	           --remap-cmd 'make -s eco-remap ECO_CONE={input} ECO_NETLIST={output} ECO_DONT_USE={dont_use}'" \
	    --set "ECO_REROUTE_ARGS=--router '$(PNR)' --threads $(PNR_THREADS) --tech-lef $(TECH_LEF) \
	           $(addprefix --lef ,$(ECO_LEF_top)) $(ECO_LAYERS_top) --antenna-cmd '$(CHECK_ROUTER)'" \
	    --set "ECO_ANTENNA_CMD=$(CHECK_ROUTER)" \
	    --set "ECO_DIODE_ARGS=$(addprefix --lef ,$(ECO_LEF_top))" \
	    --output $(SEEDED_ROOT)/cases.txt \
	    --run "python3 flow/eco/seeded.py --out $(SEEDED_ROOT) --new $(ECO_ROOT)/count_status/synth.v"

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# make copy-NAME writes the released sources with eco/NAME applied to
# build/copy/NAME/src, for the change's function checks without a layout.
COPY_ROOT    := $(BUILD)/copy
COPY_SOURCES := rtl model tests/cases tb design.json designs

copy-%:
	@test -d eco/$* || { echo "copy: no patch set eco/$*"; exit 1; }
	@$(STAGE) --name copy --folder $(COPY_ROOT)/$* \
	    $(addprefix --input ,$(wildcard eco/$*/*) $(COPY_SOURCES) flow/eco/patched.py) \
	    --output $(COPY_ROOT)/$*/src/design.json \
	    --run "python3 flow/eco/patched.py --patch eco/$* --out $(COPY_ROOT)/$*"

# ----------------------------------------------------------------------------
# Remap of a patch cone onto spare kinds
# ----------------------------------------------------------------------------
# Called by the planner with ECO_CONE, ECO_NETLIST and ECO_DONT_USE.
.PHONY: eco-remap
eco-remap:
	ECO_TOP=eco_cone ECO_CONE=$(ECO_CONE) ECO_NETLIST=$(ECO_NETLIST) ECO_DONT_USE=$(ECO_DONT_USE) \
	SYNTH_LIBS="$(LIB_SS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) tools/eco_remap.tcl

# ----------------------------------------------------------------------------
# Views of a changed partition and the top merged with it
# ----------------------------------------------------------------------------
# The top's layout stays as released. Only its GDS is merged again with the
# changed partition's GDS.
views-eco-%: eco-%
	@$(STAGE) --name views --folder $(ECO_ROOT)/$* $(LAYOUT_SETTINGS) \
	    $(addprefix --input ,$(ECO_ROOT)/$*/final.odb $(LIB_SS) $(LIB_TT) $(LIB_FF) $(PARTITION_VIEWS)/$(PARTITION).views.sdc) \
	    $(addprefix --input ,$(RCX_RULES_MAX) $(RCX_RULES_NOM) $(RCX_RULES_MIN) flow/partition/views.tcl $(LAYOUT_SCRIPTS)) \
	    --set FLOW_OUT=$(ECO_ROOT)/$* \
	    --set TOP=$(PARTITION) \
	    --set "CELL_LEF=$(CELL_LEF)" \
	    --set STAGE_DB=$(ECO_ROOT)/$*/final.odb \
	    --set LIBERTY=$(LIB_SS) \
	    --set CLOCK_TREE_BUILT=1 \
	    --output $(ECO_ROOT)/$*/views/$(PARTITION).lef \
	    --output $(ECO_ROOT)/$*/views/$(PARTITION)_ss_100C_1v60.lib \
	    --output $(ECO_ROOT)/$*/views/$(PARTITION)_tt_025C_1v80.lib \
	    --output $(ECO_ROOT)/$*/views/$(PARTITION)_ff_n40C_1v95.lib \
	    $(call PARTITION_VIEW,lef,$(LIB_SS),$(RCX_RULES_MAX)) \
	    $(call PARTITION_VIEW,ss_100C_1v60,$(LIB_SS),$(RCX_RULES_MAX)) \
	    $(call PARTITION_VIEW,tt_025C_1v80,$(LIB_TT),$(RCX_RULES_NOM)) \
	    $(call PARTITION_VIEW,ff_n40C_1v95,$(LIB_FF),$(RCX_RULES_MIN))

top-gds-eco-%: eco-%
	@$(STAGE) --name top_gds --folder $(ECO_ROOT)/$* \
	    $(addprefix --input ,$(TOP_OUT)/final.def $(TECH_LEF) $(TOP_CELL_LEF) $(CELL_GDS) $(SRAM_GDS)) \
	    $(addprefix --input ,$(ECO_ROOT)/$*/final.gds $(KLAYOUT_TECH) flow/top/top_gds.py) \
	    --output $(ECO_ROOT)/$*/top/final.gds \
	    --run "mkdir -p $(ECO_ROOT)/$*/top" \
	    --run "$(PYTHON_EXE) flow/top/top_gds.py --def $(TOP_OUT)/final.def \
	           $(addprefix --lef ,$(TECH_LEF) $(TOP_CELL_LEF)) $(addprefix --gds ,$(CELL_GDS) $(SRAM_GDS) $(ECO_ROOT)/$*/final.gds) \
	           --tech $(KLAYOUT_TECH) --top $(TOP_NAME) --block cla_partition=4 --block $(SRAM)=8 \
	           --output $(ECO_ROOT)/$*/top/final.gds"

# ----------------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------------
# Each trial passes a whole sign-off run of every configuration it names,
# then the flat timing, insertion delay and read latency checks on its
# layouts. They are rehearsals on the current release and are not released.
ECO_SIGNOFF = \
	mkdir -p $(SIGNOFF_LOGS); \
	log=$(SIGNOFF_LOGS)/$(1).log; \
	$(SIGNOFF_CMD) signoff/$(1).toml --record > $$log 2>&1 || true; \
	verdict=$$(grep -oE '^SIGNOFF [A-Z]+' $$log | tail -1); \
	echo "$(1): $${verdict:-no verdict} (log $$log)"; \
	[ "$$verdict" = "SIGNOFF PASS" ]

ECO_CHECKS = $(MAKE) --no-print-directory flat-timing insertion-delay read-latency CHECKS_OUT=$(ECO_ROOT)/$(1)/checks

.PHONY: trial-count_status trial-row_changed

trial-count_status: eco-count_status
	@$(call ECO_SIGNOFF,eco_count_status)
	@$(call ECO_CHECKS,count_status) CHECK_TOP_DEF=$(ECO_ROOT)/count_status/final.def \
	    CHECK_TOP_NETLIST=$(ECO_ROOT)/count_status/final.v SIGNOFF_TOP_OUT=$(BUILD)/signoff/eco-count_status

trial-row_changed: views-eco-row_changed top-gds-eco-row_changed
	@$(call ECO_SIGNOFF,eco_row_changed)
	@$(call ECO_SIGNOFF,eco_row_changed_top)
	@$(call ECO_CHECKS,row_changed) CHECK_PARTITION_DEF=$(ECO_ROOT)/row_changed/final.def \
	    CHECK_PARTITION_NETLIST=$(ECO_ROOT)/row_changed/final.v \
	    CHECK_PARTITION_LEF=$(ECO_ROOT)/row_changed/views/cla_partition.lef \
	    SIGNOFF_PARTITION_OUT=$(BUILD)/signoff/eco-row_changed SIGNOFF_TOP_OUT=$(BUILD)/signoff/eco-row_changed-top
