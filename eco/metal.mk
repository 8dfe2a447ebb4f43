# ------------------------------------------------------------------------------
# metal.mk  Metal-only ECO on the base, and its dry run
# ------------------------------------------------------------------------------
# The dry run's copy is the base's copy with the dry run's patches on top.
# Its synthesis gives the new cones, which are spliced into the base's
# synthesized netlist as the reference, mapped onto the spare gates'
# functions by synthesis, and then onto free spares of the base's routed
# layout. Only the nets whose pins changed are routed again.

DRY          := build/dry_run
DRY_SRC      := $(DRY)/src
DRY_PATCHES  := $(sort $(wildcard eco/dry_run/*.patch))
DRY_SPLICE   := $(DRY)/splice
DRY_ECO      := $(DRY)/eco
DRY_CHECKS   := $(DRY)/checks
DRY_MAKE      = $(MAKE) --no-print-directory -C $(DRY_SRC) BLOCK=grade/g150_base

# Gates that the cones may use: the spare mix without the delay buffer
SPARE_GATES  := AO32x1 AOI21x1 OAI21x1 NAND2x1 NOR2x1 INVx2 XOR2x1 XNOR2x1 BUFx4
SPARE_LIBS    = $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))
CONE_LIBS     = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,\
                    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# A spare farther than this from the centre of what it connects to is out
# of reach, and the cone is reported as not covered.
METAL_MAX_UM ?= 60

.PHONY: dry-copy dry-synth dry-splice dry-eco dry-compare

# ------------------------------------------------------------------------------
# Copy and synthesis
# ------------------------------------------------------------------------------
INPUTS_drycopy = $(BASE)/design.json eco/metal.mk eco/revision_design.py $(DRY_PATCHES)
$(STAMPS)/drycopy.md5: $(BASE)/design.json

dry-copy: $(DRY)/design.json

$(DRY)/design.json: $(STAMPS)/drycopy.md5
	@mkdir -p $(DRY_SRC)
	@rsync -a --delete --exclude /build $(BASE_SRC)/ $(DRY_SRC)/
	@for patch in $(DRY_PATCHES); do \
	    echo "dry-copy: $$patch"; \
	    patch -p1 --no-backup-if-mismatch --quiet -d $(DRY_SRC) < $$patch || exit 1; \
	done
	python3 eco/revision_design.py $(DRY_SRC) $@

dry-synth: $(DRY)/design.json
	$(DRY_MAKE) synth

# ------------------------------------------------------------------------------
# Reference netlist and cones
# ------------------------------------------------------------------------------
INPUTS_drysplice = $(BASE_FLOW)/synth.v $(DRY_SRC)/build/flow/synth.v eco/dry_run/change_set.txt \
                   eco/spare_cones.py eco/splice_cones.py eco/spare_dont_use.py tools/spare_cones.mk
$(STAMPS)/drysplice.md5: dry-synth base-route

dry-splice: $(DRY_SPLICE)/cones_spare.v

$(DRY_SPLICE)/reference.v $(DRY_SPLICE)/cones_spare.v $(DRY_SPLICE)/plan.json &: $(STAMPS)/drysplice.md5
	@mkdir -p $(DRY_SPLICE)
	python3 eco/spare_cones.py --old $(BASE_FLOW)/synth.v --new $(DRY_SRC)/build/flow/synth.v \
	    --changes eco/dry_run/change_set.txt $(addprefix --liberty ,$(CONE_LIBS)) $(addprefix --lef ,$(REV_LEFS)) \
	    --netlist $(DRY_SPLICE)/reference.v --cones $(DRY_SPLICE)/cones.v --plan $(DRY_SPLICE)/plan.json \
	    --summary $(DRY_SPLICE)/summary.txt
	python3 eco/spare_dont_use.py $(addprefix --keep ,$(SPARE_GATES:%=%_ASAP7_75t_L)) $(SPARE_LIBS) \
	    > $(DRY_SPLICE)/dont_use.txt
	$(call remap_cones,$(DRY_SPLICE)/cones.v,$(DRY_SPLICE)/cones_spare.v,$(DRY_SPLICE)/dont_use.txt,$(SPARE_LIBS)) \
	    > $(DRY_SPLICE)/remap.log 2>&1 || { tail -20 $(DRY_SPLICE)/remap.log; exit 1; }
	@grep -c "_ASAP7_75t_L " $(DRY_SPLICE)/cones_spare.v | sed 's/^/dry-splice: spare gates in the mapped cones: /'

# ------------------------------------------------------------------------------
# ECO on the base's routed layout
# ------------------------------------------------------------------------------
# A round maps the cones onto spares, edits the base's database, routes the
# changed nets with every other wire held, and times the changed endpoints.
# Endpoints under the hold margin at FF take a spare delay buffer in a
# second round, which starts again from the base.
METAL_CONES ?= $(DRY_SPLICE)
METAL_MAP_ARGS = --cones $(METAL_CONES)/cones_spare.v --plan $(METAL_CONES)/plan.json \
                 --spares $(BASE_FLOW)/spares/plan.tsv --registers $(BASE_FLOW)/spares/registers.tsv \
                 --def $(BASE_ROUTE)/final.def $(addprefix --lef ,$(REV_LEFS)) --max-um $(METAL_MAX_UM)
METAL_ENV      = ECO_BASE_DB=$(BASE_ROUTE)/7_final.odb ECO_BASE_SYNTH=$(BASE_FLOW)/synth.v \
                 CDCS_DSP_PERIOD_PS=667 CDCS_BLOCK_SETUP=$(abspath grade/g150_base/settings.tcl)

# $(1) round folder, $(2) hold list or empty
define metal_round
	@mkdir -p $(1)/reports $(1)/logs
	@echo "dry-eco: $(notdir $(1)): spares"
	python3 eco/map_spares.py $(METAL_MAP_ARGS) $(if $(2),--hold $(2)) \
	    --edits $(1)/edits.tcl --report $(1)/reports/spares.txt > $(1)/logs/map.log 2>&1 || { cat $(1)/logs/map.log; exit 1; }
	@tail -1 $(1)/reports/spares.txt
	@echo "dry-eco: $(notdir $(1)): edits"
	env $(METAL_ENV) ECO_DIR=$(1) ECO_EDITS=$(1)/edits.tcl $(LAYOUT) eco/spare_netlist.tcl \
	    > $(1)/logs/netlist.log 2>&1 || { tail -20 $(1)/logs/netlist.log; exit 1; }
	@grep "^spare_netlist: [0-9]" $(1)/logs/netlist.log
	@echo "dry-eco: $(notdir $(1)): routing"
	env $(METAL_ENV) ECO_DEF_IN=$(1)/1_netlist.def ECO_CHANGED=$(1)/reports/changed_nets.txt \
	    ECO_DEF_OUT=$(1)/2_scratch.def ECO_REPORTS=$(1)/reports $(LAYOUT) eco/route_changed.tcl \
	    > $(1)/logs/route.log 2>&1 || { tail -20 $(1)/logs/route.log; exit 1; }
	python3 eco/splice_wiring.py $(1)/1_netlist.def $(1)/2_scratch.def $(1)/reports/changed_nets.txt \
	    $(1)/3_spliced.def > $(1)/logs/splice.log 2>&1 || { cat $(1)/logs/splice.log; exit 1; }
	@echo "dry-eco: $(notdir $(1)): final layout"
	env $(METAL_ENV) ECO_DIR=$(1) $(LAYOUT) eco/spare_finish.tcl \
	    > $(1)/logs/finish.log 2>&1 || { tail -20 $(1)/logs/finish.log; exit 1; }
	@for corner in ss ff; do \
	    env $(METAL_ENV) ECO_DIR=$(1) CORNERS=$$corner $(LAYOUT) eco/spare_timing.tcl \
	        > $(1)/logs/timing_$$corner.log 2>&1 || { tail -20 $(1)/logs/timing_$$corner.log; exit 1; }; \
	    grep "^spare_timing:" $(1)/logs/timing_$$corner.log; \
	done
endef

INPUTS_dryeco = $(DRY_SPLICE)/cones_spare.v $(DRY_SPLICE)/plan.json $(BASE_ROUTE)/final.def \
                $(BASE_FLOW)/spares/plan.tsv eco/map_spares.py eco/spare_netlist.tcl eco/route_changed.tcl \
                eco/splice_wiring.py eco/spare_finish.tcl eco/spare_timing.tcl $(ROUTE_SETUP)
VALUES_dryeco = METAL_MAX_UM=$(METAL_MAX_UM)
$(STAMPS)/dryeco.md5: $(DRY_SPLICE)/cones_spare.v base-route

dry-eco: $(DRY_ECO)/final.gds

$(DRY_ECO)/final.gds: $(STAMPS)/dryeco.md5
	@rm -rf $(DRY_ECO) && mkdir -p $(DRY_ECO)
	$(call metal_round,$(DRY_ECO)/round1,)
	@if [ -s $(DRY_ECO)/round1/reports/hold_misses.txt ]; then \
	    echo "dry-eco: $$(wc -l < $(DRY_ECO)/round1/reports/hold_misses.txt) endpoints under the hold margin, second round"; \
	    $(MAKE) --no-print-directory dry-eco-round2; \
	else \
	    ln -sfn round1 $(DRY_ECO)/final; \
	fi
	@test ! -s $(DRY_ECO)/final/reports/hold_misses.txt || \
	    { echo "dry-eco: hold still missed after the spare delay buffers"; cat $(DRY_ECO)/final/reports/hold_misses.txt; exit 1; }
	@for file in final.def final.gds final.v 7_final.odb; do ln -f $(DRY_ECO)/final/$$file $(DRY_ECO)/$$file; done

.PHONY: dry-eco-round2
dry-eco-round2:
	$(call metal_round,$(DRY_ECO)/round2,$(DRY_ECO)/round1/reports/hold_misses.txt)
	@ln -sfn round2 $(DRY_ECO)/final

# Cells and wires against the base; clock nets must keep their wiring.
dry-compare: $(DRY_ECO)/final.gds eco/compare_layouts.py
	python3 eco/compare_layouts.py $(BASE_ROUTE)/final.def $(DRY_ECO)/final.def $(DRY_ECO)/compare.txt

include tools/spare_cones.mk

# The splice must refuse a changed net that is missing or unrouted in the
# scratch layout, or whose connections differ (tests/route_changed/fails.py).
.PHONY: route-changed-fails
route-changed-fails:
	python3 tests/route_changed/fails.py build/route_changed_bad

# ------------------------------------------------------------------------------
# Project checks of the dry run
# ------------------------------------------------------------------------------
# The copy's flow finds the ECO's layout as its own routed one, and the
# base's placement and chains as its own; make is told that they are old, so
# the copy never starts a stage of the flow. Each goal runs on its own.
DRY_ROUTE := $(DRY_SRC)/build/route
DRY_FLOW  := $(DRY_SRC)/build/flow
DRY_MAKE_CHECKS = $(DRY_MAKE) -o build/route/final.gds -o build/flow/5_place.odb

.PHONY: dry-route dry-checks dry-function dry-map-fails dry-ci

dry-route: $(DRY_ECO)/final.gds $(DRY)/design.json
	@mkdir -p $(DRY_ROUTE) $(DRY_FLOW)
	@for file in 7_final.odb final.def final.gds final.v; do \
	    ln -f $(DRY_ECO)/$$file $(DRY_ROUTE)/$$file || exit 1; \
	done
	@for file in scan_chains.txt 5_place.odb 5_place.def; do \
	    ln -f $(BASE_FLOW)/$$file $(DRY_FLOW)/$$file || exit 1; \
	done
	@echo "dry-route: $(DRY_ECO) linked into $(DRY_ROUTE)"

DRY_GOALS := fourstate reset-sync scan-sim skew-report

dry-checks: dry-route dry-compare
	@mkdir -p $(DRY_CHECKS)
	@status=0; \
	for goal in $(DRY_GOALS); do \
	    echo "dry: $$goal"; \
	    if /usr/bin/time -f "$$goal: %e s" -o $(DRY_CHECKS)/$$goal.time \
	            $(DRY_MAKE_CHECKS) SCAN_DB=build/route/7_final.odb $$goal > $(DRY_CHECKS)/$$goal.log 2>&1; then \
	        grep -h -E '^FAIL|PASS' $(DRY_CHECKS)/$$goal.log; \
	    else \
	        tail -20 $(DRY_CHECKS)/$$goal.log; echo "dry: $$goal FAIL, log in $(DRY_CHECKS)/$$goal.log"; status=1; \
	    fi; \
	    cat $(DRY_CHECKS)/$$goal.time; \
	done; \
	python3 eco/skew_plan.py $(BASE_ROUTE)/reports/skew_7_final.rpt $(DRY_ROUTE)/reports/skew_7_final.rpt base "dry run" \
	    > $(DRY_CHECKS)/skew_plan.txt || { cat $(DRY_CHECKS)/skew_plan.txt; status=1; }; \
	sed -n '/^Clock trees/,/^$$/p;/^Macro offsets by corner/,$$p' $(DRY_CHECKS)/skew_plan.txt; \
	exit $$status

# Sign-off's function groups on the dry run's copy
dry-function: $(DRY)/design.json
	$(SIGNOFF) run signoff/cdcs_dry_run.toml --only lock,design,bench,mutants,coverage --out build/signoff/dry_function

# The mapping must report a cone that no spare can reach: here every spare
# is out of reach at a limit of 1 um.
dry-map-fails: $(DRY_SPLICE)/cones_spare.v
	@mkdir -p $(DRY)/map_bad
	@if python3 eco/map_spares.py $(subst --max-um $(METAL_MAX_UM),--max-um 1,$(METAL_MAP_ARGS)) \
	        --edits $(DRY)/map_bad/edits.tcl --report $(DRY)/map_bad/spares.txt > $(DRY)/map_bad/log.txt 2>&1; then \
	    echo "map_spares covered the cones with every spare out of reach"; exit 1; \
	fi
	@grep -m 1 "^FAIL map_spares: the nearest free .* over 1.0 um" $(DRY)/map_bad/log.txt || \
	    { cat $(DRY)/map_bad/log.txt; echo "map_spares failed for another reason"; exit 1; }

DRY_SIGNOFF_CHECKS := dry-checks

# The dry run's part of make ci: its function, its flow to GDS and the
# checks of its mapping, splice and clock wiring.
dry-ci: dry-function dry-eco dry-compare dry-map-fails route-changed-fails
