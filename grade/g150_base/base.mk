# ------------------------------------------------------------------------------
# base.mk  The ECO-ready base of the 1.50 GHz grade (release 1.3, in progress)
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

.PHONY: base-copy base-place base-route base-mix base-reach base-reach-fails base-ci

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
# Count, area, share and reach of the spares on the placed layout, or on the
# routed one with BASE_REACH_DEF=$(BASE_ROUTE)/final.def.
BASE_REACH_DEF ?= $(BASE_FLOW)/5_place.def

base-reach: $(BASE)/design.json
	@test -f $(BASE_REACH_DEF) || { echo "base-reach: $(BASE_REACH_DEF) is missing: run make base-place or base-route"; exit 1; }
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

# The base's part of make ci while it is in progress: its flow to GDS and the
# spares' reach on the routed layout, with its failing input.
base-ci: base-route
	$(MAKE) --no-print-directory base-reach base-reach-fails BASE_REACH_DEF=$(BASE_ROUTE)/final.def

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
