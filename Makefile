# ------------------------------------------------------------------------------
# Makefile  Synthesis, floorplan and placement of the block
# ------------------------------------------------------------------------------

include tools/tools.mk

BUILD    := build/flow
STAMPS   := $(BUILD)/stamps
LANES    ?= 4
THREADS  := 8
, := ,

RTL      := rtl/cdcs_pkg.sv $(filter-out rtl/cdcs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SETTINGS := flow/settings.tcl flow/setup.tcl flow/load.tcl
SDC      := constraints/cdcs_func.sdc constraints/cdcs_shift.sdc

.PHONY: all synth floorplan scan place stitch detail report ir-drop early \
        check-floorplan check-floorplan-fails picture sizing clean FORCE

all: report check-floorplan

.PRECIOUS: $(STAMPS)/%.md5

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp holds the md5 sums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(STAMPS)
	@{ md5sum $(INPUTS_$*); echo "$(VALUES_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_synth     = $(RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk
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
# Continuous integration
# ------------------------------------------------------------------------------
.PHONY: ci model-test function

ci: model-test function all check-floorplan-fails early

model-test:
	python3 -m pytest -q model

function:
	$(SIGNOFF) run signoff/cdcs.toml --only lock,design,bench,mutants,coverage --out build/signoff/function
