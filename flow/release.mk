# ============================================================================
# release.mk
# Earlier releases rebuilt and compared with this one
# ============================================================================

# Each release by its commit, and the sign-off configurations that compare
# this build with it
RELEASES           := 1.0 1.1 1.2 1.3 1.4 1.5 1.6
RELEASE_COMMIT_1.0 := f5077a8
RELEASE_COMMIT_1.1 := 9eec93c
RELEASE_COMMIT_1.2 := d8ceb92
RELEASE_COMMIT_1.3 := 04f6fb8
RELEASE_COMMIT_1.4 := e3aa28c
RELEASE_COMMIT_1.5 := f4f91d8
RELEASE_COMMIT_1.6 := 9cc2711
FROZEN_CONFIG_1.0  := frozen
FROZEN_CONFIG_1.1  := frozen_1_1
FROZEN_CONFIG_1.3  := frozen_1_3
FROZEN_CONFIG_1.4  := frozen_1_4
FROZEN_CONFIG_1.5  := frozen_1_5
FROZEN_CONFIG_1.6  := frozen_1_6

# What a release's worktree builds: the layouts, and for 1.3 the all-layer
# change on its 1.2 top as well
RELEASE_TARGETS     := layouts
RELEASE_TARGETS_1.3 := layouts cells-discard_flags

# Levels compared by the sign-off's frozen check, and levels whose DEF and
# GDS must equal the release's byte for byte. The partition of 1.2 is that of
# 1.1, 1.3 and this build, and the frozen check refuses a layout equal to its
# start. The top of this build is held by pins, pin order and outline.
FROZEN_LEVELS_1.0  := cla_partition cla_top
FROZEN_LEVELS_1.1  := cla_top
FROZEN_LEVELS_1.2  :=
FROZEN_LEVELS_1.3  := cla_top
FROZEN_LEVELS_1.4  := cla_top
FROZEN_LEVELS_1.5  := cla_top
FROZEN_LEVELS_1.6  := cla_top
EQUAL_LEVELS_1.0   :=
EQUAL_LEVELS_1.1   := cla_partition
EQUAL_LEVELS_1.2   := cla_partition
EQUAL_LEVELS_1.3   := cla_partition
EQUAL_LEVELS_1.4   := cla_partition
EQUAL_LEVELS_1.5   := cla_partition
EQUAL_LEVELS_1.6   := cla_partition

# Released tops by their digests (Ribes-CLA release notes): the file of each
# release's worktree build that holds its top
RELEASE_TOP_1.2        := cla_top
RELEASE_TOP_1.3        := cells/discard_flags
RELEASE_DEF_DIGEST_1.2 := e857f8ff48b1378588116658a6740353218995f570bee0ed0c761bc5c6c2d346
RELEASE_GDS_DIGEST_1.2 := fd848f84e800a017aed7533bc14caeaf4174d8a2e757a4a25980a0992a41dc12
RELEASE_DEF_DIGEST_1.3 := 3d8671b07146e95ff7fdde8d3f9235f3465b1c75113953c359a46dfd60127b86
RELEASE_GDS_DIGEST_1.3 := 8f4591278b9af169be9a2571e8e061c4132530a73e508fe0408422439ff0df73
RELEASE_TOP_1.4        := cla_top
RELEASE_DEF_DIGEST_1.4 := 5040098256e12e8970c35d6bc20200cce51c6099ef48561f91d13c35398592e0
RELEASE_GDS_DIGEST_1.4 := e0f8af96e7f62b1502cd9b2ed2d55804c7b29f3d44447a065c56302197f620eb
RELEASE_TOP_1.5        := cla_top
RELEASE_DEF_DIGEST_1.5 := 14791c3db7795ceb9ab340f4232b8eda2ee3a841e4056c8e6de2de7d95ec003a
RELEASE_GDS_DIGEST_1.5 := 2755ad4082eec6277a3d86f7a924564e7238daffb431d13f5d6a8da67af8401a
RELEASE_TOP_1.6        := cla_top
RELEASE_DEF_DIGEST_1.6 := ef52eaa749eba2590d26ba0da542ab37eea575277a14ff3484ad9e41a2ee8b0f
RELEASE_GDS_DIGEST_1.6 := ae31ece8c7a604b54cbadc09284bfa3a4fd0a71dc119b78781e53b2488a1e0b9
DIGEST_RELEASES        := 1.2 1.3 1.4 1.5 1.6

# Worktree and build folder of release $(1)
RELEASE_DIR = $(BUILD)/release_$(subst .,_,$(1))

.PHONY: $(addprefix release-,$(RELEASES)) $(addprefix frozen-,$(RELEASES)) $(addprefix digests-,$(DIGEST_RELEASES))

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
	$(MAKE) --no-print-directory -C $(call RELEASE_DIR,$*)/src $(or $(RELEASE_TARGETS_$*),$(RELEASE_TARGETS))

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

# ----------------------------------------------------------------------------
# Digests of released tops
# ----------------------------------------------------------------------------
# make digests-1.2 to digests-1.6 rebuild the release in its worktree and
# hold its top's DEF and GDS to the digests of the release notes.
$(addprefix digests-,$(DIGEST_RELEASES)): digests-%: release-%
	@status=0; \
	for item in final.def=$(RELEASE_DEF_DIGEST_$*) final.gds=$(RELEASE_GDS_DIGEST_$*); do \
	    file=$(call RELEASE_DIR,$*)/build/$(RELEASE_TOP_$*)/$${item%%=*}; \
	    expected=$${item#*=}; \
	    if [ ! -f $$file ]; then \
	        echo "FAIL $$file: missing"; status=1; continue; \
	    fi; \
	    actual=$$(sha256sum $$file | cut -d' ' -f1); \
	    if [ "$$actual" = "$$expected" ]; then \
	        echo "PASS $$file: $$actual, as released in $*"; \
	    else \
	        echo "FAIL $$file: $$actual, but $* has $$expected"; status=1; \
	    fi; \
	done; \
	exit $$status
