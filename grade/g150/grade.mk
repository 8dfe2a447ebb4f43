# ------------------------------------------------------------------------------
# grade.mk  The 1.50 GHz grade of revision 1.1, laid out anew
# ------------------------------------------------------------------------------
# The grade's copy is revision 1.1's patched copy with the grade's own
# patches on top. Its Makefile runs the whole flow with BLOCK=grade/g150, so
# every stage reads the grade's period and settings. Nothing here is read by
# release 1.0's rules or by revision 1.1's copy.

G150          := build/g150
G150_SRC      := $(G150)/src
G150_PATCHES  ?= $(sort $(wildcard grade/g150/patches/*.patch))
G150_ROUTE    := $(G150_SRC)/build/route
G150_FLOW     := $(G150_SRC)/build/flow
G150_CHECKS   := $(G150)/checks
G150_MAKE      = $(MAKE) --no-print-directory -C $(G150_SRC) BLOCK=grade/g150

.PHONY: g150-copy g150-place g150-route g150-function g150-layout g150-sources \
        g150-checks g150-signoff g150-ci g150-picture g150-integration-tables \
        g150-datasheet-figures datasheet-figures-fails

# ------------------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------------------
# Revision 1.1's copy without its build folder, then the grade's patches.
# The copy's own build folder stays, so its content stamps decide which
# stages run again.
INPUTS_g150copy = $(REV_TRACKED) eco/rounding.mk eco/revision_design.py grade/g150/grade.mk \
                  grade/g150/design_period.py
VALUES_g150copy = $(REV_PATCHES) PATCHES=$(G150_PATCHES)
$(STAMPS)/g150copy.md5: $(REV)/design.json

g150-copy: $(G150)/design.json

$(G150)/design.json: $(STAMPS)/g150copy.md5
	@mkdir -p $(G150_SRC)
	@rsync -a --delete --exclude /build $(REV_SRC)/ $(G150_SRC)/
	@for patch in $(G150_PATCHES); do \
	    echo "g150-copy: $$patch"; \
	    patch -p1 --no-backup-if-mismatch --quiet -d $(G150_SRC) < $$patch || exit 1; \
	done
	python3 grade/g150/design_period.py $(G150_SRC)/design.json $(G150_SRC)/design.json
	python3 eco/revision_design.py $(G150_SRC) $@

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------
# Placement with its reports, and the whole layout to GDS, in the copy.
g150-place: $(G150)/design.json
	$(G150_MAKE) report

g150-route: $(G150)/design.json
	$(G150_MAKE) finish

# ------------------------------------------------------------------------------
# Sign-off groups
# ------------------------------------------------------------------------------
g150-function: $(G150)/design.json
	$(SIGNOFF) run signoff/cdcs_g150.toml --only lock,design,bench,mutants,coverage --out build/signoff/g150_function

# The frozen outline is revision 1.1's ECO layout.
g150-layout: g150-route $(REV_ECO)/final.gds
	$(SIGNOFF) run signoff/cdcs_g150.toml --only layout,frozen --out build/signoff/g150_layout

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------
# Each goal runs in the copy on its own and is timed, and every goal runs
# even after one has failed.
define g150_goals
	@mkdir -p $(G150_CHECKS)
	@status=0; \
	for goal in $(1); do \
	    echo "g150: $$goal"; \
	    if /usr/bin/time -f "$$goal: %e s" -o $(G150_CHECKS)/$$goal.time \
	            $(G150_MAKE) $(2) $$goal > $(G150_CHECKS)/$$goal.log 2>&1; then \
	        grep -h -E '^(FAIL|floorplan: |hold_area: |vt_share: |skew_report: |manifest: |check_handoff: |check_views: |eqcheck: )|PASS' \
	            $(G150_CHECKS)/$$goal.log; \
	    else \
	        tail -20 $(G150_CHECKS)/$$goal.log; \
	        echo "g150: $$goal FAIL, log in $(G150_CHECKS)/$$goal.log"; status=1; \
	    fi; \
	    cat $(G150_CHECKS)/$$goal.time; \
	done; \
	exit $$status
endef

# The supply feed points of the grade's floorplan must be those that the
# sign-off's drop analysis takes from signoff/cdcs_sources.toml, the points
# on every M9 strap where the DSP top connects.
g150-sources: g150-route
	$(G150_MAKE) ir-drop > $(G150)/ir_drop.log 2>&1 || { tail -20 $(G150)/ir_drop.log; exit 1; }
	python3 flow/write_sources.py $(G150_FLOW)/reports $(G150)/cdcs_sources.toml
	@if cmp -s $(G150)/cdcs_sources.toml signoff/cdcs_sources.toml; then \
	    echo "g150-sources PASS: the grade's feed points equal signoff/cdcs_sources.toml"; \
	else \
	    diff signoff/cdcs_sources.toml $(G150)/cdcs_sources.toml | head -5; \
	    echo "g150-sources FAIL: the grade's feed points differ from signoff/cdcs_sources.toml"; exit 1; \
	fi

G150_GOALS := check-floorplan skew-report hold-area vt-share fourstate gate-rule reset-sync \
              scan-sim routed-equivalence views views-compare handoff

# The scan shift runs on the routed database; the hand-off manifest names
# the project's commit, since the copy is no repository.
g150-checks: g150-route
	$(call g150_goals,$(G150_GOALS),SCAN_DB=build/route/7_final.odb HANDOFF_RUN=$(HANDOFF_RUN) \
	    GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR))

G150_SIGNOFF_CHECKS := g150-sources g150-checks

# The grade's views and hand-off set alone, for the manifests' comparison.
.PHONY: g150-handoff
g150-handoff: g150-route
	$(call g150_goals,views handoff,HANDOFF_RUN=$(HANDOFF_RUN) GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR))

# The whole sign-off of the grade, then every project check on its layout.
g150-signoff: g150-route $(REV_ECO)/final.gds
	@$(SIGNOFF_RUN) signoff/cdcs_g150.toml --out build/signoff/cdcs_g150; status=$$?; \
	$(MAKE) --no-print-directory -k $(G150_SIGNOFF_CHECKS) || status=1; \
	exit $$status

# g150-layout, whose frozen check reads revision 1.1's ECO layout, runs at
# commit e7905b8 (release 1.3).
g150-ci: g150-function g150-route datasheet-figures-fails

# ------------------------------------------------------------------------------
# Picture and datasheet tables
# ------------------------------------------------------------------------------
g150-picture: g150-route
	@mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(G150_ROUTE)/final.def PICTURE_PNG=$(G150)/routed_full.png \
	    PICTURE_WIDTH=1600 $(VIEWER) flow/picture.tcl > $(G150)/picture.log 2>&1 || { tail -20 $(G150)/picture.log; exit 1; }
	$(RESIZE) $(G150)/routed_full.png -resize 480x -colors 32 doc/images/routed_1_2.png

# doc/g150/integration_tables.rst is committed; RUN names the run.
g150-integration-tables: g150-route
	@test -n "$(RUN)" || { echo "g150-integration-tables: name the run, as in RUN='grade sign-off 01'"; exit 1; }
	$(G150_MAKE) views
	python3 flow/integration_tables.py --run "$(RUN)" --period-ps 667 \
	    --def $(G150_ROUTE)/final.def --lef $(G150_SRC)/build/views/cdcs.lef \
	    --views $(G150_SRC)/build/views/cdcs_func_ss.lib $(G150_SRC)/build/views/cdcs_func_tt.lib \
	            $(G150_SRC)/build/views/cdcs_func_ff.lib \
	    --chains $(G150_FLOW)/scan_chains.txt --out doc/g150

# doc/g150/datasheet_figures.rst is committed: the drop, power and clock
# figures of the grade's datasheet, from the grade's whole sign-off run and
# skew report, beside revision 1.1's sign-off run. It reads reports only, so
# the grade's layout and hand-off set stay as they are. RUN names the runs.
g150-datasheet-figures:
	@test -n "$(RUN)" || { echo "g150-datasheet-figures: name the runs, as in RUN='grade sign-off 03'"; exit 1; }
	python3 flow/datasheet_figures.py --run "$(RUN)" --report build/signoff/cdcs_g150/report.json \
	    --skew $(G150_ROUTE)/reports/skew_7_final.rpt --compare build/signoff/cdcs_rounding/report.json \
	    --compare-name "revision 1.1" --out doc/g150/datasheet_figures.rst

# The generator must stop on a report or skew report short of a figure, or
# with a line it cannot read (tests/datasheet_figures/fails.py).
datasheet-figures-fails:
	python3 tests/datasheet_figures/fails.py build/datasheet_figures_bad

# ------------------------------------------------------------------------------
# Guards of the released layout
# ------------------------------------------------------------------------------
# The checksums and the failing inputs of the earlier layouts read the
# grade's routed DEF and GDS too (runs/layout_checksums.md5).
layout-checksums layout-checksums-fails handoff-manifests-fails: g150-route
