# ------------------------------------------------------------------------------
# rounding.mk  Revision 1.1, round half to even, as an ECO
# ------------------------------------------------------------------------------

REV          := build/rounding
REV_SRC      := $(REV)/src
REV_PATCHES  := $(sort $(wildcard eco/rounding/*.patch))
REV_TRACKED   = $(filter-out build build/%,$(shell git ls-files --cached --others --exclude-standard))

.PHONY: rounding-copy

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# The copy holds every committed file with the revision's patches applied,
# and its own expected sets from its own generator.
INPUTS_revcopy = $(REV_TRACKED) eco/rounding.mk eco/revision_design.py
VALUES_revcopy = $(REV_PATCHES)

rounding-copy: $(REV)/design.json

$(REV)/design.json: $(STAMPS)/revcopy.md5
	@rm -rf $(REV_SRC) && mkdir -p $(REV_SRC)
	@printf '%s\n' $(REV_TRACKED) | rsync -a --files-from=- . $(REV_SRC)/
	@for patch in $(REV_PATCHES); do \
	    echo "rounding-copy: $$patch"; \
	    patch -p1 --no-backup-if-mismatch --quiet -d $(REV_SRC) < $$patch || exit 1; \
	done
	python3 $(REV_SRC)/model/gen_cases.py > $(REV)/gen_cases.log
	python3 eco/revision_design.py $(REV_SRC) $@

# ------------------------------------------------------------------------------
# Synthesis of the patched copy and the reference netlist
# ------------------------------------------------------------------------------
# The copy's own make runs its synthesis and reference. Its cones replace
# release 1.0's in 1.0's synthesized netlist, which keeps 1.0's multipliers.
REV_REAL     := $(shell readlink -f build)/rounding
REV_EQREF    := $(REV_REAL)/src/build/eq/reference
REV_SPLICE   := $(REV)/splice
REV_ECO      := $(REV)/eco
REV_LEFS      = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef

.PHONY: rounding-splice rounding-eco rounding-compare

$(REV_EQREF)/ref.v $(REV_EQREF)/synth.v &: $(REV)/design.json
	$(MAKE) -C $(REV_SRC) $(REV_EQREF)/ref.v

INPUTS_revsplice = $(BUILD)/synth.v $(REV_EQREF)/synth.v eco/rounding/change_set.txt eco/splice_cones.py
$(STAMPS)/revsplice.md5: $(BUILD)/synth.v $(REV_EQREF)/synth.v

rounding-splice: $(REV_SPLICE)/reference.v
$(REV_SPLICE)/reference.v $(REV_SPLICE)/edits.tcl $(REV_SPLICE)/summary.txt &: $(STAMPS)/revsplice.md5
	@mkdir -p $(REV_SPLICE)
	python3 eco/splice_cones.py --old $(BUILD)/synth.v --new $(REV_EQREF)/synth.v \
	    --changes eco/rounding/change_set.txt $(addprefix --lef ,$(REV_LEFS)) \
	    --netlist $(REV_SPLICE)/reference.v --edits $(REV_SPLICE)/edits.tcl --summary $(REV_SPLICE)/summary.txt

# ------------------------------------------------------------------------------
# ECO on release 1.0's routed layout
# ------------------------------------------------------------------------------
INPUTS_reveco        = $(ROUTE)/7_final.odb $(REV_SPLICE)/edits.tcl eco/rounding_netlist.tcl tools/eco_hooks.tcl $(ROUTE_SETUP)
INPUTS_revrepair_shift = $(REV_ECO)/2_route.odb eco/rounding_repair.tcl tools/eco_hooks.tcl $(ROUTE_SETUP)
INPUTS_revrepair_func  = $(REV_ECO)/3_repair_shift.odb eco/rounding_repair.tcl tools/eco_hooks.tcl $(ROUTE_SETUP)
INPUTS_revfinish     = $(REV_ECO)/3_repair_func.odb eco/rounding_finish.tcl flow/merge_gds.py $(ROUTE_SETUP)

$(STAMPS)/reveco.md5:           $(ROUTE)/final.gds $(REV_SPLICE)/edits.tcl
$(STAMPS)/revrepair_shift.md5:  $(REV_ECO)/2_route.odb
$(STAMPS)/revrepair_func.md5:   $(REV_ECO)/3_repair_shift.odb
$(STAMPS)/revfinish.md5:        $(REV_ECO)/3_repair_func.odb

define run_eco
	@mkdir -p $(REV_ECO)/logs
	@echo "$(1): $(2)"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(REV_ECO)/logs/$(1).time \
	    $(3) > $(REV_ECO)/logs/$(1).log 2>&1 || { tail -20 $(REV_ECO)/logs/$(1).log; exit 1; }
	@grep -h "^rounding_" $(REV_ECO)/logs/$(1).log || true
	@cat $(REV_ECO)/logs/$(1).time
endef

rounding-eco: $(REV_ECO)/final.gds

$(REV_ECO)/2_route.odb: $(STAMPS)/reveco.md5
	$(call run_eco,eco_netlist,cones$(,) placement$(,) repair and routing,$(LAYOUT) eco/rounding_netlist.tcl)
$(REV_ECO)/3_repair_shift.odb: $(STAMPS)/revrepair_shift.md5
	$(call run_eco,eco_shift,repair in shift,env MODE=shift ECO_FROM=2_route $(LAYOUT) eco/rounding_repair.tcl)
$(REV_ECO)/3_repair_func.odb: $(STAMPS)/revrepair_func.md5
	$(call run_eco,eco_func,repair in func,env MODE=func ECO_FROM=3_repair_shift $(LAYOUT) eco/rounding_repair.tcl)
$(REV_ECO)/final.gds: $(STAMPS)/revfinish.md5
	$(call run_eco,eco_finish,fill$(,) final layout and GDS,$(LAYOUT) eco/rounding_finish.tcl)

# Cells and wires against release 1.0; clock nets must keep their wiring.
rounding-compare: $(REV_ECO)/final.gds eco/compare_layouts.py
	python3 eco/compare_layouts.py $(ROUTE)/final.def $(REV_ECO)/final.def $(REV_ECO)/reports/compare.txt
include tools/rounding_equivalence.mk
include eco/rounding/function.mk
include eco/checks.mk

# ------------------------------------------------------------------------------
# Sign-off of the revision
# ------------------------------------------------------------------------------
.PHONY: rounding-frozen-list rounding-function rounding-layout rounding-signoff rounding-ci

# The frozen exceptions are committed; this writes them anew from the ECO.
rounding-frozen-list: rounding-compare
	python3 eco/frozen_except.py $(REV_ECO)/reports/compare.txt signoff/cdcs_rounding_frozen.toml

rounding-function: $(REV)/design.json
	$(SIGNOFF) run signoff/cdcs_rounding.toml --only lock,design,bench,mutants,coverage --out build/signoff/rounding_function

rounding-layout: rounding-compare $(REV_SPLICE)/reference.v
	$(SIGNOFF) run signoff/cdcs_rounding.toml --only layout,frozen --out build/signoff/rounding_layout

# The whole sign-off of the revision, then the project's checks on its layout
ROUNDING_SIGNOFF_CHECKS := rounding-model-test rounding-reference-equivalence rounding-routed-equivalence \
                           rounding-checks

rounding-signoff: rounding-compare $(REV_SPLICE)/reference.v
	@$(SIGNOFF_RUN) signoff/cdcs_rounding.toml --out build/signoff/cdcs_rounding; status=$$?; \
	$(MAKE) -k $(ROUNDING_SIGNOFF_CHECKS) || status=1; \
	exit $$status

# The revision's function in make ci. Its ECO, layout and equivalence
# checks (rounding-eco, rounding-compare, rounding-layout and the three
# equivalence goals) run at commit e7905b8 (release 1.3).
rounding-ci: rounding-model-test rounding-bench-fails rounding-function

# ------------------------------------------------------------------------------
# Picture of the revision's layout
# ------------------------------------------------------------------------------
.PHONY: rounding-picture

rounding-picture: $(REV_ECO)/final.gds flow/picture.tcl
	@mkdir -p doc/images
	$(call run_eco,picture,routed layout of revision 1.1,\
	    env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(REV_ECO)/final.def PICTURE_PNG=$(REV)/routed_full.png \
	        PICTURE_WIDTH=1600 $(VIEWER) flow/picture.tcl)
	$(RESIZE) $(REV)/routed_full.png -resize 480x -colors 32 doc/images/routed_1_1.png
