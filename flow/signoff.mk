# ============================================================================
# signoff.mk
# Whole rebuild, sign-off and own checks of both levels
# ============================================================================

SIGNOFF_CMD    := signoff run
SIGNOFF_LOGS   := $(BUILD)/signoff_logs
SIGNOFF_LEVELS := cla_partition cla_top eco_discard_flags

.PHONY: signoff signoff-levels check-floorplan-final check-floorplan-final-1.3 layouts

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
layouts: gds-partition views-partition gds-top

# ----------------------------------------------------------------------------
# Floorplan targets on the final layouts
# ----------------------------------------------------------------------------
# The changed top of 1.3 keeps the die, pins and macros of 1.2, so it is
# held to the 1.2 floorplan.
FLOORPLAN_FINAL_TOP = python3 scripts/check_floorplan.py --level top --def $(1) \
    --starting-def $(TOP_OUT)/2_floorplan.def $(TOP_LEF_ARGS) --require-scan

check-floorplan-final:
	python3 scripts/check_floorplan.py --level partition --def $(BUILD)/cla_partition/final.def \
	    --starting-def $(BUILD)/cla_partition/2_floorplan.def \
	    --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEF)) --require-scan
	$(call FLOORPLAN_FINAL_TOP,$(TOP_OUT)/final.def)

check-floorplan-final-1.3:
	$(call FLOORPLAN_FINAL_TOP,$(TOP_1_3_OUT)/final.def)

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# One whole run at a time, each recorded in runs/signoff.csv. SIGNOFF OPEN
# exits 0, so the verdict line decides. The level eco_discard_flags is the
# changed top of 1.3, and its run writes build/signoff/eco-discard_flags.
signoff-levels:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    log=$(SIGNOFF_LOGS)/$$level.log; \
	    $(SIGNOFF_CMD) signoff/$$level.toml --record > $$log 2>&1 || status=1; \
	    verdict=$$(grep -oE '^SIGNOFF [A-Z]+' $$log | tail -1); \
	    echo "$$level: $${verdict:-no verdict} (log $$log)"; \
	    [ "$$verdict" = "SIGNOFF PASS" ] || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Everything
# ----------------------------------------------------------------------------
# The layouts are built first, because the sign-off runs extract the
# parasitics that the project's checks and the hand-off set read. The changed
# top of 1.3 is built as the first step rather than as a prerequisite, so that
# a failure of its stage still leaves the steps of 1.2 to run. Every step runs
# even after a failure.
SIGNOFF_STEPS := cells-discard_flags check-1.2-digests signoff-levels checks checks-1.3 \
                 check-floorplan-final check-floorplan-final-1.3 placed-cells cell-origin spare-lists \
                 check-handoff-sdc-1.3 check-handoff-1.3

signoff: layouts
	@status=0; \
	for target in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; exit 1; fi; \
	echo "make signoff: PASS for $(SIGNOFF_LEVELS), own checks pass"
