# ============================================================================
# release.mk
# Earlier releases rebuilt and compared with this one
# ============================================================================

RELEASE_1_0     := f5077a8
RELEASE_1_0_DIR := $(BUILD)/release_1_0
FROZEN_LEVELS   := cla_partition cla_top

.PHONY: release-1.0 frozen-1.0

# ----------------------------------------------------------------------------
# Release 1.0
# ----------------------------------------------------------------------------
# No routed database is committed, so 1.0 is rebuilt from its commit in a
# worktree whose build folder is its own.
release-1.0:
	@mkdir -p $(RELEASE_1_0_DIR)/build
	@if [ ! -e $(RELEASE_1_0_DIR)/src/.git ]; then \
	    git worktree prune; \
	    git worktree add --detach $(RELEASE_1_0_DIR)/src $(RELEASE_1_0); \
	fi
	@test "$$(git -C $(RELEASE_1_0_DIR)/src rev-parse --short=7 HEAD)" = "$(RELEASE_1_0)"
	ln -sfn $(abspath $(RELEASE_1_0_DIR))/build $(RELEASE_1_0_DIR)/src/build
	$(MAKE) --no-print-directory -C $(RELEASE_1_0_DIR)/src layouts

# ----------------------------------------------------------------------------
# Pins, pin order and outline against 1.0
# ----------------------------------------------------------------------------
frozen-1.0: release-1.0 layouts
	@status=0; \
	for level in $(FROZEN_LEVELS); do \
	    out=$(BUILD)/signoff_frozen/$$level; \
	    log=$(BUILD)/signoff_frozen/$$level.log; \
	    mkdir -p $$out; \
	    $(SIGNOFF_CMD) signoff/$$level.frozen.toml --only frozen --out $$out > $$log 2>&1 || status=1; \
	    verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["frozen"]["status"])' $$out/report.json 2>/dev/null || echo none); \
	    echo "$$level: frozen against 1.0 $$verdict (log $$log)"; \
	    [ "$$verdict" = "pass" ] || status=1; \
	done; \
	exit $$status
