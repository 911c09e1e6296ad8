# ============================================================================
# release.mk
# Earlier releases rebuilt and compared with this one
# ============================================================================

# Each release by its commit, and the sign-off configurations that compare
# this build with it
RELEASES           := 1.0 1.1
RELEASE_COMMIT_1.0 := f5077a8
RELEASE_COMMIT_1.1 := 9eec93c
FROZEN_CONFIG_1.0  := frozen
FROZEN_CONFIG_1.1  := frozen_1_1

# Levels compared by the sign-off's frozen check, and levels whose DEF and
# GDS must equal the release's byte for byte. The partition of 1.2 is that of
# 1.1, and the frozen check refuses a layout equal to its start.
FROZEN_LEVELS_1.0  := cla_partition cla_top
FROZEN_LEVELS_1.1  := cla_top
EQUAL_LEVELS_1.0   :=
EQUAL_LEVELS_1.1   := cla_partition

# Worktree and build folder of release $(1)
RELEASE_DIR = $(BUILD)/release_$(subst .,_,$(1))

.PHONY: $(addprefix release-,$(RELEASES)) $(addprefix frozen-,$(RELEASES))

# ----------------------------------------------------------------------------
# Earlier releases
# ----------------------------------------------------------------------------
# No routed database is committed, so a release is rebuilt from its commit in
# a worktree whose build folder is its own. A worktree that is not at the
# release's commit, or whose link to this repository is stale, is made anew;
# its build folder stays, so only changed stages run again.
$(addprefix release-,$(RELEASES)): release-%:
	@mkdir -p $(call RELEASE_DIR,$*)/build
	@if [ "$$(git -C $(call RELEASE_DIR,$*)/src rev-parse --show-toplevel 2>/dev/null)" != "$(abspath $(call RELEASE_DIR,$*))/src" ] || \
	    [ "$$(git -C $(call RELEASE_DIR,$*)/src rev-parse --short=7 HEAD 2>/dev/null)" != "$(RELEASE_COMMIT_$*)" ]; then \
	    rm -rf $(call RELEASE_DIR,$*)/src; \
	    git worktree prune; \
	    git worktree add --detach $(call RELEASE_DIR,$*)/src $(RELEASE_COMMIT_$*); \
	fi
	@test "$$(git -C $(call RELEASE_DIR,$*)/src rev-parse --short=7 HEAD)" = "$(RELEASE_COMMIT_$*)"
	ln -sfn $(abspath $(call RELEASE_DIR,$*))/build $(call RELEASE_DIR,$*)/src/build
	$(MAKE) --no-print-directory -C $(call RELEASE_DIR,$*)/src layouts

# ----------------------------------------------------------------------------
# Pins, pin order and outline against an earlier release
# ----------------------------------------------------------------------------
$(addprefix frozen-,$(RELEASES)): frozen-%: release-% layouts
	@status=0; \
	for level in $(EQUAL_LEVELS_$*); do \
	    for file in final.def final.gds; do \
	        if cmp -s $(BUILD)/$$level/$$file $(call RELEASE_DIR,$*)/build/$$level/$$file; then \
	            echo "$$level: $$file equal to $* byte for byte"; \
	        else \
	            echo "$$level: $$file differs from $* (or is missing)"; status=1; \
	        fi; \
	    done; \
	done; \
	for level in $(FROZEN_LEVELS_$*); do \
	    out=$(BUILD)/signoff_frozen_$(subst .,_,$*)/$$level; \
	    log=$(BUILD)/signoff_frozen_$(subst .,_,$*)/$$level.log; \
	    mkdir -p $$out; \
	    $(SIGNOFF_CMD) signoff/$$level.$(FROZEN_CONFIG_$*).toml --only frozen --out $$out > $$log 2>&1 || status=1; \
	    verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["frozen"]["status"])' $$out/report.json 2>/dev/null || echo none); \
	    echo "$$level: frozen against $* $$verdict (log $$log)"; \
	    [ "$$verdict" = "pass" ] || status=1; \
	done; \
	exit $$status
