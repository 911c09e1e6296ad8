# ============================================================================
# Makefile
# Ribes-CLA build, flow and check targets
# ============================================================================

SHELL         := bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd

CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
LIB_SS       := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TT       := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FF       := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
PLATFORM_TCL := $(PLATFORM_DIR)/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl

SRAM         := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB     := $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF     := $(SRAM_DIR)/lef/$(SRAM).lef

SIGNOFF_SDC  := /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
BUILD  := build
STAGE  := python3 flow/scripts/stage.py

# Files that every layout stage reads
LAYOUT_SCRIPTS := flow/scripts/read_design.tcl flow/scripts/check_stage.tcl $(PNR_HOOKS) $(PLATFORM_TCL)

# Settings that every layout stage exports
LAYOUT_SETTINGS := \
    --set PNR_THREADS=$(PNR_THREADS) \
    --set PLATFORM_DIR=$(PLATFORM_DIR) \
    --set TECH_LEF=$(TECH_LEF) \
    --set "PNR_HOOKS=$(PNR_HOOKS)" \
    --set "TOOL_VERSIONS=$(TOOL_VERSIONS)"

include tools/sim.mk
-include flow/partition/partition.mk
-include flow/top/top.mk
-include flow/checks.mk
-include flow/handoff.mk
-include tools/checks_sim.mk
-include flow/signoff.mk
-include flow/release.mk
-include flow/eco/eco.mk
-include flow/eco/cells.mk
-include flow/measure.mk

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
.PHONY: cases
cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------
.PHONY: help
help:
	@echo "make ci                    the integration checks that CI runs"
	@echo "make signoff               layouts, sign-off runs, own checks and the hand-off set"
	@echo "make layouts               both levels from synthesis to GDS"
	@echo "make checks                flat timing, insertion delay, reset window, read latency, SRAM slew, scan shift, reset"
	@echo "make sram-slew             SRAM input and clock pins against the SDC's slew figure of each corner"
	@echo "make reset-window          edges at which the input port takes a falling rst_n, at ss and ff"
	@echo "make placed-cells          placed cells of both levels"
	@echo "make cell-origin           the top's placed cells by origin and stage"
	@echo "make repair-record         repair cells of a routed top by net class, with slack, wire and floor"
	@echo "make slack-correlation     the flow's endpoint slack against sign-off's on the same layout"
	@echo "make wire-estimate         the ECO planner's wire estimate against extraction and route"
	@echo "make spare-lists           spare cells against their plan, with reach"
	@echo "make readable-nets         nets a fix is likely to read, each readable by a spare or not"
	@echo "make spare-reach           the top registers farthest from their nearest spare cluster"
	@echo "make spare-room            track usage about the top's spare clusters against a cap"
	@echo "make frozen-1.0            pins, pin order and outline of both levels against 1.0"
	@echo "make frozen-1.1            top pins, pin order and outline against 1.1, partition byte for byte"
	@echo "make release-1.2           release 1.2 rebuilt from commit d8ceb92 in build/release_1_2"
	@echo "make release-1.3           release 1.3 rebuilt from commit 04f6fb8, its change included, in build/release_1_3"
	@echo "make release-1.4           release 1.4 rebuilt from commit e3aa28c in build/release_1_4"
	@echo "make release-1.5           release 1.5 rebuilt from commit f4f91d8 in build/release_1_5"
	@echo "make release-1.6           release 1.6 rebuilt from commit 9cc2711 in build/release_1_6"
	@echo "make frozen-1.2            partition against the 1.2 rebuild, byte for byte"
	@echo "make frozen-1.3            top pins, pin order and outline against the 1.3 rebuild, partition byte for byte"
	@echo "make frozen-1.4            top pins, pin order and outline against the 1.4 rebuild, partition byte for byte"
	@echo "make frozen-1.5            top pins, pin order and outline against the 1.5 rebuild, partition byte for byte"
	@echo "make frozen-1.6            top pins, pin order and outline against the 1.6 rebuild, partition byte for byte"
	@echo "make digests-1.2           1.2 rebuild's top DEF and GDS against the release notes' digests"
	@echo "make digests-1.3           1.3 rebuild's top DEF and GDS against the release notes' digests"
	@echo "make digests-1.4           1.4 rebuild's top DEF and GDS against the release notes' digests"
	@echo "make digests-1.5           1.5 rebuild's top DEF and GDS against the release notes' digests"
	@echo "make digests-1.6           1.6 rebuild's top DEF and GDS against the release notes' digests"
	@echo "make trial-count_status    top rehearsal of a metal-only change, with its sign-off run"
	@echo "make trial-row_changed     partition rehearsal, with the partition's and the top's sign-off runs"
	@echo "make copy-NAME             released sources with the patch set eco/NAME applied, in build/copy/NAME/src"
	@echo "make cells-NAME            the top with the change of eco/NAME laid in new cells, in build/cells/NAME"
	@echo "make check-floorplan-final floorplan and scan targets on the final layouts"
	@echo "make cases                 bench cases from the reference model"
	@echo "make bench-sizes           directed and edge runs at 96, 128 and 160 columns"
	@echo "make bench-sim             every bench run in four-state simulation"
	@echo "make synth-partition       synthesis of cla_partition"
	@echo "make floorplan-partition   die, scan flops, taps, pins and grid"
	@echo "make gpl-partition         global placement with the columns in order"
	@echo "make place-partition       repair and detailed placement, placed timing"
	@echo "make cts-partition         clock tree, then setup and hold repair"
	@echo "make route-partition       global and detailed routing, antennas, fill"
	@echo "make eco-partition         repair on the routed database, final netlist"
	@echo "make gds-partition         GDS of the routed partition"
	@echo "make views-partition       LEF and Liberty views of the routed partition"
	@echo "make equiv-partition       partition netlist against the RTL (EQUIV_FROM=synth or place)"
	@echo "make synth-top             synthesis of cla_top with the partition as a block"
	@echo "make floorplan-top         top die, partitions, banks, pins and grid"
	@echo "make place-top             global and detailed placement of the top"
	@echo "make views-top             LEF and Liberty views of the top in HANDOFF_TOP (default build/cla_top)"
	@echo "make handoff-sdc           stand-alone hand-off SDC for each mode and corner"
	@echo "make check-handoff-sdc     hand-off SDC against the flow's SDC, within 5 ps"
	@echo "make handoff               hand-off set of the top in HANDOFF_TOP, by default build/cla_top in build/handoff"
	@echo "make check-handoff         hand-off set read in fresh timing sessions, scan chain list"
	@echo "make check-floorplan-top   floorplan targets of the placed top"
	@echo "make check-floorplan-partition  floorplan targets of the placed partition"
	@echo "make picture-top           PNG of the placed top"
	@echo "make picture-final         PNG of the routed top for the README"
	@echo "make picture-partition     PNG of the placed partition"

# ----------------------------------------------------------------------------
# Integration checks
# ----------------------------------------------------------------------------
.PHONY: ci
ci:
	python3 scripts/ci.py
