# ------------------------------------------------------------------------------
# base.mk  The ECO-ready base of the 1.50 GHz grade (release 1.3)
# ------------------------------------------------------------------------------
# The base's copy is the grade's copy with the base's patches on top: the ID
# register's version bits on tie cells of their own, and the hook that
# places the spare-cell clusters in the detailed placement stage. Its
# Makefile runs the whole flow with BLOCK=grade/g150_base. Nothing here is
# read by release 1.0's rules or by the copies of revision 1.1 and the grade.

BASE          := build/g150_base
BASE_SRC      := $(BASE)/src
BASE_PATCHES  := $(sort $(wildcard grade/g150_base/patches/*.patch))
BASE_ROUTE    := $(BASE_SRC)/build/route
BASE_FLOW     := $(BASE_SRC)/build/flow
BASE_MAKE      = $(MAKE) --no-print-directory -C $(BASE_SRC) BLOCK=grade/g150_base
BASE_LEFS      = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Reach that every register must have (specification, section 13.3), in um,
# Manhattan between cell centres: a spare flip-flop of its own domain, and a
# cluster, within 24 um, a little over the grid's pitch of 21 um.
BASE_MAX_FLOP_UM    ?= 24
BASE_MAX_CLUSTER_UM ?= 24
# Each version bit's tie cell must have a spare tie cell of the other value
# within this reach.
BASE_MAX_VERSION_UM ?= 24
BASE_REACH_ARGS = --plan $(BASE_FLOW)/spares/plan.tsv --registers $(BASE_FLOW)/spares/registers.tsv \
                  $(addprefix --lef ,$(BASE_LEFS)) --max-flop-um $(BASE_MAX_FLOP_UM) \
                  --max-cluster-um $(BASE_MAX_CLUSTER_UM) --version-pattern 'u_ahb_regs\.gen_version' \
                  --max-version-um $(BASE_MAX_VERSION_UM)

.PHONY: base-copy base-place base-route base-mix base-reach base-reach-fails base-function base-ci

# ------------------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------------------
INPUTS_basecopy = $(REV_TRACKED) eco/rounding.mk eco/revision_design.py grade/g150/grade.mk \
                  grade/g150/design_period.py grade/g150_base/base.mk
VALUES_basecopy = $(REV_PATCHES) $(G150_PATCHES) PATCHES=$(BASE_PATCHES)
$(STAMPS)/basecopy.md5: $(G150)/design.json

base-copy: $(BASE)/design.json

$(BASE)/design.json: $(STAMPS)/basecopy.md5
	@mkdir -p $(BASE_SRC)
	@rsync -a --delete --exclude /build $(G150_SRC)/ $(BASE_SRC)/
	@for patch in $(BASE_PATCHES); do \
	    echo "base-copy: $$patch"; \
	    patch -p1 --no-backup-if-mismatch --quiet -d $(BASE_SRC) < $$patch || exit 1; \
	done
	python3 eco/revision_design.py $(BASE_SRC) $@

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------
base-place: $(BASE)/design.json
	$(BASE_MAKE) report

base-route: $(BASE)/design.json
	$(BASE_MAKE) finish

# The grade's cells by function, which the spare mix follows.
base-mix: g150-route
	python3 flow/cell_functions.py $(G150_ROUTE)/final.def --top 40

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
# Count, area, share and reach of the spares on the routed layout, or on the
# placed one with BASE_REACH_DEF=$(BASE_FLOW)/5_place.def.
BASE_REACH_DEF ?= $(BASE_ROUTE)/final.def

base-reach: $(BASE)/design.json
	@test -f $(BASE_REACH_DEF) || { echo "base-reach: $(BASE_REACH_DEF) is missing: run make base-route or base-place"; exit 1; }
	python3 flow/spare_reach.py --def $(BASE_REACH_DEF) $(BASE_REACH_ARGS) --out $(BASE)/spare_reach.rpt

# The check must fail on the layout with one cluster taken out, on the
# missing cells and on the reach of the registers around them.
base-reach-fails: $(BASE)/design.json
	@mkdir -p $(BASE)/reach_bad
	@cluster=$$(awk -F'\t' '!/^#/ && $$3 == "clk_dsp" {print $$2}' $(BASE_FLOW)/spares/plan.tsv | sort -u | sed -n 20p); \
	test -n "$$cluster" || { echo "base-reach-fails: fewer than 20 clk_dsp clusters in the plan"; exit 1; }; \
	awk -v c="$$cluster" 'BEGIN { skip = 0 } \
	    /^ *- / { skip = ($$2 ~ "^" c "_") } \
	    skip && /;[ \t]*$$/ { skip = 0; next } !skip' $(BASE_REACH_DEF) > $(BASE)/reach_bad/no_cluster.def; \
	if python3 flow/spare_reach.py --def $(BASE)/reach_bad/no_cluster.def $(BASE_REACH_ARGS) \
	        --out $(BASE)/reach_bad/report.rpt > $(BASE)/reach_bad/log.txt 2>&1; then \
	    echo "spare_reach passed a layout without cluster $$cluster"; exit 1; \
	fi; \
	grep -q '^FAIL domain clk_dsp: a register is .* from the nearest spare flip-flop' $(BASE)/reach_bad/report.rpt || \
	    { echo "spare_reach found no register out of reach without cluster $$cluster"; exit 1; }; \
	echo "spare_reach rejects the layout without cluster $$cluster:"; grep -m 1 '^FAIL planned' $(BASE)/reach_bad/report.rpt; \
	grep '^FAIL domain' $(BASE)/reach_bad/report.rpt

# Sign-off's function groups on the base's copy
base-function: $(BASE)/design.json
	$(SIGNOFF) run signoff/cdcs_g150_base.toml --only lock,design,bench,mutants,coverage --out build/signoff/base_function

# The base's part of make ci: its function, its flow to GDS and the spares'
# reach on the routed layout, with its failing input.
base-ci: base-function base-route
	$(MAKE) --no-print-directory base-reach base-reach-fails BASE_REACH_DEF=$(BASE_ROUTE)/final.def

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------
# Each goal runs in the copy on its own and is timed, and every goal runs
# even after one has failed.
BASE_CHECKS := $(BASE)/checks

define base_goals
	@mkdir -p $(BASE_CHECKS)
	@status=0; \
	for goal in $(1); do \
	    echo "base: $$goal"; \
	    if /usr/bin/time -f "$$goal: %e s" -o $(BASE_CHECKS)/$$goal.time \
	            $(BASE_MAKE) $(2) $$goal > $(BASE_CHECKS)/$$goal.log 2>&1; then \
	        grep -h -E '^(FAIL|floorplan: |hold_area: |vt_share: |skew_report: |manifest: |check_handoff: |check_views: |eqcheck: )|PASS' \
	            $(BASE_CHECKS)/$$goal.log; \
	    else \
	        tail -20 $(BASE_CHECKS)/$$goal.log; \
	        echo "base: $$goal FAIL, log in $(BASE_CHECKS)/$$goal.log"; status=1; \
	    fi; \
	    cat $(BASE_CHECKS)/$$goal.time; \
	done; \
	exit $$status
endef

# The supply feed points must be those that sign-off's drop analysis takes.
base-sources: base-route
	$(BASE_MAKE) ir-drop > $(BASE)/ir_drop.log 2>&1 || { tail -20 $(BASE)/ir_drop.log; exit 1; }
	python3 flow/write_sources.py $(BASE_FLOW)/reports $(BASE)/cdcs_sources.toml
	@if cmp -s $(BASE)/cdcs_sources.toml signoff/cdcs_sources.toml; then \
	    echo "base-sources PASS: the base's feed points equal signoff/cdcs_sources.toml"; \
	else \
	    diff signoff/cdcs_sources.toml $(BASE)/cdcs_sources.toml | head -5; \
	    echo "base-sources FAIL: the base's feed points differ from signoff/cdcs_sources.toml"; exit 1; \
	fi

BASE_GOALS := check-floorplan skew-report hold-area vt-share fourstate gate-rule reset-sync \
              scan-sim routed-equivalence views views-compare handoff

base-checks: base-route
	$(call base_goals,$(BASE_GOALS),SCAN_DB=build/route/7_final.odb HANDOFF_RUN=$(HANDOFF_RUN) \
	    GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR))

# The base keeps the grade's skew plan: its clock figures beside the grade's.
base-skew-plan: base-checks g150-route
	@test -f $(G150_ROUTE)/reports/skew_7_final.rpt || \
	    { echo "base-skew-plan: no skew report of the grade, run make g150-checks"; exit 1; }
	python3 eco/skew_plan.py $(G150_ROUTE)/reports/skew_7_final.rpt $(BASE_ROUTE)/reports/skew_7_final.rpt 1.2 base \
	    > $(BASE_CHECKS)/skew_plan.txt || { cat $(BASE_CHECKS)/skew_plan.txt; exit 1; }
	@sed -n '/^Clock trees/,/^$$/p;/^Macro offsets by corner/,$$p' $(BASE_CHECKS)/skew_plan.txt

BASE_SIGNOFF_CHECKS := base-sources base-checks base-skew-plan base-reach

# The whole sign-off of the base, then every project check on its layout.
base-signoff: base-route
	@$(SIGNOFF_RUN) signoff/cdcs_g150_base.toml --out build/signoff/cdcs_g150_base; status=$$?; \
	$(MAKE) --no-print-directory -k $(BASE_SIGNOFF_CHECKS) BASE_REACH_DEF=$(BASE_ROUTE)/final.def || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Guards of release 1.3
# ------------------------------------------------------------------------------
# The base's routed DEF is the third line of runs/layout_checksums.md5, and
# its hand-off set must hold the files of runs/handoff_1_3.manifest. The
# failing inputs read its DEF and GDS too; handoff-manifests compares the
# manifest.
BASE_MANIFEST := runs/handoff_1_3.manifest

layout-checksums layout-checksums-fails handoff-manifests-fails: base-route

# The base's release run: the release bars, with nothing open, on the layout
# that base-route built, in a folder of its own.
.PHONY: base-release
base-release: base-route
	$(SIGNOFF_RUN) signoff/cdcs_g150_base.toml --release --out build/signoff/cdcs_g150_base_release

# doc/g150_base/datasheet_figures.rst is committed: the base's drop, power
# and clock figures from its whole sign-off run.
base-datasheet-figures:
	@test -n "$(RUN)" || { echo "base-datasheet-figures: name the runs, as in RUN='base sign-off 01'"; exit 1; }
	@mkdir -p doc/g150_base
	python3 flow/datasheet_figures.py --run "$(RUN)" --report build/signoff/cdcs_g150_base/report.json \
	    --skew $(BASE_ROUTE)/reports/skew_7_final.rpt --out doc/g150_base/datasheet_figures.rst

# doc/g150_base/integration_tables.rst is committed; RUN names the run.
base-integration-tables: base-route
	@test -n "$(RUN)" || { echo "base-integration-tables: name the run, as in RUN='base sign-off 01'"; exit 1; }
	$(BASE_MAKE) views
	python3 flow/integration_tables.py --run "$(RUN)" --period-ps 667 \
	    --def $(BASE_ROUTE)/final.def --lef $(BASE_SRC)/build/views/cdcs.lef \
	    --views $(BASE_SRC)/build/views/cdcs_func_ss.lib $(BASE_SRC)/build/views/cdcs_func_tt.lib \
	            $(BASE_SRC)/build/views/cdcs_func_ff.lib \
	    --chains $(BASE_FLOW)/scan_chains.txt --out doc/g150_base

# The base's views and hand-off set alone, for the manifests' comparison.
base-handoff: base-route
	$(call base_goals,views handoff,HANDOFF_RUN=$(HANDOFF_RUN) GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR))

.PHONY: base-sources base-checks base-skew-plan base-signoff base-handoff base-datasheet-figures \
        base-integration-tables

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The routed layout, and the spare clusters over the die with the crowded
# columns that hold none (flow/spare_picture.py).
.PHONY: base-picture
base-picture: $(BASE)/design.json
	@test -f $(BASE_ROUTE)/final.def || { echo "base-picture: run make base-route first"; exit 1; }
	@test -s $(BASE_FLOW)/spares/crowded.txt || { echo "base-picture: $(BASE_FLOW)/spares/crowded.txt is missing"; exit 1; }
	@mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BASE_ROUTE)/final.def PICTURE_PNG=$(BASE)/routed_full.png \
	    PICTURE_WIDTH=1600 $(VIEWER) flow/picture.tcl > $(BASE)/picture.log 2>&1 || { tail -20 $(BASE)/picture.log; exit 1; }
	$(RESIZE) $(BASE)/routed_full.png -resize 480x -colors 32 doc/images/routed_1_3_base.png
	python3 flow/spare_picture.py $(BASE_ROUTE)/final.def $(BASE_FLOW)/spares/plan.tsv $(BASE)/spares.svg \
	    $(addprefix --box ,$(shell cat $(BASE_FLOW)/spares/crowded.txt 2>/dev/null))
	$(RESIZE) $(BASE)/spares.svg -resize 480x -colors 32 doc/images/spares_1_3_base.png
