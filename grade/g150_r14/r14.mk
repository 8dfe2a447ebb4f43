# ------------------------------------------------------------------------------
# r14.mk  Release 1.4, the base with its link and request fixes
# ------------------------------------------------------------------------------
# Release 1.4's copy is the base's copy with its patches on top, laid out
# anew by the copy's flow with its own block setup (grade/g150_r14), the
# base's with up to six hclk spare clusters.

R14          := build/g150_r14
R14_SRC      := $(R14)/src
R14_PATCHES  := $(sort $(wildcard grade/g150_r14/patches/*.patch))
R14_ROUTE    := $(R14_SRC)/build/route
R14_FLOW     := $(R14_SRC)/build/flow
R14_CHECKS   := $(R14)/checks
R14_MAKE      = $(MAKE) --no-print-directory -C $(R14_SRC) BLOCK=grade/g150_r14

R14_REACH_ARGS = --plan $(R14_FLOW)/spares/plan.tsv --registers $(R14_FLOW)/spares/registers.tsv \
                 $(addprefix --lef ,$(BASE_LEFS)) --max-flop-um $(BASE_MAX_FLOP_UM) \
                 --max-cluster-um $(BASE_MAX_CLUSTER_UM) --version-pattern 'u_ahb_regs\.gen_version' \
                 --max-version-um $(BASE_MAX_VERSION_UM)

.PHONY: r14-copy r14-place r14-route r14-function r14-bench-fails r14-lanes r14-reach r14-ci \
        r14-sources r14-checks r14-skew-plan r14-signoff r14-release r14-picture \
        r14-datasheet-figures r14-integration-tables

# ------------------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------------------
INPUTS_r14copy = $(INPUTS_basecopy) $(BASE_PATCHES) grade/g150_r14/r14.mk
VALUES_r14copy = $(VALUES_basecopy) R14_PATCHES=$(R14_PATCHES)
$(STAMPS)/r14copy.md5: $(BASE)/design.json

r14-copy: $(R14)/design.json

$(R14)/design.json: $(STAMPS)/r14copy.md5
	@mkdir -p $(R14_SRC)
	@rsync -a --delete --exclude /build $(BASE_SRC)/ $(R14_SRC)/
	@for patch in $(R14_PATCHES); do \
	    echo "r14-copy: $$patch"; \
	    patch -p1 --no-backup-if-mismatch --quiet -d $(R14_SRC) < $$patch || exit 1; \
	done
	python3 eco/revision_design.py $(R14_SRC) $@

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------
r14-place: $(R14)/design.json
	$(R14_MAKE) report

r14-route: $(R14)/design.json
	$(R14_MAKE) finish

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------
r14-function: $(R14)/design.json
	$(SIGNOFF) run signoff/cdcs_r14.toml --only lock,design,bench,mutants,coverage --out build/signoff/r14_function

# The runs of the two mends must fail on the base's RTL, the RTL patch
# taken back, each with its own message: in ready_after_valid, whose second
# part times the steps, a step after a stalled beat 0 takes more than 128
# edges, and in held_starts a START held behind an update never runs.
R14_OLD := $(R14)/old_rtl
R14_BENCH_FAILS := ready_after_valid:expected.E[+]1.and.E[+]128 held_starts:never.ran

r14-bench-fails: $(R14)/design.json
	@rm -rf $(R14_OLD) && mkdir -p $(R14_OLD)
	@rsync -a --exclude /build $(R14_SRC)/ $(R14_OLD)/src/
	@patch -R -p1 --no-backup-if-mismatch --quiet -d $(R14_OLD)/src < grade/g150_r14/patches/01-rtl.patch
	@status=0; \
	for entry in $(R14_BENCH_FAILS); do \
	    run=$${entry%%:*}; message=$${entry#*:}; \
	    ( cd $(R14_OLD)/src && $(call simulate,cdcs_tb) $(RTL_FILES_r14) tb/models/*.sv \
	        tb/cdcs_tb.sv +test=$$run +period_ns=0.667 ) > $(R14_OLD)/$$run.log 2>&1; \
	    if grep -q '^BENCH FAIL' $(R14_OLD)/$$run.log && grep -q -E "^ERROR.*$$message" $(R14_OLD)/$$run.log; then \
	        echo "r14-bench-fails: $$run fails on the base's RTL:"; grep -m 2 -E "^ERROR.*$$message" $(R14_OLD)/$$run.log; \
	    else \
	        echo "r14-bench-fails FAIL: $$run did not fail on the base's RTL as expected, log in $(R14_OLD)/$$run.log"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# The new runs and the workload at 2 and 8 lanes, on copies of the RTL with
# the lane count changed.
R14_LANES := $(R14)/lanes

r14-lanes: $(R14)/design.json
	@status=0; \
	for lanes in 2 8; do \
	    rm -rf $(R14_LANES)/$$lanes && mkdir -p $(R14_LANES)/$$lanes; \
	    cp -r $(R14_SRC)/rtl $(R14_LANES)/$$lanes/; \
	    sed -i "s/parameter int LANES = 4/parameter int LANES = $$lanes/" $(R14_LANES)/$$lanes/rtl/cdcs.sv; \
	    grep -q "parameter int LANES = $$lanes" $(R14_LANES)/$$lanes/rtl/cdcs.sv || \
	        { echo "r14-lanes: no LANES default in rtl/cdcs.sv"; exit 1; }; \
	    for run in ready_beat0 held_starts workload; do \
	        ( cd $(R14_SRC) && $(call simulate,cdcs_tb) $(subst rtl/,$(abspath $(R14_LANES))/$$lanes/rtl/,$(RTL_FILES_r14)) \
	            tb/models/*.sv tb/cdcs_tb.sv +test=$$run +period_ns=0.667 +lanes=$$lanes ) \
	            > $(R14_LANES)/$$lanes/$$run.log 2>&1; \
	        if grep -q '^BENCH PASS' $(R14_LANES)/$$lanes/$$run.log; then \
	            echo "r14-lanes: $$run at $$lanes lanes PASS"; \
	        else \
	            echo "r14-lanes: $$run at $$lanes lanes FAIL, log in $(R14_LANES)/$$lanes/$$run.log"; status=1; \
	        fi; \
	    done; \
	done; \
	exit $$status

RTL_FILES_r14 = $(shell python3 -c "import json; print(' '.join(json.load(open('$(R14_SRC)/design.json'))['files']))")

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
R14_REACH_DEF ?= $(R14_ROUTE)/final.def

r14-reach: $(R14)/design.json
	@test -f $(R14_REACH_DEF) || { echo "r14-reach: $(R14_REACH_DEF) is missing: run make r14-route"; exit 1; }
	python3 flow/spare_reach.py --def $(R14_REACH_DEF) $(R14_REACH_ARGS) --out $(R14)/spare_reach.rpt

# Release 1.4's part of make ci: its function, the new runs' failing input
# and their runs at 2 and 8 lanes, its flow to GDS and the spares' reach.
r14-ci: r14-function r14-bench-fails r14-lanes r14-route
	$(MAKE) --no-print-directory r14-reach

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------
r14-sources: r14-route
	$(R14_MAKE) ir-drop > $(R14)/ir_drop.log 2>&1 || { tail -20 $(R14)/ir_drop.log; exit 1; }
	python3 flow/write_sources.py $(R14_FLOW)/reports $(R14)/cdcs_sources.toml
	@if cmp -s $(R14)/cdcs_sources.toml signoff/cdcs_sources.toml; then \
	    echo "r14-sources PASS: release 1.4's feed points equal signoff/cdcs_sources.toml"; \
	else \
	    diff signoff/cdcs_sources.toml $(R14)/cdcs_sources.toml | head -5; \
	    echo "r14-sources FAIL: release 1.4's feed points differ from signoff/cdcs_sources.toml"; exit 1; \
	fi

# Each goal runs in the copy on its own and is timed, and every goal runs
# even after one has failed.
define r14_goals
	@mkdir -p $(R14_CHECKS)
	@status=0; \
	for goal in $(1); do \
	    echo "r14: $$goal"; \
	    if /usr/bin/time -f "$$goal: %e s" -o $(R14_CHECKS)/$$goal.time \
	            $(R14_MAKE) $(2) $$goal > $(R14_CHECKS)/$$goal.log 2>&1; then \
	        grep -h -E '^(FAIL|floorplan: |hold_area: |vt_share: |skew_report: |manifest: |check_handoff: |check_views: |eqcheck: )|PASS' \
	            $(R14_CHECKS)/$$goal.log; \
	    else \
	        tail -20 $(R14_CHECKS)/$$goal.log; \
	        echo "r14: $$goal FAIL, log in $(R14_CHECKS)/$$goal.log"; status=1; \
	    fi; \
	    cat $(R14_CHECKS)/$$goal.time; \
	done; \
	exit $$status
endef

r14-checks: r14-route
	$(call r14_goals,$(BASE_GOALS),SCAN_DB=build/route/7_final.odb HANDOFF_RUN=$(HANDOFF_RUN) \
	    GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR))

# Release 1.4 keeps the base's skew plan: its clock figures beside the base's.
r14-skew-plan: r14-checks base-route
	@test -f $(BASE_ROUTE)/reports/skew_7_final.rpt || \
	    { echo "r14-skew-plan: no skew report of the base, run make base-checks"; exit 1; }
	python3 eco/skew_plan.py $(BASE_ROUTE)/reports/skew_7_final.rpt $(R14_ROUTE)/reports/skew_7_final.rpt base 1.4 \
	    > $(R14_CHECKS)/skew_plan.txt || { cat $(R14_CHECKS)/skew_plan.txt; exit 1; }
	@sed -n '/^Clock trees/,/^$$/p;/^Macro offsets by corner/,$$p' $(R14_CHECKS)/skew_plan.txt

R14_SIGNOFF_CHECKS := r14-sources r14-checks r14-skew-plan r14-reach

# The whole sign-off of release 1.4, then every project check on its layout.
r14-signoff: r14-route
	@$(SIGNOFF_RUN) signoff/cdcs_r14.toml --out build/signoff/cdcs_r14; status=$$?; \
	$(MAKE) --no-print-directory -k $(R14_SIGNOFF_CHECKS) R14_REACH_DEF=$(R14_ROUTE)/final.def || status=1; \
	exit $$status

# The release run: the release bars, with nothing open, in a folder of its own.
r14-release: r14-route
	$(SIGNOFF_RUN) signoff/cdcs_r14.toml --release --out build/signoff/cdcs_r14_release

# ------------------------------------------------------------------------------
# Guards of release 1.4
# ------------------------------------------------------------------------------
# Its routed DEF is the fourth line of runs/layout_checksums.md5, and its
# hand-off set's manifest is runs/handoff_1_4.manifest.
R14_MANIFEST := runs/handoff_1_4.manifest

layout-checksums layout-checksums-fails handoff-manifests-fails: r14-route

# ------------------------------------------------------------------------------
# Datasheet and pictures
# ------------------------------------------------------------------------------
# doc/g150_r14/datasheet_figures.rst and integration_tables.rst are
# committed, from the runs that RUN names.
r14-datasheet-figures:
	@test -n "$(RUN)" || { echo "r14-datasheet-figures: name the runs, as in RUN='release 1.4 sign-off 01'"; exit 1; }
	@mkdir -p doc/g150_r14
	python3 flow/datasheet_figures.py --run "$(RUN)" --report build/signoff/cdcs_r14/report.json \
	    --skew $(R14_ROUTE)/reports/skew_7_final.rpt --out doc/g150_r14/datasheet_figures.rst

r14-integration-tables: r14-route
	@test -n "$(RUN)" || { echo "r14-integration-tables: name the run, as in RUN='release 1.4 sign-off 01'"; exit 1; }
	$(R14_MAKE) views
	python3 flow/integration_tables.py --run "$(RUN)" --period-ps 667 \
	    --def $(R14_ROUTE)/final.def --lef $(R14_SRC)/build/views/cdcs.lef \
	    --views $(R14_SRC)/build/views/cdcs_func_ss.lib $(R14_SRC)/build/views/cdcs_func_tt.lib \
	            $(R14_SRC)/build/views/cdcs_func_ff.lib \
	    --chains $(R14_FLOW)/scan_chains.txt --out doc/g150_r14

r14-picture: $(R14)/design.json
	@test -f $(R14_ROUTE)/final.def || { echo "r14-picture: run make r14-route first"; exit 1; }
	@mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R14_ROUTE)/final.def PICTURE_PNG=$(R14)/routed_full.png \
	    PICTURE_WIDTH=1600 $(VIEWER) flow/picture.tcl > $(R14)/picture.log 2>&1 || { tail -20 $(R14)/picture.log; exit 1; }
	$(RESIZE) $(R14)/routed_full.png -resize 480x -colors 32 doc/images/routed_1_4.png
