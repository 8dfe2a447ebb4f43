# ------------------------------------------------------------------------------
# function.mk  Model test and bench check of revision 1.1
# ------------------------------------------------------------------------------

REV_BAD           := $(REV)/bad_rounding
REV_BAD_PATCH     ?= eco/rounding/bad/round_half_up.patch

.PHONY: rounding-model-test rounding-bench-fails

rounding-model-test: $(REV)/design.json
	python3 -m pytest -q $(REV_SRC)/model

# ------------------------------------------------------------------------------
# Bench against the release 1.0 rounding
# ------------------------------------------------------------------------------
# A second copy keeps every patch of the revision but rounds the pre-shifts
# half up again. The revision's workload run must fail on it, because its
# expected sets are those of rounding half to even.
rounding-bench-fails: $(REV)/design.json
	@rm -rf $(REV_BAD) && mkdir -p $(REV_BAD)
	@rsync -a --exclude /build $(REV_SRC)/ $(REV_BAD)/src/
	@patch -s -p1 --no-backup-if-mismatch -d $(REV_BAD)/src < $(REV_BAD_PATCH)
	@$(call simulate,cdcs_tb) $(addprefix $(REV_BAD)/src/,$(RTL)) \
	    $(patsubst $(REV_SRC)/%,$(REV_BAD)/src/%,$(sort $(wildcard $(REV_SRC)/tb/models/*.sv))) \
	    $(REV_BAD)/src/tb/cdcs_tb.sv \
	    +test=workload +cases=$(REV_BAD)/src/tests/cases > $(REV_BAD)/sim.log 2>&1; \
	if grep -q '^BENCH FAIL' $(REV_BAD)/sim.log && \
	   grep -q '^ERROR .* expected re .* got re ' $(REV_BAD)/sim.log; then \
	    echo "rounding-bench-fails PASS (the half-up pre-shift fails the workload run)"; \
	    grep -m 3 '^ERROR' $(REV_BAD)/sim.log; \
	    grep '^BENCH FAIL' $(REV_BAD)/sim.log; \
	else \
	    echo "rounding-bench-fails FAIL (no coefficient mismatch), log in $(REV_BAD)/sim.log"; \
	    grep -m 3 '^ERROR\|^BENCH' $(REV_BAD)/sim.log; \
	    exit 1; \
	fi
