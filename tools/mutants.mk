# ------------------------------------------------------------------------------
# mutants.mk  Equivalence of a mutated unit with the original
# ------------------------------------------------------------------------------

MUTANT_THREADS := 4
MUTANT_WALL_S  := 600

# The checker refuses paths through a symbolic link, and build/ may be one.
MUTANT_ROOT    := $(shell readlink -f build)/mutants

# ------------------------------------------------------------------------------
# Unit, reference and mutated netlist
# ------------------------------------------------------------------------------
# $(1) proof, $(2) top module, $(3) sources, $(4) patch. The reference is the
# unit as written, the candidate the unit synthesized after the patch.
define mutant_unit
$(MUTANT_ROOT)/$(1)/rtl/.patched: $(3) $(4)
	@rm -rf $(MUTANT_ROOT)/$(1)/rtl
	@mkdir -p $(MUTANT_ROOT)/$(1)/rtl
	@cp $(3) $(MUTANT_ROOT)/$(1)/rtl/
	@echo "$(1): patch $(4)"
	@patch -s -p2 -d $(MUTANT_ROOT)/$(1)/rtl < $(4)
	@touch $$@

$(MUTANT_ROOT)/$(1)/reference/ref.v: $(3) tools/mutants.mk
	@mkdir -p $$(@D)
	@echo "$(1): reference $(2)"
	@$(SYNTHESIS) ref --top $(2) -G LANES=$(LANES) $$(addprefix --lib ,$$(EQ_LIBS)) \
	    --threads $(MUTANT_THREADS) --findings $$(@D)/ref.findings -o $$@ $(3) > $$(@D)/ref.log 2>&1 || \
	    { tail -5 $$(@D)/ref.log; exit 1; }

$(MUTANT_ROOT)/$(1)/run/in/net.v: $(MUTANT_ROOT)/$(1)/rtl/.patched tools/mutants.mk
	@mkdir -p $$(@D)
	@echo "$(1): mutated $(2)"
	@$(SYNTHESIS) --top $(2) -G LANES=$(LANES) $$(addprefix --lib ,$$(EQ_LIBS)) --same-polarity \
	    --threads $(MUTANT_THREADS) -o $$@ $$(addprefix $(MUTANT_ROOT)/$(1)/rtl/,$$(notdir $(3))) \
	    > $$(@D)/../synth.log 2>&1 || { tail -5 $$(@D)/../synth.log; exit 1; }

$(MUTANT_ROOT)/$(1)/run/job.yaml: tools/mutants.yaml tools/mutants.mk
	@mkdir -p $$(@D)
	@sed -e "s|@REFERENCE@|$(MUTANT_ROOT)/$(1)/reference/ref.v|g" \
	    -e "s|@TOP@|$(2)|g" \
	    -e "s|@LIBRARIES@|$$(subst $$() ,$$(,) ,$$(strip $$(EQ_LIBS)))|" \
	    -e "s|@THREADS@|$(MUTANT_THREADS)|" -e "s|@WALL@|$(MUTANT_WALL_S)|" $$< > $$@

MUTANT_INPUTS_$(1) := $(MUTANT_ROOT)/$(1)/reference/ref.v $(MUTANT_ROOT)/$(1)/run/in/net.v \
                      $(MUTANT_ROOT)/$(1)/run/job.yaml
endef

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
# Runs the checker on proof $(1), prints its verdict, time and memory, and
# leaves its exit code in the shell variable status.
mutant_check = cd $(MUTANT_ROOT)/$(1)/run && rm -f report.json eqcheck.log check.log time.txt && \
    /usr/bin/time -f "%e s, %M kB" -o time.txt $(EQCHECK) --config job.yaml > check.log 2>&1; \
    status=$$?; \
    grep -h "Verdict:" check.log | sed 's/^.*Verdict: //' | cut -c1-160 | grep . || tail -5 check.log; \
    echo "$(1): exit $$status, $$(tail -1 time.txt)"
