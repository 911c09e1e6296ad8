# ============================================================================
# checks.mk
# Flat timing, insertion delay, read latency and cell counts
# ============================================================================

CHECKS_OUT    := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_STA      = sta -no_splash -exit -threads $(CHECK_THREADS)
CHECK_ROUTER   = openroad -no_splash -exit -threads $(CHECK_THREADS)

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
CHECK_TOP_NETLIST       ?= $(BUILD)/cla_top/final.v
CHECK_TOP_DEF           ?= $(BUILD)/cla_top/final.def
CHECK_PARTITION_NETLIST ?= $(BUILD)/cla_partition/final.v
CHECK_PARTITION_DEF     ?= $(BUILD)/cla_partition/final.def
CHECK_PARTITION_LEF     ?= $(BUILD)/cla_partition/views/cla_partition.lef

# Sign-off output folders. Their parasitics serve when they were extracted
# from the same DEF in a finished run, since every run empties its folder
# first.
SIGNOFF_TOP_OUT       ?= $(BUILD)/signoff/cla_top
SIGNOFF_PARTITION_OUT ?= $(BUILD)/signoff/cla_partition

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------
CHECK_MODES      := func shift
CHECK_CORNERS    := ss_100C_1v60 ff_n40C_1v95
CHECK_SLOW       := ss_100C_1v60
CHECK_RULES_MAX  := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
CHECK_RULES_MIN  := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
CHECK_LIBERTY    := $(LIB_TT) $(SRAM_LIB)

# Shell lines that set lib and rules for $$corner
CHECK_CORNER_SETUP = case $$corner in \
        ss_100C_1v60) lib=$(LIB_SS); rules=$(CHECK_RULES_MAX) ;; \
        ff_n40C_1v95) lib=$(LIB_FF); rules=$(CHECK_RULES_MIN) ;; \
    esac

# Environment of one timing session, $(1) output folder
CHECK_SESSION = CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(1) \
    CHECK_CELL_LIB=$$lib CHECK_SRAM_LIB=$(SRAM_LIB) \
    CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
    CHECK_TOP_SPEF=$(CHECKS_OUT)/parasitics/cla_top_$$corner.spef \
    CHECK_PARTITION_SPEF=$(CHECKS_OUT)/parasitics/cla_partition_$$corner.spef \
    CHECK_SDC=constraints/cla_top.$$mode.sdc CHECK_INSERTION_CORNER=$(CHECK_SLOW)

# Verdict lines of a session's log, $(1) log. A log without them, or with an
# error, fails.
CHECK_VERDICTS = grep -h '^\(PASS\|FAIL\) ' $(1) || { echo "FAIL $$mode $$corner: no result (see $(1))"; status=1; }; \
    if grep -q '^Error' $(1); then echo "FAIL $$mode $$corner: the timer stopped on an error (see $(1))"; status=1; fi

.PHONY: placed-cells insertion-corners check-parasitics flat-timing insertion-delay reset-window read-latency checks

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A sign-off run exports its own DEF, so its parasitics serve when its report
# gives the layout's digest for its input. $(1) report, $(2) layout
SIGNOFF_MADE_ON = python3 -c 'import hashlib, json, os, sys; \
    digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
    sys.exit(json.load(open(sys.argv[1]))["inputs"].get(os.path.relpath(sys.argv[2])) != digest)'

# $(1) level, $(2) DEF, $(3) sign-off folder, $(4) LEF files besides the
# technology
define CHECK_EXTRACT
@mkdir -p $(CHECKS_OUT)/parasitics
@for corner in $(CHECK_CORNERS); do \
	    $(CHECK_CORNER_SETUP); \
	    spef=$(CHECKS_OUT)/parasitics/$(1)_$$corner.spef; \
	    signoff=$(3)/parasitics/$$corner.spef; \
	    if [ ! -f $(2) ]; then \
	        echo "parasitics $(1) $$corner: no layout $(2)"; \
	        rm -f $$spef $$spef.source; \
	    elif [ -f $$signoff ] && [ $(3)/report.json -nt $$signoff ] && $(SIGNOFF_MADE_ON) $(3)/report.json $(2); then \
	        rm -f $$spef; cp $$signoff $$spef; \
	        echo "sign-off extraction $$signoff" > $$spef.source; \
	        echo "parasitics $(1) $$corner: sign-off extraction $$signoff"; \
	    elif [ -f $$spef ] && [ $$spef -nt $(2) ] && grep -q '^own' $$spef.source; then \
	        echo "parasitics $(1) $$corner: $$(cat $$spef.source), up to date"; \
	    else \
	        rm -f $$spef $$spef.source; \
	        echo "parasitics $(1) $$corner: extracting $(2) with $$(basename $$rules)"; \
	        CHECK_TECH_LEF=$(TECH_LEF) CHECK_LEFS="$(4)" CHECK_DEF=$(2) CHECK_RULES=$$rules CHECK_SPEF=$$spef \
	            $(CHECK_ROUTER) scripts/extract_parasitics.tcl > $$spef.log 2>&1 \
	            && echo "own extraction of $(2) with $$(basename $$rules)" > $$spef.source \
	            || { echo "parasitics $(1) $$corner: extraction failed (see $$spef.log)"; rm -f $$spef; }; \
	    fi; \
	done
endef

check-parasitics:
	$(call CHECK_EXTRACT,cla_partition,$(CHECK_PARTITION_DEF),$(SIGNOFF_PARTITION_OUT),$(CELL_LEF))
	$(call CHECK_EXTRACT,cla_top,$(CHECK_TOP_DEF),$(SIGNOFF_TOP_OUT),$(CELL_LEF) $(SRAM_LEF) $(CHECK_PARTITION_LEF))

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
FLAT_OUT := $(CHECKS_OUT)/flat_timing

flat-timing: check-parasitics
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	        $(CHECK_CORNER_SETUP); \
	        log=$(FLAT_OUT)/$${mode}_$$corner.log; \
	        $(call CHECK_SESSION,$(FLAT_OUT)) $(CHECK_STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	        $(call CHECK_VERDICTS,$$log); \
	    done; \
	done > $(FLAT_OUT)/summary.rpt; \
	cat $(FLAT_OUT)/summary.rpt; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(FLAT_OUT)/summary.rpt; then \
	    echo "FAIL flat timing (reports in $(FLAT_OUT))"; exit 1; \
	fi; \
	echo "PASS flat timing: modes $(CHECK_MODES) at $(CHECK_CORNERS)"

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
INSERTION_OUT := $(CHECKS_OUT)/insertion_delay

insertion-delay: check-parasitics
	@mkdir -p $(INSERTION_OUT)
	@status=0; mode=func; \
	for corner in $(CHECK_CORNERS); do \
	    $(CHECK_CORNER_SETUP); \
	    log=$(INSERTION_OUT)/$$corner.log; \
	    $(call CHECK_SESSION,$(INSERTION_OUT)) $(CHECK_STA) scripts/insertion_delay.tcl > $$log 2>&1 || status=1; \
	    $(call CHECK_VERDICTS,$$log); \
	done > $(INSERTION_OUT)/summary.rpt; \
	cat $(INSERTION_OUT)/summary.rpt; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(INSERTION_OUT)/summary.rpt; then \
	    echo "FAIL insertion delay (reports in $(INSERTION_OUT))"; exit 1; \
	fi; \
	echo "PASS insertion delay, skew and read register clocking"

# ----------------------------------------------------------------------------
# Reset window at the input port
# ----------------------------------------------------------------------------
# Where a falling rst_n is taken by s_axis_tready's register and by the port
# state's copy of the internal reset, counted from the clock edge at the pins
RESET_WINDOW_OUT := $(CHECKS_OUT)/reset_window

reset-window: check-parasitics
	@mkdir -p $(RESET_WINDOW_OUT)
	@status=0; mode=func; \
	for corner in $(CHECK_CORNERS); do \
	    $(CHECK_CORNER_SETUP); \
	    log=$(RESET_WINDOW_OUT)/$$corner.log; \
	    $(call CHECK_SESSION,$(RESET_WINDOW_OUT)) $(CHECK_STA) scripts/reset_window.tcl > $$log 2>&1 || status=1; \
	    $(call CHECK_VERDICTS,$$log); \
	    sed -n '/^register/,/^s_axis_tready at/p' $$log; \
	done > $(RESET_WINDOW_OUT)/summary.rpt; \
	cat $(RESET_WINDOW_OUT)/summary.rpt; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(RESET_WINDOW_OUT)/summary.rpt; then \
	    echo "FAIL reset window (reports in $(RESET_WINDOW_OUT))"; exit 1; \
	fi; \
	echo "PASS reset window: the port state takes rst_n no sooner than s_axis_tready"

# Insertion and skew at every corner, for the integration notes, on the
# sign-off parasitics of both levels, which must have been extracted from
# the final layouts.
INSERTION_CORNERS     := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
INSERTION_CORNERS_OUT := $(CHECKS_OUT)/insertion_corners

insertion-corners:
	@mkdir -p $(INSERTION_CORNERS_OUT)
	@status=0; mode=func; \
	for corner in $(INSERTION_CORNERS); do \
	    case $$corner in \
	        ss_100C_1v60) lib=$(LIB_SS) ;; \
	        tt_025C_1v80) lib=$(LIB_TT) ;; \
	        ff_n40C_1v95) lib=$(LIB_FF) ;; \
	    esac; \
	    log=$(INSERTION_CORNERS_OUT)/$$corner.log; \
	    top=$(SIGNOFF_TOP_OUT)/parasitics/$$corner.spef; \
	    partition=$(SIGNOFF_PARTITION_OUT)/parasitics/$$corner.spef; \
	    if [ ! -f $$top ] || ! $(SIGNOFF_MADE_ON) $(SIGNOFF_TOP_OUT)/report.json $(CHECK_TOP_DEF); then \
	        echo "FAIL $$corner: no sign-off parasitics of $(CHECK_TOP_DEF)"; status=1; continue; \
	    fi; \
	    if [ ! -f $$partition ] || ! $(SIGNOFF_MADE_ON) $(SIGNOFF_PARTITION_OUT)/report.json $(CHECK_PARTITION_DEF); then \
	        echo "FAIL $$corner: no sign-off parasitics of $(CHECK_PARTITION_DEF)"; status=1; continue; \
	    fi; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(INSERTION_CORNERS_OUT)/$$corner \
	    CHECK_CELL_LIB=$$lib CHECK_SRAM_LIB=$(SRAM_LIB) \
	    CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
	    CHECK_TOP_SPEF=$$top CHECK_PARTITION_SPEF=$$partition CHECK_SDC=constraints/cla_top.$$mode.sdc \
	    CHECK_INSERTION_CORNER=$$corner CHECK_WINDOW_CORNER=$(CHECK_SLOW) \
	        $(CHECK_STA) scripts/insertion_delay.tcl > $$log 2>&1 || status=1; \
	    $(call CHECK_VERDICTS,$$log); \
	done > $(INSERTION_CORNERS_OUT)/summary.rpt; \
	cat $(INSERTION_CORNERS_OUT)/summary.rpt; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(INSERTION_CORNERS_OUT)/summary.rpt; then \
	    echo "FAIL insertion at every corner (reports in $(INSERTION_CORNERS_OUT))"; exit 1; \
	fi; \
	echo "PASS insertion at every corner"

# ----------------------------------------------------------------------------
# Read latency
# ----------------------------------------------------------------------------
READ_LATENCY_OUT := $(CHECKS_OUT)/read_latency

read-latency:
	@mkdir -p $(READ_LATENCY_OUT)
	@python3 scripts/read_latency.py --netlist $(CHECK_PARTITION_NETLIST) --netlist $(CHECK_TOP_NETLIST) \
	    $(addprefix --liberty ,$(CHECK_LIBERTY)) --report $(READ_LATENCY_OUT)/report.rpt

# ----------------------------------------------------------------------------
# Placed cells
# ----------------------------------------------------------------------------
placed-cells:
	@mkdir -p $(CHECKS_OUT)
	@python3 scripts/placed_cells.py --partition $(CHECK_PARTITION_DEF) --top $(CHECK_TOP_DEF) \
	    | tee $(CHECKS_OUT)/placed_cells.rpt

# The top's placed cells by origin, from its final DEF and the DEF of each
# stage (floorplan document, section 3.1), beside those of release 1.4 when
# its rebuild (make release-1.4) is there
TOP_STAGE_DEFS := floorplan=2_floorplan.def global_place=3_global_place.def place=3_place.def \
                  cts=4_cts.def route=5_route.def balance=5_1_balance.def eco=6_eco.def fix=6_fix.def \
                  antenna=final.def
ORIGIN_1_4     := $(BUILD)/release_1_4/build
ORIGIN_ARGS     = --block $(SRAM) --block $(PARTITION) $(addprefix --lef ,$(CELL_LEF))

.PHONY: cell-origin
cell-origin:
	@mkdir -p $(CHECKS_OUT)
	@python3 scripts/cell_origin.py --def $(CHECK_TOP_DEF) --synth $(TOP_OUT)/synth.v \
	    $(foreach stage,$(TOP_STAGE_DEFS),--stage $(firstword $(subst =, ,$(stage)))=$(TOP_OUT)/$(lastword $(subst =, ,$(stage)))) \
	    $(ORIGIN_ARGS) --label $(CHECK_TOP_DEF) --json $(CHECKS_OUT)/cell_origin.json --readable $(TOP_OUT)/readable_plan.json \
	    > $(CHECKS_OUT)/cell_origin.rpt
	@cat $(CHECKS_OUT)/cell_origin.rpt
	@if [ -f $(ORIGIN_1_4)/cla_top/final.def ]; then \
	    python3 scripts/cell_origin.py --def $(ORIGIN_1_4)/cla_top/final.def \
	        --synth $(ORIGIN_1_4)/cla_top/synth.v $(ORIGIN_ARGS) --label "release 1.4" \
	        --json $(CHECKS_OUT)/cell_origin_1_4.json > $(CHECKS_OUT)/cell_origin_1_4.rpt; \
	    python3 scripts/cell_origin.py --compare 1.4=$(CHECKS_OUT)/cell_origin_1_4.json \
	        1.5=$(CHECKS_OUT)/cell_origin.json | tee $(CHECKS_OUT)/cell_origin_compare.rpt; \
	else \
	    echo "cell-origin: no 1.4 rebuild in $(ORIGIN_1_4), so no comparison (make release-1.4)"; \
	fi

# ----------------------------------------------------------------------------
# Readable nets
# ----------------------------------------------------------------------------
# Each net that a fix is likely to read, with its driver, nearest cluster,
# distance and estimated slew with one spare input and the wire to that
# cluster; a net that no spare can read, or a planned driver that a repair
# undid, fails.
READABLE_ARGS = $(TOP_LEF_ARGS) --liberty $(LIB_SS) --spares $(TOP_OUT)/spares_plan.json

.PHONY: readable-nets
readable-nets:
	@mkdir -p $(CHECKS_OUT)
	@python3 scripts/readable_nets.py --def $(CHECK_TOP_DEF) $(READABLE_ARGS) --plan $(TOP_OUT)/readable_plan.json \
	    --json $(CHECKS_OUT)/readable_nets.json | tee $(CHECKS_OUT)/readable_nets.rpt

# ----------------------------------------------------------------------------
# Density about the spares
# ----------------------------------------------------------------------------
# The routed met1 to met3 track share of signal wires and the density of
# movable cells in a window about every cluster
# (floorplan document, section 11.5)
DENSITY_WINDOW ?= 50

.PHONY: spare-density
spare-density:
	@mkdir -p $(CHECKS_OUT)
	@python3 scripts/spare_density.py --def $(CHECK_TOP_DEF) --tech-lef $(TECH_LEF) $(addprefix --lef ,$(TOP_CELL_LEF)) \
	    --plan $(TOP_OUT)/spares_plan.json --window $(DENSITY_WINDOW) --csv $(CHECKS_OUT)/spare_density.csv \
	    | tee $(CHECKS_OUT)/spare_density.rpt

# ----------------------------------------------------------------------------
# SRAM pin slew
# ----------------------------------------------------------------------------
# The slew at each bank's address, data, select and clock pins at every
# corner, on the sign-off parasitics, against the limit that the SDC gives
# them at that corner (0.04 ns at tt and ff, 0.06 ns at ss); a pin over it
# fails. The tied mask is reported, and so are the worst setup and hold
# slacks at the held pins. Each clock pin is listed with its driver, the
# driver's distance from the layout and the wire of its net.
SRAM_SLEW_OUT      := $(CHECKS_OUT)/sram_slew
SRAM_CLOCK_DRIVERS := $(SRAM_SLEW_OUT)/clock_drivers.rpt

.PHONY: sram-slew
sram-slew:
	@mkdir -p $(SRAM_SLEW_OUT)
	@rm -f $(SRAM_CLOCK_DRIVERS)
	@status=0; mode=func; \
	{ \
	CHECK_CLOCK_DRIVERS=$(SRAM_CLOCK_DRIVERS) CHECK_TECH_LEF=$(TECH_LEF) \
	CHECK_LEFS="$(CELL_LEF) $(SRAM_LEF) $(CHECK_PARTITION_LEF)" CHECK_DEF=$(CHECK_TOP_DEF) \
	    $(CHECK_ROUTER) scripts/sram_clock_drivers.tcl > $(SRAM_SLEW_OUT)/clock_drivers.log 2>&1 || status=1; \
	grep -h '^\(PASS\|FAIL\) ' $(SRAM_SLEW_OUT)/clock_drivers.log \
	    || { echo "FAIL clock drivers: no result (see $(SRAM_SLEW_OUT)/clock_drivers.log)"; status=1; }; \
	for corner in $(INSERTION_CORNERS); do \
	    case $$corner in \
	        ss_100C_1v60) lib=$(LIB_SS) ;; \
	        tt_025C_1v80) lib=$(LIB_TT) ;; \
	        ff_n40C_1v95) lib=$(LIB_FF) ;; \
	    esac; \
	    log=$(SRAM_SLEW_OUT)/$$corner.log; \
	    top=$(SIGNOFF_TOP_OUT)/parasitics/$$corner.spef; \
	    partition=$(SIGNOFF_PARTITION_OUT)/parasitics/$$corner.spef; \
	    if [ ! -f $$top ] || ! $(SIGNOFF_MADE_ON) $(SIGNOFF_TOP_OUT)/report.json $(CHECK_TOP_DEF); then \
	        echo "FAIL $$corner: no sign-off parasitics of $(CHECK_TOP_DEF)"; status=1; continue; \
	    fi; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(SRAM_SLEW_OUT)/$$corner \
	    CHECK_CELL_LIB=$$lib CHECK_SRAM_LIB=$(SRAM_LIB) \
	    CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
	    CHECK_TOP_SPEF=$$top CHECK_PARTITION_SPEF=$$partition CHECK_SDC=constraints/cla_top.$$mode.sdc \
	    CHECK_CLOCK_DRIVERS=$(SRAM_CLOCK_DRIVERS) \
	        $(CHECK_STA) scripts/sram_slew.tcl > $$log 2>&1 || status=1; \
	    $(call CHECK_VERDICTS,$$log); \
	    grep -h '^INFO ' $$log || true; \
	done; \
	} > $(SRAM_SLEW_OUT)/summary.rpt; \
	cat $(SRAM_SLEW_OUT)/summary.rpt; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(SRAM_SLEW_OUT)/summary.rpt; then \
	    echo "FAIL SRAM pin slew (reports in $(SRAM_SLEW_OUT))"; exit 1; \
	fi; \
	echo "PASS SRAM pin slew at every corner"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each level's spares against the plan of its placement stage, with their
# reach. The tables in doc/spares are generated here.
SPARE_LEVELS := cla_partition cla_top

.PHONY: spare-lists
spare-lists:
	@mkdir -p doc/spares
	@status=0; \
	for level in $(SPARE_LEVELS); do \
	    python3 scripts/spare_list.py --plan $(BUILD)/$$level/spares_plan.json --def $(BUILD)/$$level/final.def \
	        --json $(BUILD)/$$level/spares.json --csv doc/spares/$$level.csv || status=1; \
	done; \
	exit $$status

# The top registers farthest from their nearest cluster, with their spare
# groups, on the final layout
SPARE_REACH_COUNT ?= 10

.PHONY: spare-reach
spare-reach:
	@mkdir -p $(CHECKS_OUT)
	@python3 scripts/spare_list.py --plan $(BUILD)/cla_top/spares_plan.json --def $(CHECK_TOP_DEF) \
	    --farthest $(SPARE_REACH_COUNT) --floorplan $(BUILD)/cla_top/floorplan.json \
	    --report $(CHECKS_OUT)/spare_reach.rpt

# ----------------------------------------------------------------------------
# Room about the spares
# ----------------------------------------------------------------------------
# Share of the met1 to met3 tracks that wires, power, cells and blocks take
# about each top cluster, in its cells' box grown by 10 um, and about each
# pin given in SPARE_ROOM_PINS (the two that held wires walled in on the
# 1.4 top, run eco_10, are _09781_/B and _06382_/B).
SPARE_ROOM_OUT    := $(CHECKS_OUT)/spare_room
SPARE_ROOM_PLAN   ?= $(BUILD)/cla_top/spares_plan.json
SPARE_ROOM_PINS   ?=
SPARE_ROOM_MARGIN := 10
SPARE_ROOM_SHIFT  := 10
# The cap is 10 points below the walled pins' lower figure of 76.6%, which
# falls to 73.8% with the window moved by 10 um. It lies just above the
# count control cluster that the 1.2 rehearsal routed through, 65.7% (run
# top_19).
SPARE_ROOM_CAP    ?= 66

.PHONY: spare-room
spare-room:
	@mkdir -p $(SPARE_ROOM_OUT)
	@python3 scripts/spare_room.py --def $(CHECK_TOP_DEF) \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CHECK_PARTITION_LEF)) \
	    --plan $(SPARE_ROOM_PLAN) --margin $(SPARE_ROOM_MARGIN) \
	    $(addprefix --pin ,$(SPARE_ROOM_PINS)) --shift $(SPARE_ROOM_SHIFT) --cap $(SPARE_ROOM_CAP) \
	    --report $(SPARE_ROOM_OUT)/spare_room.rpt --json $(SPARE_ROOM_OUT)/spare_room.json

# ----------------------------------------------------------------------------
# Every check
# ----------------------------------------------------------------------------
CHECK_TARGETS := flat-timing insertion-delay reset-window read-latency sram-slew scan-shift reset-sim

checks:
	@status=0; \
	for target in $(CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
