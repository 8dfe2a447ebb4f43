# ------------------------------------------------------------------------------
# Makefile  Synthesis, floorplan and placement of the block
# ------------------------------------------------------------------------------

include tools/tools.mk
include tools/prerequisites.mk

BUILD    := build/flow
ROUTE    := build/route
STAMPS   := $(BUILD)/stamps
LANES    ?= 4
THREADS  := 8
, := ,

RTL      := rtl/cdcs_pkg.sv $(filter-out rtl/cdcs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SETTINGS := flow/settings.tcl flow/setup.tcl flow/load.tcl
SDC      := constraints/cdcs_func.sdc constraints/cdcs_shift.sdc

# BLOCK names a speed grade's folder, whose block.mk gives its own period and
# settings; without it every stage builds release 1.0's block.
BLOCK       ?=
BLOCK_FILES :=
ifneq ($(BLOCK),)
include $(BLOCK)/block.mk
endif
SETTINGS += $(BLOCK_FILES)

.PHONY: picture-routed all synth floorplan scan place stitch detail report ir-drop early \
        check-floorplan check-floorplan-fails picture sizing clean FORCE

all: report check-floorplan

.PRECIOUS: $(STAMPS)/%.md5

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp holds the md5 sums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
# Stages of make signoff that run side by side check the same stamps, so
# each call writes the new sums under a name of its own (its process number)
# and renames it over the stamp in one step: with one shared name, a call
# once compared a file that another was still writing, took the stamp for
# changed and rebuilt revision 1.1's copy under the other stages.
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(STAMPS)
	@new=$@.new.$$$$; { md5sum $(INPUTS_$*); echo "$(VALUES_$*)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

INPUTS_synth     = $(RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk $(BLOCK_FILES)
VALUES_synth     = LANES=$(LANES) THREADS=$(THREADS)
INPUTS_floorplan = $(BUILD)/synth.v flow/floorplan.tcl flow/pdn.tcl $(SETTINGS)
INPUTS_scan      = $(BUILD)/1_floorplan.odb flow/scan_swap.tcl $(SETTINGS)
INPUTS_place     = $(BUILD)/2_scan.odb flow/place.tcl $(SETTINGS) $(SDC)
INPUTS_stitch    = $(BUILD)/3_global.odb flow/scan_stitch.tcl $(SETTINGS) $(SDC)
INPUTS_detail    = $(BUILD)/4_stitch.odb flow/detail_place.tcl $(SETTINGS) $(SDC)
INPUTS_report    = $(BUILD)/5_place.odb flow/report.tcl $(SETTINGS) $(SDC)
INPUTS_ir        = $(BUILD)/1_floorplan.odb flow/ir_drop.tcl $(SETTINGS)

# Stage inputs that another stage makes are built first.
$(STAMPS)/floorplan.md5: $(BUILD)/synth.v
$(STAMPS)/scan.md5:      $(BUILD)/1_floorplan.odb
$(STAMPS)/place.md5:     $(BUILD)/2_scan.odb
$(STAMPS)/stitch.md5:    $(BUILD)/3_global.odb
$(STAMPS)/detail.md5:    $(BUILD)/4_stitch.odb
$(STAMPS)/report.md5:    $(BUILD)/5_place.odb
$(STAMPS)/ir.md5:        $(BUILD)/1_floorplan.odb

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
define run_stage
	@mkdir -p $(BUILD)/logs
	@echo "$(1): $(2)"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(BUILD)/logs/$(1).time \
	    $(3) > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
	@cat $(BUILD)/logs/$(1).time
endef

synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(STAMPS)/synth.md5
	$(call run_stage,synth,LANES=$(LANES),\
	    env SYNTH_TOP=cdcs SYNTH_FILES="$(RTL)" SYNTH_SDC=constraints/cdcs_func.sdc \
	        SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BUILD)/reports/synth SYNTH_LANES=$(LANES) \
	        SYNTH_THREADS=$(THREADS) $(SYNTHESIS) $(SYNTH_SCRIPT))

floorplan: $(BUILD)/1_floorplan.odb
$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.md5
	$(call run_stage,floorplan,die$(,) macros$(,) pins$(,) taps and grid,$(LAYOUT) flow/floorplan.tcl)

scan: $(BUILD)/2_scan.odb
$(BUILD)/2_scan.odb: $(STAMPS)/scan.md5
	$(call run_stage,scan,scan flops,$(LAYOUT) flow/scan_swap.tcl)

place: $(BUILD)/5_place.odb

$(BUILD)/3_global.odb: $(STAMPS)/place.md5
	$(call run_stage,global,global placement,$(LAYOUT) flow/place.tcl)

stitch: $(BUILD)/4_stitch.odb
$(BUILD)/4_stitch.odb: $(STAMPS)/stitch.md5
	$(call run_stage,stitch,scan chains,$(LAYOUT) flow/scan_stitch.tcl)

detail: $(BUILD)/5_place.odb
$(BUILD)/5_place.odb: $(STAMPS)/detail.md5
	$(call run_stage,detail,repair and detailed placement,$(LAYOUT) flow/detail_place.tcl)

report: $(BUILD)/reports/5_place_func.rpt
$(BUILD)/reports/5_place_func.rpt: $(STAMPS)/report.md5
	$(call run_stage,report_func,timing in func,env MODE=func $(LAYOUT) flow/report.tcl)
	$(call run_stage,report_shift,timing in shift,env MODE=shift $(LAYOUT) flow/report.tcl)

ir-drop: $(BUILD)/reports/ir_drop_1_floorplan.rpt
$(BUILD)/reports/ir_drop_1_floorplan.rpt: $(STAMPS)/ir.md5
	$(call run_stage,ir_drop,static drop on the floorplan,$(LAYOUT) flow/ir_drop.tcl)

# Cells show only when drawn large, so the picture is drawn at 1600 pixels
# and scaled down.
picture: doc/images/placed.png
doc/images/placed.png: $(BUILD)/5_place.odb flow/picture.tcl
	@mkdir -p doc/images
	$(call run_stage,picture,placed layout,\
	    env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/5_place.def PICTURE_PNG=$(BUILD)/placed_full.png \
	        PICTURE_WIDTH=1600 $(VIEWER) flow/picture.tcl)
	$(RESIZE) $(BUILD)/placed_full.png -resize 480x -colors 32 $@

picture-routed: doc/images/routed.png
doc/images/routed.png: $(ROUTE)/final.gds flow/picture.tcl
	@mkdir -p doc/images
	$(call run_stage,picture_routed,routed layout,\
	    env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ROUTE)/final.def PICTURE_PNG=$(BUILD)/routed_full.png \
	        PICTURE_WIDTH=1600 $(VIEWER) flow/picture.tcl)
	$(RESIZE) $(BUILD)/routed_full.png -resize 480x -colors 32 $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
early: $(BUILD)/5_place.odb
	$(SIGNOFF) run signoff/cdcs.toml --early $(BUILD)/5_place.def

check-floorplan: $(BUILD)/5_place.odb
	$(LAYOUT) flow/check_floorplan.tcl

# Bad settings and a damaged layout must both fail the check, or the check
# is broken.
check-floorplan-fails: $(BUILD)/5_place.odb
	@mkdir -p $(BUILD)/logs
	$(LAYOUT) tests/cases/floorplan_damage.tcl > $(BUILD)/logs/floorplan_damage.log 2>&1
	@for input in CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	              CHECK_DEF=$(BUILD)/tests/floorplan_damaged.def; do \
	    if env $$input $(LAYOUT) flow/check_floorplan.tcl > $(BUILD)/logs/check_bad.log 2>&1; then \
	        echo "check_floorplan passed the bad input $$input"; exit 1; \
	    fi; \
	    echo "check_floorplan rejects $$input:"; \
	    grep "^FAIL" $(BUILD)/logs/check_bad.log; \
	done

# ------------------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------------------
# Cell counts at two and eight lanes, beside the main netlist.
INPUTS_sizing_2 = $(INPUTS_synth)
INPUTS_sizing_8 = $(INPUTS_synth)
VALUES_sizing_2 = LANES=2 THREADS=$(THREADS)
VALUES_sizing_8 = LANES=8 THREADS=$(THREADS)

sizing: $(BUILD)/sizing/synth_2.v $(BUILD)/sizing/synth_8.v

$(BUILD)/sizing/synth_%.v: $(STAMPS)/sizing_%.md5
	@mkdir -p $(BUILD)/sizing
	$(call run_stage,synth_$*,LANES=$*,\
	    env SYNTH_TOP=cdcs SYNTH_FILES="$(RTL)" SYNTH_SDC=constraints/cdcs_func.sdc \
	        SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BUILD)/reports/synth_$* SYNTH_LANES=$* \
	        SYNTH_THREADS=$(THREADS) $(SYNTHESIS) $(SYNTH_SCRIPT))

clean:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.v $(BUILD)/reports $(BUILD)/logs \
	    $(BUILD)/stamps $(BUILD)/sizing $(BUILD)/scan_chains.txt

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------
ROUTE_SETUP  := $(SETTINGS) flow/route_setup.tcl tools/layout_hooks.tcl $(SDC)

INPUTS_cts       = $(BUILD)/5_place.odb flow/cts.tcl $(ROUTE_SETUP)
INPUTS_route     = $(ROUTE)/4_cts.odb flow/route.tcl $(ROUTE_SETUP)
INPUTS_eco_shift = $(ROUTE)/6_route.odb flow/eco.tcl $(ROUTE_SETUP)
INPUTS_eco_func  = $(ROUTE)/6_eco_shift.odb flow/eco.tcl $(ROUTE_SETUP)
INPUTS_finish    = $(ROUTE)/6_eco_func.odb flow/finish.tcl flow/merge_gds.py $(ROUTE_SETUP)

$(STAMPS)/cts.md5:       $(BUILD)/5_place.odb
$(STAMPS)/route.md5:     $(ROUTE)/4_cts.odb
$(STAMPS)/eco_shift.md5: $(ROUTE)/6_route.odb
$(STAMPS)/eco_func.md5:  $(ROUTE)/6_eco_shift.odb
$(STAMPS)/finish.md5:    $(ROUTE)/6_eco_func.odb

.PHONY: cts route eco finish skew-report hold-area vt-share layout-checks layout-checks-fail

cts: $(ROUTE)/4_cts.odb
$(ROUTE)/4_cts.odb: $(STAMPS)/cts.md5
	@mkdir -p $(ROUTE)
	cp $(BUILD)/5_place.odb $(ROUTE)/5_place.odb
	$(call run_stage,cts,clock tree and repair,$(LAYOUT) flow/cts.tcl)

route: $(ROUTE)/6_route.odb
$(ROUTE)/6_route.odb: $(STAMPS)/route.md5
	$(call run_stage,route,global and detailed route,$(LAYOUT) flow/route.tcl)

# Shift goes first, because its hold repair pads port paths that func then
# repairs for setup.
eco: $(ROUTE)/6_eco_func.odb
$(ROUTE)/6_eco_shift.odb: $(STAMPS)/eco_shift.md5
	$(call run_stage,eco_shift,repair in shift,env MODE=shift ECO_FROM=6_route $(LAYOUT) flow/eco.tcl)
$(ROUTE)/6_eco_func.odb: $(STAMPS)/eco_func.md5
	$(call run_stage,eco_func,repair in func,env MODE=func ECO_FROM=6_eco_shift $(LAYOUT) flow/eco.tcl)

finish: $(ROUTE)/final.gds
$(ROUTE)/final.gds: $(STAMPS)/finish.md5
	$(call run_stage,finish,fill$(,) final database and GDS,$(LAYOUT) flow/finish.tcl)

skew-report: $(ROUTE)/final.gds
	$(LAYOUT) flow/skew_report.tcl

hold-area: $(ROUTE)/final.gds
	$(LAYOUT) flow/hold_area.tcl

vt-share: $(ROUTE)/final.gds
	$(LAYOUT) flow/vt_share.tcl

layout-checks: skew-report hold-area vt-share

# Each check must reject the placed database, which has no tree and no
# hold buffers.
layout-checks-fail: $(ROUTE)/final.gds
	@for check in skew_report hold_area; do \
	    if env STAGE=5_place $(LAYOUT) flow/$$check.tcl > $(ROUTE)/logs_$${check}_bad.txt 2>&1; then \
	        echo "$$check passed the placed database"; exit 1; \
	    fi; \
	    echo "$$check rejects the placed database"; \
	done

# ------------------------------------------------------------------------------
# Views for the top level
# ------------------------------------------------------------------------------
# The views are read from the routed database, so they follow the GDS that
# finish writes beside it. One session writes the abstract, the netlists and
# the parasitics, then one session a mode and corner writes its timing view.
VIEWS       := build/views
VIEW_NAMES  := func_ss func_tt func_ff shift_ss shift_ff
VIEW_LIBS   := $(VIEW_NAMES:%=$(VIEWS)/cdcs_%.lib)
VIEW_INPUTS := $(ROUTE)/final.gds flow/views.tcl flow/settings.tcl
VIEW_SDC    := $(SDC) constraints/cdcs_views.sdc

.PHONY: views views-fails views-compare

define run_view
	@mkdir -p $(VIEWS)/logs
	@echo "views: $(1)"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(VIEWS)/logs/$(1).time \
	    env VIEW=$(1) $(LAYOUT) flow/views.tcl > $(VIEWS)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS)/logs/$(1).log; exit 1; }
	@cat $(VIEWS)/logs/$(1).time
endef

views: $(VIEWS)/cdcs.lef $(VIEW_LIBS)
	python3 flow/check_views.py rtl/cdcs.sv cdcs $^

$(VIEWS)/cdcs.lef $(VIEWS)/cdcs.v $(VIEWS)/cdcs_pg.v $(VIEWS)/cdcs.spef &: $(VIEW_INPUTS)
	$(call run_view,abstract)

$(VIEW_LIBS): $(VIEWS)/cdcs_%.lib: $(VIEWS)/cdcs.spef $(VIEW_INPUTS) $(VIEW_SDC)
	$(call run_view,$*)

# Flat timing of each view's mode and corner at the view's table point.
$(VIEWS)/compare/%.tsv: $(VIEWS)/cdcs_%.lib flow/compare_views.tcl
	@mkdir -p $(VIEWS)/logs
	env VIEW=$* $(LAYOUT) flow/compare_views.tcl > $(VIEWS)/logs/compare_$*.log 2>&1 || \
	    { tail -20 $(VIEWS)/logs/compare_$*.log; exit 1; }

$(VIEWS)/views_vs_flat.rpt: $(VIEW_NAMES:%=$(VIEWS)/compare/%.tsv) flow/compare_views.py
	python3 flow/compare_views.py $@ $(foreach view,$(VIEW_NAMES),$(VIEWS)/cdcs_$(view).lib $(VIEWS)/compare/$(view).tsv)

views-compare: $(VIEWS)/views_vs_flat.rpt

# A LEF without one pin, one with a pin renamed, one without its symmetry,
# an empty Liberty view and a func view with arcs to scan_out (the shift view
# under a func name) must each fail the check, or the check is broken.
views-fails: $(VIEWS)/cdcs.lef $(VIEWS)/cdcs_shift_ss.lib
	@mkdir -p $(VIEWS)/bad
	@sed '/^  PIN coef_data\[7\]$$/,/^  END coef_data\[7\]$$/d' $(VIEWS)/cdcs.lef > $(VIEWS)/bad/pin_missing.lef
	@sed 's/^\(  [A-Z]* coef_data\)\[7\]$$/\1[512]/' $(VIEWS)/cdcs.lef > $(VIEWS)/bad/pin_renamed.lef
	@sed '/^  SYMMETRY /d' $(VIEWS)/cdcs.lef > $(VIEWS)/bad/no_symmetry.lef
	@: > $(VIEWS)/bad/empty.lib
	@sed 's/^library (cdcs_shift_ss)/library (cdcs_func_ss)/' $(VIEWS)/cdcs_shift_ss.lib > $(VIEWS)/bad/func_scan_out.lib
	@for input in $(VIEWS)/bad/pin_missing.lef $(VIEWS)/bad/pin_renamed.lef $(VIEWS)/bad/no_symmetry.lef \
	              "$(VIEWS)/cdcs.lef $(VIEWS)/bad/empty.lib" "$(VIEWS)/cdcs.lef $(VIEWS)/bad/func_scan_out.lib"; do \
	    if python3 flow/check_views.py rtl/cdcs.sv cdcs $$input > $(VIEWS)/bad/check.log 2>&1; then \
	        echo "check_views passed the bad input $$input"; exit 1; \
	    fi; \
	    echo "check_views rejects $$input:"; \
	    grep -m 3 "^FAIL" $(VIEWS)/bad/check.log; \
	done

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------
# build/handoff gathers what the top needs, with a manifest that names the
# run, the commit and each file's checksum. HANDOFF_RUN names the run.
HANDOFF         := build/handoff
HANDOFF_RUN     ?= local-$(notdir $(CURDIR))
HANDOFF_TIMING  := func_ss func_ff shift_ss shift_ff
HANDOFF_REPORTS := $(HANDOFF_TIMING:%=$(HANDOFF)/reports/timing_%.rpt) \
                   $(HANDOFF)/reports/skew.rpt $(HANDOFF)/reports/hold_area.rpt \
                   $(HANDOFF)/reports/vt_share.rpt
HANDOFF_COPIES  := $(HANDOFF)/database/cdcs.odb $(HANDOFF)/database/cdcs.def $(HANDOFF)/gds/cdcs.gds \
                   $(HANDOFF)/lef/cdcs.lef $(HANDOFF)/netlist/cdcs.v $(HANDOFF)/netlist/cdcs_pg.v \
                   $(HANDOFF)/spef/cdcs.spef $(VIEW_NAMES:%=$(HANDOFF)/lib/cdcs_%.lib) \
                   $(HANDOFF)/reports/views_vs_flat.rpt

.PHONY: handoff handoff-fails

handoff: views $(HANDOFF_COPIES) $(HANDOFF_REPORTS)
	python3 flow/manifest.py $(HANDOFF) $(HANDOFF_RUN)
	python3 flow/check_handoff.py $(HANDOFF) rtl/cdcs.sv cdcs

define copy_into
	@mkdir -p $(dir $(1))
	cp $(2) $(1).tmp && mv $(1).tmp $(1)
endef

$(HANDOFF)/database/cdcs.odb: $(ROUTE)/final.gds
	$(call copy_into,$@,$(ROUTE)/7_final.odb)
$(HANDOFF)/database/cdcs.def: $(ROUTE)/final.gds
	$(call copy_into,$@,$(ROUTE)/final.def)
$(HANDOFF)/gds/cdcs.gds: $(ROUTE)/final.gds
	$(call copy_into,$@,$<)
$(HANDOFF)/lef/cdcs.lef: $(VIEWS)/cdcs.lef
	$(call copy_into,$@,$<)
$(HANDOFF)/netlist/%.v: $(VIEWS)/%.v
	$(call copy_into,$@,$<)
$(HANDOFF)/spef/cdcs.spef: $(VIEWS)/cdcs.spef
	$(call copy_into,$@,$<)
$(HANDOFF)/lib/%.lib: $(VIEWS)/%.lib
	$(call copy_into,$@,$<)
$(HANDOFF)/reports/views_vs_flat.rpt: $(VIEWS)/views_vs_flat.rpt
	$(call copy_into,$@,$<)

# The SS session of each mode also writes that mode's constraints.
$(HANDOFF)/reports/timing_%.rpt: $(VIEWS)/cdcs.spef $(VIEW_INPUTS) $(SDC) flow/handoff_reports.tcl
	@mkdir -p $(VIEWS)/logs
	@echo "handoff: timing $*"
	@env MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(LAYOUT) flow/handoff_reports.tcl \
	    > $(VIEWS)/logs/timing_$*.log 2>&1 || { tail -20 $(VIEWS)/logs/timing_$*.log; exit 1; }

$(HANDOFF)/reports/skew.rpt: $(ROUTE)/final.gds flow/skew_report.tcl flow/route_setup.tcl
	@mkdir -p $(VIEWS)/logs $(dir $@)
	$(LAYOUT) flow/skew_report.tcl > $(VIEWS)/logs/skew.log 2>&1 || { tail -20 $(VIEWS)/logs/skew.log; exit 1; }
	$(call copy_into,$@,$(ROUTE)/reports/skew_7_final.rpt)

$(HANDOFF)/reports/hold_area.rpt $(HANDOFF)/reports/vt_share.rpt: \
    $(HANDOFF)/reports/%.rpt: $(ROUTE)/final.gds flow/%.tcl flow/route_setup.tcl
	@mkdir -p $(VIEWS)/logs $(dir $@)
	$(LAYOUT) flow/$*.tcl > $(VIEWS)/logs/$*.log 2>&1 || { tail -20 $(VIEWS)/logs/$*.log; exit 1; }
	grep '^$*: ' $(VIEWS)/logs/$*.log > $@.tmp && mv $@.tmp $@

# A set without one view, one whose manifest does not match a report and one
# with a func view that has arcs to scan_out must each fail the check. The
# bad sets share the good one's files by hard links, and every changed file
# is written anew.
handoff-fails: handoff
	@rm -rf $(HANDOFF)_bad && mkdir -p $(HANDOFF)_bad
	@cp -al $(HANDOFF) $(HANDOFF)_bad/view_missing
	@rm $(HANDOFF)_bad/view_missing/lib/cdcs_shift_ff.lib
	@cp -al $(HANDOFF) $(HANDOFF)_bad/checksum
	@rm $(HANDOFF)_bad/checksum/reports/vt_share.rpt
	@{ cat $(HANDOFF)/reports/vt_share.rpt; echo; } > $(HANDOFF)_bad/checksum/reports/vt_share.rpt
	@cp -al $(HANDOFF) $(HANDOFF)_bad/func_scan_out
	@rm $(HANDOFF)_bad/func_scan_out/lib/cdcs_func_ss.lib
	@sed 's/^library (cdcs_shift_ss)/library (cdcs_func_ss)/' $(HANDOFF)/lib/cdcs_shift_ss.lib \
	    > $(HANDOFF)_bad/func_scan_out/lib/cdcs_func_ss.lib
	@python3 flow/manifest.py $(HANDOFF)_bad/func_scan_out $(HANDOFF_RUN) > /dev/null
	@for input in view_missing checksum func_scan_out; do \
	    if python3 flow/check_handoff.py $(HANDOFF)_bad/$$input rtl/cdcs.sv cdcs > $(HANDOFF)_bad/$$input.log 2>&1; then \
	        echo "check_handoff passed the bad set $$input"; exit 1; \
	    fi; \
	    echo "check_handoff rejects $$input:"; \
	    grep -m 3 "^FAIL" $(HANDOFF)_bad/$$input.log; \
	done

# ------------------------------------------------------------------------------
# Integration tables
# ------------------------------------------------------------------------------
# doc/integration_tables.rst is committed. RUN names the run whose layout and
# views the tables are read from, as in make integration-tables RUN='sign-off 04'.
INTEGRATION_BAD := build/integration/bad
INTEGRATION_SS  := $(VIEWS)/cdcs_func_ss.lib
INTEGRATION_IN   = --def $(1) --lef $(VIEWS)/cdcs.lef --views $(2) $(VIEWS)/cdcs_func_tt.lib $(VIEWS)/cdcs_func_ff.lib \
                   --chains $(BUILD)/scan_chains.txt

.PHONY: integration-tables integration-tables-fails

integration-tables: views
	@test -n "$(RUN)" || { echo "integration-tables: name the run, as in RUN='sign-off 04'"; exit 1; }
	python3 flow/integration_tables.py --run "$(RUN)" $(call INTEGRATION_IN,$(ROUTE)/final.def,$(INTEGRATION_SS)) --out doc

# A pin moved off the die edge and an output without its clock-to-output arc
# must each stop the tables, or the accounting is broken.
integration-tables-fails: views
	@mkdir -p $(INTEGRATION_BAD)
	@sed -n '1,/^END BLOCKAGES/p' $(ROUTE)/final.def | \
	    sed '/^    - coef_data\[7\] /,/FIXED/ s/FIXED ( [0-9]* /FIXED ( 100000 /' > $(INTEGRATION_BAD)/pin_inside.def
	@echo "END DESIGN" >> $(INTEGRATION_BAD)/pin_inside.def
	@sed '/pin("coef_valid")/,/^    }$$/ s/timing_type : rising_edge;/timing_type : falling_edge;/' \
	    $(INTEGRATION_SS) > $(INTEGRATION_BAD)/cdcs_func_no_arc_ss.lib
	@for input in "$(INTEGRATION_BAD)/pin_inside.def $(INTEGRATION_SS)" \
	              "$(ROUTE)/final.def $(INTEGRATION_BAD)/cdcs_func_no_arc_ss.lib"; do \
	    set -- $$input; \
	    if python3 flow/integration_tables.py --run bad $(call INTEGRATION_IN,$$1,$$2) \
	            --out $(INTEGRATION_BAD)/out > $(INTEGRATION_BAD)/tables.log 2>&1; then \
	        echo "integration_tables passed the bad input $$input"; exit 1; \
	    fi; \
	    echo "integration_tables rejects $$input:"; \
	    grep "^FAIL" $(INTEGRATION_BAD)/tables.log || { cat $(INTEGRATION_BAD)/tables.log; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
.PHONY: ci model-test function

ci: prerequisites prerequisites-fails checks-loop-fails model-test function all check-floorplan-fails early fourstate unit-benches unit-benches-fails reset-sync reset-sync-fails scan-sim \
    finish views views-fails handoff handoff-fails integration-tables-fails layout-checks layout-checks-fail layout-signoff routed-equivalence equivalence-fails \
    rounding-ci layout-checksums layout-checksums-fails handoff-manifests-fails g150-ci signoff-stages-fails base-ci \
    r14-ci

model-test:
	python3 -m pytest -q model

function:
	$(SIGNOFF) run signoff/cdcs.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# The project's own checks of release 1.0's layout, its views and hand-off set.
SIGNOFF_CHECKS := check-floorplan layout-checks fourstate gate-rule reset-sync scan-sim \
                  routed-equivalence views handoff

define run_checks
failed=""; \
for check in $(2); do \
    echo "$(1): $$check"; \
    $(MAKE) --no-print-directory $$check || { failed="$$failed $$check"; echo "$(1): $$check FAIL"; }; \
done; \
if [ -n "$$failed" ]; then echo "$(1): checks failed:$$failed"; false; \
else echo "$(1): all $(words $(2)) checks passed"; fi
endef

# ------------------------------------------------------------------------------
# Sign-off of every release, stages side by side
# ------------------------------------------------------------------------------
# make signoff checks the prerequisites, then runs the stages below with
# SIGNOFF_SLOTS of them at once. Each stage writes its whole output to
# build/signoff_logs/STAGE.log and its status to STAGE.status, prints one line
# when it starts and one when it ends, and always lets the others go on; a
# stage whose inputs failed is not run and counts as failed. The summary at
# the end prints each stage's status and time, the verdict of each sign-off
# run and each failed check, and the exit status is non-zero when any stage,
# run or check failed.
#
# Plan, from the memory in use sampled in a clean call: a whole sign-off run
# at seven cores took 45 minutes or more and up to about 21 GB, and one at
# all cores about 25 minutes (sign-off 07); the machine has 15 cores and
# 47 GB, and two runs side by side, or a run beside CI, risk the memory
# killer (sign-off 07 lost two runs so). So the stages go in two phases:
#   1. every flow, ECO and configuration's checks, two at a time (the flows
#      at their eight threads);
#   2. the whole sign-off runs one after another, each alone on the machine
#      at SIGNOFF_JOBS = 15 cores.
# A run needs only its own layout, but waits for phase 1 to end.
#
#   copies     the patched copies of 1.1, the grade, the base and 1.4
#   flow-1.0   release 1.0 to GDS                          (after nothing)
#   flow-1.2   the grade to GDS                            (after copies)
#   flow-base  the base to GDS                             (after copies)
#   flow-1.4   release 1.4 to GDS                          (after copies)
#   checks-1.0 / checks-1.2 / checks-base / checks-1.4  each configuration's
#              project checks, and views and hand-off set  (after its layout)
#   earlier    checksums of the routed DEFs and the hand-off manifests
#              of 1.0, 1.2, the base and 1.4               (after the checks)
#   run-1.0    sign-off of signoff/cdcs.toml               (after phase 1)
#   run-base   sign-off of signoff/cdcs_g150_base.toml     (after run-1.0)
#   run-1.4    sign-off of signoff/cdcs_r14.toml           (after run-base)
# Revision 1.1's ECO, the sign-off of 1.1 and of the grade (whose frozen
# check reads 1.1's ECO layout) and the metal-only ECO's dry run are not
# stages: they run at commit e7905b8 (release 1.3).
SIGNOFF_SLOTS ?= 2
SIGNOFF_JOBS  := 15
SIGNOFF_LOGS  := build/signoff_logs
SIGNOFF_RUN    = $(SIGNOFF) run -j $(SIGNOFF_JOBS)
EARLIER_CHECKS := layout-checksums handoff-manifests
SIGNOFF_STAGES := copies flow-1.0 flow-1.2 flow-base flow-1.4 checks-1.0 checks-1.2 checks-base checks-1.4 \
                  earlier run-1.0 run-base run-1.4

# $(1) stage, $(2) stages it needs, $(3) commands. A stage runs only when
# every stage it needs ended with status 0.
define stage
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); \
	for need in $(2); do \
	    read -r name status seconds < $(SIGNOFF_LOGS)/$$need.status 2>/dev/null || status=missing; \
	    if [ "$$status" != 0 ]; then \
	        echo "$(1) 1 0 not run: $$need ended with status $$status" > $(SIGNOFF_LOGS)/$(1).status; \
	        echo "$$(date +%T) $(1): not run, $$need ended with status $$status"; exit 0; \
	    fi; \
	done; \
	echo "$$(date +%T) $(1): start, log in $(SIGNOFF_LOGS)/$(1).log"; \
	{ $(3); } > $(SIGNOFF_LOGS)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$status $$seconds" > $(SIGNOFF_LOGS)/$(1).status; \
	echo "$$(date +%T) $(1): end, status $$status after $$seconds s"
endef

.PHONY: signoff signoff-stages signoff-summary signoff-newest signoff-release-1-0 \
        $(SIGNOFF_STAGES:%=signoff-stage-%)

# The memory in use is sampled every 5 s (flow/sample_memory.py) and the
# summary gives the call's wall time and peak.
signoff: prerequisites
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@python3 flow/sample_memory.py $(SIGNOFF_LOGS)/memory.tsv 5 & sampler=$$!; start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(SIGNOFF_SLOTS) signoff-stages; \
	kill $$sampler; wait $$sampler; \
	echo "signoff: $(SIGNOFF_SLOTS) slots, sign-off runs at $(SIGNOFF_JOBS) cores, wall time $$(( $$(date +%s) - start )) s," \
	    "$$(python3 flow/sample_memory.py --peak $(SIGNOFF_LOGS)/memory.tsv)" > $(SIGNOFF_LOGS)/time.txt
	@$(MAKE) --no-print-directory signoff-summary

signoff-stages: $(SIGNOFF_STAGES:%=signoff-stage-%)

signoff-stage-copies:
	$(call stage,copies,,$(MAKE) --no-print-directory rounding-copy g150-copy base-copy r14-copy)

signoff-stage-flow-1.0:
	$(call stage,flow-1.0,,$(MAKE) --no-print-directory finish)

signoff-stage-flow-1.2: signoff-stage-copies
	$(call stage,flow-1.2,copies,$(MAKE) --no-print-directory g150-route)

signoff-stage-flow-base: signoff-stage-copies
	$(call stage,flow-base,copies,$(MAKE) --no-print-directory base-route)

signoff-stage-flow-1.4: signoff-stage-copies
	$(call stage,flow-1.4,copies,$(MAKE) --no-print-directory r14-route)

SIGNOFF_PHASE1 := signoff-stage-checks-1.0 signoff-stage-checks-1.2 signoff-stage-checks-base \
                  signoff-stage-checks-1.4 signoff-stage-earlier

signoff-stage-run-1.0: signoff-stage-flow-1.0 $(SIGNOFF_PHASE1)
	$(call stage,run-1.0,flow-1.0,$(SIGNOFF_RUN) signoff/cdcs.toml --out build/signoff/cdcs)

signoff-stage-run-base: signoff-stage-flow-base signoff-stage-run-1.0 $(SIGNOFF_PHASE1)
	$(call stage,run-base,flow-base,$(SIGNOFF_RUN) signoff/cdcs_g150_base.toml --out build/signoff/cdcs_g150_base)

signoff-stage-run-1.4: signoff-stage-flow-1.4 signoff-stage-run-base $(SIGNOFF_PHASE1)
	$(call stage,run-1.4,flow-1.4,$(SIGNOFF_RUN) signoff/cdcs_r14.toml --out build/signoff/cdcs_r14)

signoff-stage-checks-1.0: signoff-stage-flow-1.0
	$(call stage,checks-1.0,flow-1.0,$(call run_checks,signoff 1.0,$(SIGNOFF_CHECKS)))

signoff-stage-checks-1.2: signoff-stage-flow-1.2
	$(call stage,checks-1.2,flow-1.2,$(call run_checks,signoff 1.2,$(G150_SIGNOFF_CHECKS)))

# The base's skew plan reads the grade's skew report, and 1.4's the base's.
signoff-stage-checks-base: signoff-stage-flow-base signoff-stage-checks-1.2
	$(call stage,checks-base,flow-base checks-1.2,$(call run_checks,signoff base,$(BASE_SIGNOFF_CHECKS)))

signoff-stage-checks-1.4: signoff-stage-flow-1.4 signoff-stage-checks-base
	$(call stage,checks-1.4,flow-1.4 checks-base,$(call run_checks,signoff 1.4,$(R14_SIGNOFF_CHECKS)))

signoff-stage-earlier: signoff-stage-checks-1.0 signoff-stage-checks-1.2 signoff-stage-checks-base \
                       signoff-stage-checks-1.4
	$(call stage,earlier,,$(call run_checks,earlier layouts,$(EARLIER_CHECKS)))

# Each stage's status and time, each run's verdict and each failed check.
signoff-summary:
	@status=0; echo "signoff: summary of $(words $(SIGNOFF_STAGES)) stages"; \
	for stage in $(SIGNOFF_STAGES); do \
	    if read -r name code seconds rest < $(SIGNOFF_LOGS)/$$stage.status 2>/dev/null; then \
	        echo "signoff: $$stage status $$code, $$seconds s $$rest"; \
	    else \
	        echo "signoff: $$stage has no status"; code=missing; \
	    fi; \
	    [ "$$code" = 0 ] || status=1; \
	    grep -h -E '^SIGNOFF |checks failed:|all [0-9]+ checks passed| FAIL' $(SIGNOFF_LOGS)/$$stage.log 2>/dev/null | \
	        sed "s/^/signoff:   /"; \
	done; \
	cat $(SIGNOFF_LOGS)/time.txt 2>/dev/null || { echo "signoff: no time or memory record"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL, see the stages above"; else echo "signoff: every stage passed"; fi; \
	exit $$status

# The stages must run on after a failed sign-off run and a failed check,
# name the failed check and end non-zero: here with a sign-off command that
# always fails and a failing check in release 1.0's list.
.PHONY: signoff-stages-fails
signoff-stages-fails:
	@$(MAKE) --no-print-directory signoff SIGNOFF=false SIGNOFF_LOGS=build/signoff_logs_bad \
	    SIGNOFF_CHECKS=prerequisites-short G150_SIGNOFF_CHECKS=prerequisites \
	    BASE_SIGNOFF_CHECKS=prerequisites R14_SIGNOFF_CHECKS=prerequisites \
	    EARLIER_CHECKS=prerequisites > build/signoff_stages_bad.log 2>&1; status=$$?; \
	log=build/signoff_stages_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^signoff:   signoff 1.0: checks failed: prerequisites-short$$' $$log && \
	   grep -q '^signoff: run-1.0 status 1,' $$log && grep -q '^signoff: run-1.4 status 1,' $$log && \
	   grep -q '^signoff: checks-1.2 status 0,' $$log && grep -q '^signoff: earlier status 0,' $$log && \
	   grep -q '^signoff: FAIL' $$log; then \
	    echo "signoff-stages-fails PASS (failed runs and check named, the other stages ran, status $$status)"; \
	else \
	    echo "signoff-stages-fails FAIL (status $$status), log in $$log"; exit 1; \
	fi

# The newest release alone: 1.4's whole sign-off and checks, then the
# earlier layouts and their hand-off sets, built but not signed off, against
# their checksums and manifests.
signoff-newest: prerequisites
	@$(MAKE) --no-print-directory -k r14-signoff; status=$$?; \
	$(MAKE) --no-print-directory -k handoff g150-handoff base-handoff || status=1; \
	$(MAKE) --no-print-directory -k layout-checksums handoff-manifests || status=1; \
	exit $$status

# Release 1.0 alone: its whole sign-off run, then its checks.
signoff-release-1-0: finish
	@$(SIGNOFF_RUN) signoff/cdcs.toml --out build/signoff/cdcs; status=$$?; \
	$(call run_checks,signoff 1.0,$(SIGNOFF_CHECKS)) || status=1; \
	exit $$status

# The loop must go on to the next check after one fails, name the failed one
# and end non-zero: here a prerequisites check short of a module, then the
# real one.
.PHONY: checks-loop-fails prerequisites-short
prerequisites-short:
	@$(MAKE) --no-print-directory prerequisites PREREQ_MODULES=cdcs_missing_module

checks-loop-fails:
	@mkdir -p build
	@{ $(call run_checks,loop,prerequisites-short prerequisites); } > build/checks_loop.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^prerequisites: PASS' build/checks_loop.log && \
	   grep -q '^loop: checks failed: prerequisites-short$$' build/checks_loop.log; then \
	    echo "checks-loop-fails PASS (the loop ran the check after the failed one and ended with status $$status)"; \
	else \
	    echo "checks-loop-fails FAIL (status $$status), log in build/checks_loop.log"; exit 1; \
	fi

# Negative slack, a router violation, an illegal macro, an unconnected supply
# or an unrouted net fails here unless signoff/pending lists it.
.PHONY: layout-signoff routed-equivalence
layout-signoff: finish
	$(SIGNOFF) run signoff/cdcs.toml --only size,structure,placement,macros,grid,routing,constrained,sdc,slack,electrical --out build/signoff/layout

routed-equivalence: finish
	$(MAKE) equivalence EQ_DB=$(ROUTE)/7_final.odb

# ------------------------------------------------------------------------------
# Equivalence with the RTL
# ------------------------------------------------------------------------------
# The placed database by default. EQ_DB can name a routed database or netlist.
EQ_DB ?= $(BUILD)/5_place.odb

include tools/equivalence.mk

.PHONY: equivalence equivalence-fails

equivalence: $(EQ_REFERENCE)/ref.v $(EQ_RUN)/in/net.v $(EQ_RUN)/job.yaml
	@$(call eq_check,$(EQ_RUN)); exit $$status

# A netlist with one gate's inputs swapped must be proved different (exit 1).
equivalence-fails: $(EQ_REFERENCE)/ref.v $(EQ_DAMAGED)/in/net.v $(EQ_DAMAGED)/job.yaml
	@$(call eq_check,$(EQ_DAMAGED)); \
	if [ $$status -ne 1 ]; then echo "the damaged netlist was not proved different"; exit 1; fi

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------
# The six benches of tb/unit, each on its own top, run in UNIT_ROOT (the main
# tree, or a copy such as build/g150_base/src), which also holds the vectors
# and cases that they read. Every bench runs even after one has failed; a
# bench passes when the simulator ends with status 0 and prints BENCH PASS.
# The periph benches take their sources from their own lists in tb/unit.
UNIT_ROOT    ?= .
UNIT_OUT     ?= build/verif/unit
UNIT_BENCHES := arith_tb engine_tb periph_ahb_regs periph_handshake periph_crossfade periph_fourstate
UNIT_SRC_arith_tb  := rtl/cdcs_pkg.sv rtl/cdcs_sincos.sv rtl/cdcs_butterfly.sv tb/unit/arith_tb.sv
UNIT_SRC_engine_tb := rtl/cdcs_pkg.sv tb/models/fakeram_256x128.sv rtl/cdcs_sram_256x128.sv \
                      rtl/cdcs_work_memory.sv rtl/cdcs_sincos.sv rtl/cdcs_butterfly.sv rtl/cdcs_lane.sv \
                      rtl/cdcs_seed.sv rtl/cdcs_sequencer.sv tb/unit/engine_tb.sv

# $(1) benches, $(2) root, $(3) output folder (absolute)
define unit_benches
	@rm -rf $(3) && mkdir -p $(3)
	@status=0; passed=0; \
	for bench in $(1); do \
	    case $$bench in \
	        arith_tb) sources="$(UNIT_SRC_arith_tb)" ;; \
	        engine_tb) sources="$(UNIT_SRC_engine_tb)" ;; \
	        *) test -f $(2)/tb/unit/$$bench.f || { echo "unit $$bench FAIL: no $(2)/tb/unit/$$bench.f"; status=1; continue; }; \
	           sources=$$(grep -v -e '^//' -e '^--' -e '^ *$$' $(2)/tb/unit/$$bench.f) ;; \
	    esac; \
	    if ( cd $(2) && $(call simulate,$$bench) $$sources ) > $(3)/$$bench.log 2>&1 && \
	       grep -q '^BENCH PASS' $(3)/$$bench.log; then \
	        echo "unit $$bench PASS"; passed=$$((passed + 1)); \
	    else \
	        grep -m 5 -E 'BENCH FAIL|ERROR|error|mismatch' $(3)/$$bench.log; \
	        echo "unit $$bench FAIL, log in $(3)/$$bench.log"; status=1; \
	    fi; \
	done; \
	echo "unit-benches: $$passed of $(words $(1)) passed in $(2)"; \
	exit $$status
endef

.PHONY: unit-benches unit-benches-fails
unit-benches:
	$(call unit_benches,$(UNIT_BENCHES),$(UNIT_ROOT),$(abspath $(UNIT_OUT)))

# A register block whose ID reads version 0x7f must fail periph_ahb_regs.
unit-benches-fails:
	@rm -rf build/unit_bad && mkdir -p build/unit_bad/rtl build/unit_bad/tb/unit
	@cp rtl/*.sv build/unit_bad/rtl/ && cp tb/unit/periph_ahb_regs.* build/unit_bad/tb/unit/
	@sed -i "s/{16'hCDC5, 8'h01, 8'(LANES)}/{16'hCDC5, 8'h7f, 8'(LANES)}/" build/unit_bad/rtl/cdcs_ahb_regs.sv
	@grep -q "8'h7f" build/unit_bad/rtl/cdcs_ahb_regs.sv || { echo "unit-benches-fails: the ID was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory unit-benches UNIT_BENCHES=periph_ahb_regs UNIT_ROOT=build/unit_bad \
	        UNIT_OUT=build/unit_bad/out > build/unit_bad/check.log 2>&1; then \
	    echo "unit-benches-fails FAIL: periph_ahb_regs passed an ID of version 0x7f"; exit 1; \
	fi; \
	grep -q '^unit periph_ahb_regs FAIL' build/unit_bad/check.log || \
	    { echo "unit-benches-fails FAIL: no failed bench named"; cat build/unit_bad/check.log; exit 1; }; \
	echo "unit-benches-fails PASS (periph_ahb_regs rejects version 0x7f)"

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------
# FOURSTATE_RTL can name a copy of the RTL, to see the check fail on it.
FOURSTATE_RTL ?= rtl
FOURSTATE_OUT := build/verif/fourstate
FOURSTATE_SOURCES = $(FOURSTATE_RTL)/cdcs_pkg.sv \
    $(filter-out %/cdcs_pkg.sv,$(sort $(wildcard $(FOURSTATE_RTL)/*.sv))) \
    $(sort $(wildcard tb/models/*.sv)) tests/fourstate_tb.sv

.PHONY: fourstate

fourstate:
	@mkdir -p $(FOURSTATE_OUT)
	@if $(call simulate,fourstate_tb) \
	        $(FOURSTATE_SOURCES) > $(FOURSTATE_OUT)/sim.log 2>&1 && \
	    grep -q '^FOURSTATE PASS' $(FOURSTATE_OUT)/sim.log; then \
	    echo "fourstate PASS"; \
	else \
	    grep -m 20 'ERROR\|FOURSTATE' $(FOURSTATE_OUT)/sim.log; \
	    echo "fourstate FAIL, log in $(FOURSTATE_OUT)/sim.log"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Gated clock rule
# ------------------------------------------------------------------------------
# The lanes clock must stop between syntheses and the cross-fade clock between
# fades. gate-rule-fails runs the same test with each gate held open, and
# passes only when the test rejects both copies.
GATE_RULE_OUT := build/verif/gate_rule
GATE_RULE_TB   = $(sort $(wildcard tb/models/*.sv)) tests/gate_rule_tb.sv

.PHONY: gate-rule gate-rule-fails

ci: gate-rule gate-rule-fails

gate-rule:
	@mkdir -p $(GATE_RULE_OUT)
	@if $(call simulate,gate_rule_tb) $(RTL) $(GATE_RULE_TB) > $(GATE_RULE_OUT)/sim.log 2>&1 && \
	    grep -q '^GATE_RULE PASS' $(GATE_RULE_OUT)/sim.log; then \
	    grep 'clock edges' $(GATE_RULE_OUT)/sim.log; \
	    echo "gate-rule PASS"; \
	else \
	    grep -m 20 'ERROR\|GATE_RULE\|clock edges' $(GATE_RULE_OUT)/sim.log; \
	    echo "gate-rule FAIL, log in $(GATE_RULE_OUT)/sim.log"; exit 1; \
	fi

gate-rule-fails:
	@for gate in lanes fade; do \
	    out=$(GATE_RULE_OUT)/$${gate}_open; \
	    rm -rf $$out && mkdir -p $$out/rtl && cp $(RTL) $$out/rtl/ && \
	    patch -s -p2 -d $$out/rtl < tests/mutants/$${gate}_gate_open.patch || exit 1; \
	    $(call simulate,gate_rule_tb) $(addprefix $$out/,$(RTL)) $(GATE_RULE_TB) > $$out/sim.log 2>&1; \
	    if grep -q '^GATE_RULE FAIL' $$out/sim.log; then \
	        echo "gate-rule rejects the $$gate gate held open:"; grep -m 2 'ERROR' $$out/sim.log; \
	    else \
	        echo "gate-rule passed the $$gate gate held open, log in $$out/sim.log"; exit 1; \
	    fi; \
	done

# ------------------------------------------------------------------------------
# Reset synchronizer alignment
# ------------------------------------------------------------------------------
# reset-sync-fails runs the same test on a synchronizer whose reset asserts
# between clock edges, and passes only when the test rejects it.
RESET_SYNC_OUT := build/verif/reset_sync

.PHONY: reset-sync reset-sync-fails

reset-sync:
	@mkdir -p $(RESET_SYNC_OUT)
	@if $(call simulate,reset_sync_tb) rtl/cdcs_reset_sync.sv tests/reset_sync_tb.sv \
	        > $(RESET_SYNC_OUT)/sim.log 2>&1 && \
	    grep -q '^RESET_SYNC PASS' $(RESET_SYNC_OUT)/sim.log; then \
	    echo "reset-sync PASS"; \
	else \
	    grep -m 20 'ERROR\|RESET_SYNC' $(RESET_SYNC_OUT)/sim.log; \
	    echo "reset-sync FAIL, log in $(RESET_SYNC_OUT)/sim.log"; exit 1; \
	fi

reset-sync-fails:
	@mkdir -p $(RESET_SYNC_OUT)
	@$(call simulate,reset_sync_tb) tests/cases/reset_sync_unaligned.sv tests/reset_sync_tb.sv \
	    > $(RESET_SYNC_OUT)/bad.log 2>&1; \
	if grep -q '^RESET_SYNC FAIL' $(RESET_SYNC_OUT)/bad.log && \
	   grep -q 'changed to 1 .* after the last clk_dsp edge' $(RESET_SYNC_OUT)/bad.log; then \
	    echo "reset-sync-fails PASS (the unaligned synchronizer is rejected)"; \
	else \
	    echo "reset-sync-fails FAIL, log in $(RESET_SYNC_OUT)/bad.log"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------
# The kit's Verilog holds the RVT cells only. The other flavours have the same
# functions, so their models are the RVT ones under the flavour's name.
SCAN_DB     ?= $(BUILD)/5_place.odb
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_OUT    := build/verif/scan
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS   := $(filter-out %/dff.v %/empty.v,$(wildcard $(KIT_VERILOG)/*.v))

.PHONY: scan-sim

$(SCAN_OUT)/cells.v: $(KIT_CELLS) $(KIT_VERILOG)/empty.v
	@mkdir -p $(SCAN_OUT)
	cat $(KIT_CELLS) $(KIT_VERILOG)/empty.v > $@.tmp
	for flavour in L SL; do \
	    sed -n '/^module\|^primitive/,$$p' $(KIT_CELLS) $(KIT_VERILOG)/empty.v | \
	        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" >> $@.tmp; \
	done
	mv $@.tmp $@

# The netlist is written on every call and the database is never rebuilt
# here, so the check always runs on the layout as it stands.
scan-sim: $(SCAN_OUT)/cells.v
	SCAN_SIM_DB=$(SCAN_DB) SCAN_SIM_NETLIST=$(SCAN_OUT)/cdcs_placed.v \
	    $(LAYOUT) flow/scan_sim_netlist.tcl > $(SCAN_OUT)/netlist.log 2>&1 || \
	    { tail -5 $(SCAN_OUT)/netlist.log; echo "scan-sim FAIL, no netlist"; exit 1; }
	@if $(call simulate_gates,scan_shift_tb) \
	        $(SCAN_OUT)/cells.v tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv \
	        $(SCAN_OUT)/cdcs_placed.v tests/scan_shift_tb.sv +chains=$(SCAN_CHAINS) > $(SCAN_OUT)/sim.log 2>&1 && \
	    grep -q '^SCAN SHIFT PASS' $(SCAN_OUT)/sim.log; then \
	    echo "scan-sim PASS"; \
	else \
	    grep -m 20 'ERROR\|Error\|error\|SCAN SHIFT' $(SCAN_OUT)/sim.log; \
	    echo "scan-sim FAIL, log in $(SCAN_OUT)/sim.log"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Mutant answers
# ------------------------------------------------------------------------------
include tools/mutants.mk

.PHONY: bench-hold-fails mutant-compare mutant-compare-fails mutant-proofs mutant-proofs-fails

ci: bench-hold-fails mutant-compare mutant-compare-fails mutant-proofs mutant-proofs-fails

# The testbench must fail its workload run when the cross-fade clock gate is
# held open, because coef_data then changes between fades.
FADE_GATE_OUT := build/verif/fade_gate

bench-hold-fails:
	@rm -rf $(FADE_GATE_OUT)
	@mkdir -p $(FADE_GATE_OUT)/rtl
	@cp $(RTL) $(FADE_GATE_OUT)/rtl/
	@patch -s -p2 -d $(FADE_GATE_OUT)/rtl < tests/mutants/fade_gate_open.patch
	@$(call simulate,cdcs_tb) $(addprefix $(FADE_GATE_OUT)/,$(RTL)) $(sort $(wildcard tb/models/*.sv)) \
	    tb/cdcs_tb.sv +test=workload > $(FADE_GATE_OUT)/sim.log 2>&1; \
	if grep -q '^BENCH FAIL' $(FADE_GATE_OUT)/sim.log && \
	   grep -q 'coef_data changed .* with no fade running' $(FADE_GATE_OUT)/sim.log; then \
	    echo "bench-hold-fails PASS (the open cross-fade gate fails the workload run)"; \
	else \
	    echo "bench-hold-fails FAIL, log in $(FADE_GATE_OUT)/sim.log"; exit 1; \
	fi

# Every output of the design and of a patched copy at every clock edge of
# every bench run. The open lanes gate must change nothing, and the open
# cross-fade gate must show.
COMPARE_OUT := build/verif/compare

mutant-compare:
	@SIMULATE="$(call simulate,cdcs_tb)" tests/mutants/compare_ports.sh \
	    tests/mutants/lanes_gate_open.patch $(COMPARE_OUT)/lanes_gate

mutant-compare-fails:
	@SIMULATE="$(call simulate,cdcs_tb)" tests/mutants/compare_ports.sh \
	    tests/mutants/fade_gate_open.patch $(COMPARE_OUT)/fade_gate; status=$$?; \
	if [ $$status -ne 1 ]; then echo "the open cross-fade gate was not seen at the ports"; exit 1; fi

# A mutant that no port shows is proved equal to the unit as written, both
# from their reset.
MUTANT_SEQUENCER := rtl/cdcs_pkg.sv rtl/cdcs_sequencer.sv

$(eval $(call mutant_unit,word_bound,cdcs_sequencer,$(MUTANT_SEQUENCER),tests/mutants/word_bound.patch))
$(eval $(call mutant_unit,word_bound_bad,cdcs_sequencer,$(MUTANT_SEQUENCER),tests/mutants/word_bound_bad.patch))

mutant-proofs: $(MUTANT_INPUTS_word_bound)
	@$(call mutant_check,word_bound); exit $$status

# A bound that really moves word bits must be proved different (exit 1).
mutant-proofs-fails: $(MUTANT_INPUTS_word_bound_bad)
	@$(call mutant_check,word_bound_bad); \
	if [ $$status -ne 1 ]; then echo "the moved word bits were not proved different"; exit 1; fi

# ------------------------------------------------------------------------------
# Revision 1.1
# ------------------------------------------------------------------------------
include eco/rounding.mk

# ------------------------------------------------------------------------------
# Layouts of the earlier releases
# ------------------------------------------------------------------------------
# Release 1.0's, the grade's, the base's and release 1.4's routed DEFs must
# stay byte for byte those of sign-off 06, a rebuild of v1.2, base sign-off
# 01 and release 1.4's sign-off (runs/layout_checksums.md5). Each DEF with
# one coordinate changed must fail the comparison. grade.mk, base.mk and
# r14.mk add their layouts to the prerequisites. Revision 1.1's ECO DEF is
# compared at commit e7905b8 (release 1.3).
.PHONY: layout-checksums layout-checksums-fails
layout-checksums: $(ROUTE)/final.gds
	@md5sum -c runs/layout_checksums.md5

layout-checksums-fails: $(ROUTE)/final.gds
	@rm -rf build/checksums_bad
	@status=0; n=0; \
	while read -r sum def; do \
	    n=$$((n + 1)); mkdir -p build/checksums_bad/$$n; \
	    sed '0,/^DIEAREA ( 0 0 ) ( \([0-9]*\) /s//DIEAREA ( 0 0 ) ( 1\1 /' $$def > build/checksums_bad/$$n/final.def; \
	    echo "$$sum  build/checksums_bad/$$n/final.def" > build/checksums_bad/$$n/list.md5; \
	    if md5sum -c build/checksums_bad/$$n/list.md5 > build/checksums_bad/$$n/check.log 2>&1; then \
	        echo "layout-checksums passed $$def with a changed die"; status=1; \
	    else \
	        echo "layout-checksums rejects $$def with a changed die:"; grep FAILED build/checksums_bad/$$n/check.log; \
	    fi; \
	done < runs/layout_checksums.md5; \
	test $$n -eq 4 || { echo "layout-checksums-fails: expected 4 recorded DEFs, read $$n"; status=1; }; \
	exit $$status

# The hand-off sets of 1.0, 1.2, the base and 1.4 must hold the files of the
# recorded manifests, byte for byte (runs/handoff_1_0.manifest, written by
# flow/manifest.py in a rebuild of v1.1, runs/handoff_1_2.manifest from a
# rebuild of v1.2, runs/handoff_1_3.manifest from the clean build of
# sign-off 09 and runs/handoff_1_4.manifest from that of sign-off 10). For
# each, a manifest with one file's checksum changed and a GDS with one
# coordinate moved must fail the comparison.
# Revision 1.1's set is compared at commit e7905b8 (release 1.3).
.PHONY: handoff-manifests handoff-manifests-fails
handoff-manifests:
	@status=0; \
	python3 flow/compare_manifests.py runs/handoff_1_0.manifest $(HANDOFF)/MANIFEST "release 1.0" || status=1; \
	python3 flow/compare_manifests.py runs/handoff_1_2.manifest $(G150_SRC)/build/handoff/MANIFEST "release 1.2" || status=1; \
	python3 flow/compare_manifests.py $(BASE_MANIFEST) $(BASE_SRC)/build/handoff/MANIFEST "release 1.3" || status=1; \
	python3 flow/compare_manifests.py $(R14_MANIFEST) $(R14_SRC)/build/handoff/MANIFEST "release 1.4" || status=1; \
	exit $$status

# $(1) recorded manifest, $(2) that layout's GDS, $(3) folder
define manifest_fails
	@mkdir -p $(3)/moved/gds
	@sed '/^lef\/cdcs.lef /s/  [0-9a-f]*$$/  0000000000000000000000000000000000000000000000000000000000000000/' \
	    $(1) > $(3)/MANIFEST
	@if python3 flow/compare_manifests.py $(1) $(3)/MANIFEST > $(3)/check.log 2>&1; then \
	    echo "compare_manifests passed $(1) with a changed checksum"; exit 1; \
	fi; \
	echo "compare_manifests rejects $(1) with a changed checksum:"; grep "^FAIL" $(3)/check.log
	@python3 tests/damage_gds.py $(2) $(3)/moved/gds/cdcs.gds
	@python3 flow/manifest.py $(3)/moved bad > /dev/null
	@if python3 flow/compare_manifests.py $(1) $(3)/moved/MANIFEST > $(3)/moved.log 2>&1; then \
	    echo "compare_manifests passed a GDS of $(1) with a moved coordinate"; exit 1; \
	fi; \
	grep -q "^FAIL gds/cdcs.gds: dateless" $(3)/moved.log || \
	    { echo "compare_manifests did not find the moved coordinate:"; cat $(3)/moved.log; exit 1; }; \
	echo "compare_manifests rejects a GDS of $(1) with a moved coordinate:"; grep "^FAIL gds" $(3)/moved.log
endef

handoff-manifests-fails: $(HANDOFF)/gds/cdcs.gds
	@rm -rf build/manifests_bad
	$(call manifest_fails,runs/handoff_1_0.manifest,$(HANDOFF)/gds/cdcs.gds,build/manifests_bad/1_0)
	$(call manifest_fails,runs/handoff_1_2.manifest,$(G150_ROUTE)/final.gds,build/manifests_bad/1_2)
	$(call manifest_fails,$(BASE_MANIFEST),$(BASE_ROUTE)/final.gds,build/manifests_bad/1_3)
	$(call manifest_fails,$(R14_MANIFEST),$(R14_ROUTE)/final.gds,build/manifests_bad/1_4)

# ------------------------------------------------------------------------------
# The 1.50 GHz grade
# ------------------------------------------------------------------------------
include grade/g150/grade.mk
include grade/g150_base/base.mk
include grade/g150_r14/r14.mk
