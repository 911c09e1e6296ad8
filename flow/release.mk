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
FROZEN_LEVELS      := cla_partition cla_top

# Worktree and build folder of release $(1)
RELEASE_DIR = $(BUILD)/release_$(subst .,_,$(1))

.PHONY: $(addprefix release-,$(RELEASES)) $(addprefix frozen-,$(RELEASES))

# ----------------------------------------------------------------------------
# Earlier releases
# ----------------------------------------------------------------------------
# No routed database is committed, so a release is rebuilt from its commit in
# a worktree whose build folder is its own.
$(addprefix release-,$(RELEASES)): release-%:
	@mkdir -p $(call RELEASE_DIR,$*)/build
	@if [ ! -e $(call RELEASE_DIR,$*)/src/.git ]; then \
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
	for level in $(FROZEN_LEVELS); do \
	    out=$(BUILD)/signoff_frozen_$(subst .,_,$*)/$$level; \
	    log=$(BUILD)/signoff_frozen_$(subst .,_,$*)/$$level.log; \
	    mkdir -p $$out; \
	    $(SIGNOFF_CMD) signoff/$$level.$(FROZEN_CONFIG_$*).toml --only frozen --out $$out > $$log 2>&1 || status=1; \
	    verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["frozen"]["status"])' $$out/report.json 2>/dev/null || echo none); \
	    echo "$$level: frozen against $* $$verdict (log $$log)"; \
	    [ "$$verdict" = "pass" ] || status=1; \
	done; \
	exit $$status
