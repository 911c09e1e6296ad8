# ============================================================================
# signoff.mk
# Whole rebuild, sign-off and own checks of both levels
# ============================================================================

SIGNOFF_CMD    := signoff run
SIGNOFF_LOGS   := $(BUILD)/signoff_logs
SIGNOFF_LEVELS := cla_partition cla_top

.PHONY: signoff signoff-levels check-floorplan-final layouts

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
layouts: gds-partition views-partition gds-top

# ----------------------------------------------------------------------------
# Floorplan targets on the final layouts
# ----------------------------------------------------------------------------
FLOORPLAN_FINAL_TOP = python3 scripts/check_floorplan.py --level top --def $(1) \
    --starting-def $(TOP_OUT)/2_floorplan.def $(TOP_LEF_ARGS) --require-scan

check-floorplan-final:
	python3 scripts/check_floorplan.py --level partition --def $(BUILD)/cla_partition/final.def \
	    --starting-def $(BUILD)/cla_partition/2_floorplan.def \
	    --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEF)) --require-scan
	$(call FLOORPLAN_FINAL_TOP,$(TOP_OUT)/final.def)

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# One whole run at a time, each recorded in runs/signoff.csv. SIGNOFF OPEN
# exits 0, so the verdict line decides.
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
# parasitics that the project's checks and the hand-off set read. Every step
# runs even after a failure. Earlier releases are rebuilt and compared in
# their own worktrees (flow/release.mk), not here.
SIGNOFF_STEPS := signoff-levels checks check-floorplan-final placed-cells cell-origin spare-lists readable-nets \
                 check-handoff-sdc check-handoff

signoff: layouts
	@status=0; \
	for target in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; exit 1; fi; \
	echo "make signoff: PASS for $(SIGNOFF_LEVELS), own checks pass"
