# ------------------------------------------------------------------------------
# checks.mk  Project checks and hand-off set of revision 1.1
# ------------------------------------------------------------------------------

REV_ROUTE    := $(REV_SRC)/build/route
REV_FLOW     := $(REV_SRC)/build/flow
REV_VIEWS    := $(REV_SRC)/build/views
REV_HANDOFF  := $(REV_SRC)/build/handoff
REV_CHECKS   := $(REV)/checks

.PHONY: rounding-route rounding-layout-checks rounding-views rounding-handoff rounding-checks

# ------------------------------------------------------------------------------
# Routed layout in the copy
# ------------------------------------------------------------------------------
# The copy's flow finds the ECO's layout as its own routed one. The copy must
# never run a stage that writes one of these files, because the write would
# land in the ECO's or release 1.0's own file through the link.
rounding-route: $(REV_ECO)/final.gds $(REV)/design.json
	@mkdir -p $(REV_ROUTE) $(REV_FLOW)
	@for file in 7_final.odb final.def final.gds final.v; do \
	    ln -f $(REV_ECO)/$$file $(REV_ROUTE)/$$file || exit 1; \
	done
	@for file in scan_chains.txt 5_place.odb 5_place.def; do \
	    ln -f $(BUILD)/$$file $(REV_FLOW)/$$file || exit 1; \
	done
	@if [ -d $(REV_VIEWS) ] && [ $(REV_ECO)/final.gds -nt $(REV_VIEWS)/cdcs.lef ]; then \
	    echo "rounding-route: views older than the ECO's GDS, removed"; rm -rf $(REV_VIEWS) $(REV_HANDOFF); \
	fi
	@echo "rounding-route: $(REV_ECO) linked into $(REV_ROUTE)"

# ------------------------------------------------------------------------------
# Goals of the copy
# ------------------------------------------------------------------------------
# Both layouts are held as old, so the copy never starts a stage of the flow.
# Its views would then never follow a new ECO run, which is why rounding-route
# removes views older than the ECO's GDS. Each goal runs on its own and is
# timed, and every goal runs even after one has failed.
REV_MAKE = $(MAKE) --no-print-directory -C $(REV_SRC) -o build/route/final.gds -o build/flow/5_place.odb

define rev_goals
	@mkdir -p $(REV_CHECKS)
	@status=0; \
	for goal in $(1); do \
	    echo "rounding: $$goal"; \
	    if /usr/bin/time -f "$$goal: %e s" -o $(REV_CHECKS)/$$goal.time \
	            $(REV_MAKE) $(2) $$goal > $(REV_CHECKS)/$$goal.log 2>&1; then \
	        grep -h -E '^(FAIL|hold_area: |vt_share: |manifest: |check_handoff: |check_views: )|PASS$$' \
	            $(REV_CHECKS)/$$goal.log; \
	        passed=$$(grep -c '^PASS ' $(REV_CHECKS)/$$goal.log); \
	        if [ $$passed -gt 0 ]; then echo "$$goal: $$passed items pass"; fi; \
	    else \
	        tail -20 $(REV_CHECKS)/$$goal.log; \
	        echo "rounding: $$goal FAIL, log in $(REV_CHECKS)/$$goal.log"; status=1; \
	    fi; \
	    cat $(REV_CHECKS)/$$goal.time; \
	done; \
	exit $$status
endef

# ------------------------------------------------------------------------------
# Layout checks and simulations
# ------------------------------------------------------------------------------
# The floorplan check reads the ECO's routed DEF, and the scan shift runs on
# its routed database with release 1.0's chains, which the ECO keeps.
REV_LAYOUT_CHECKS := skew-report hold-area vt-share check-floorplan scan-sim fourstate reset-sync

rounding-layout-checks: rounding-route
	$(call rev_goals,$(REV_LAYOUT_CHECKS),CHECK_DEF=build/route/final.def SCAN_DB=build/route/7_final.odb)
	@test -f $(ROUTE)/reports/skew_7_final.rpt || \
	    { echo "rounding-layout-checks: no skew report of release 1.0, run make skew-report"; exit 1; }
	python3 eco/skew_plan.py $(ROUTE)/reports/skew_7_final.rpt $(REV_ROUTE)/reports/skew_7_final.rpt \
	    > $(REV_CHECKS)/skew_plan.txt || { cat $(REV_CHECKS)/skew_plan.txt; exit 1; }
	@sed -n '/^Clock trees/,/^$$/p;/^Macro offsets by corner/,$$p' $(REV_CHECKS)/skew_plan.txt

# ------------------------------------------------------------------------------
# Views and hand-off set
# ------------------------------------------------------------------------------
# The hand-off set waits for the layout checks, whose skew report it writes
# again. The copy is no repository, so its manifest names the project's own
# commit, which holds the revision's patches.
rounding-views: rounding-route
	$(call rev_goals,views views-compare)

rounding-handoff: rounding-views rounding-layout-checks
	$(call rev_goals,handoff,HANDOFF_RUN=$(HANDOFF_RUN) GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR))

rounding-checks: rounding-layout-checks rounding-views rounding-handoff
