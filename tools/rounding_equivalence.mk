# ------------------------------------------------------------------------------
# rounding_equivalence.mk  Equivalence of revision 1.1 with its patched RTL
# ------------------------------------------------------------------------------

# The patched copy's own make writes its reference and synthesis stages. Its
# stages are the hints, since they hold the new cones; 1.0's gates elsewhere
# are matched by name.
REV_EQ_ROOT := $(EQ_ROOT)/rounding
REV_EQ_REF  := $(shell readlink -f build)/rounding/src/build/eq/reference

.PHONY: rounding-reference-equivalence rounding-routed-equivalence rounding-equivalence-fails

$(REV_EQ_ROOT)/%/job.yaml: tools/equivalence.yaml tools/equivalence.mk $(REV_EQ_REF)/ref.v
	@mkdir -p $(@D)
	@sed -e "s|@REFERENCE@|$(REV_EQ_REF)/ref.v|" -e "s|@BOXES@|$(REV_EQ_REF)/ref.v.boxes|g" \
	    -e "s|@STAGES@|$(REV_EQ_REF)/stages|" \
	    -e "s|@LIBRARIES@|$(subst $() ,$(,) ,$(strip $(EQ_LIBS)))|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(EQ_WALL_S)|" -e "s|@MEMORY@|$(EQ_MEMORY_GB)|" \
	    $< > $@

# Netlist $(2) without its scan outputs, into run folder $(1)
define rev_eq_netlist
	@mkdir -p $(1)/in
	$(call run_stage,eq_netlist_$(notdir $(1)),netlist of $(2),\
	    env EQ_DB=$(2) EQ_NETLIST=$(1)/in/net_full.v EQ_CHECKED=$(1)/in/net.v $(LAYOUT) tests/equivalence/write_netlist.tcl)
endef

$(REV_EQ_ROOT)/reference/in/net.v: $(REV)/splice/reference.v tests/equivalence/write_netlist.tcl
	$(call rev_eq_netlist,$(REV_EQ_ROOT)/reference,$<)
$(REV_EQ_ROOT)/routed/in/net.v: $(REV)/eco/final.gds tests/equivalence/write_netlist.tcl
	$(call rev_eq_netlist,$(REV_EQ_ROOT)/routed,$(REV)/eco/7_final.odb)
$(REV_EQ_ROOT)/release/in/net.v: $(BUILD)/synth.v tests/equivalence/write_netlist.tcl
	$(call rev_eq_netlist,$(REV_EQ_ROOT)/release,$<)

# The reference netlist, and the ECO's routed netlist, against the patched RTL
rounding-reference-equivalence: $(REV_EQ_ROOT)/reference/in/net.v $(REV_EQ_ROOT)/reference/job.yaml
	@$(call eq_check,$(REV_EQ_ROOT)/reference); exit $$status

rounding-routed-equivalence: $(REV_EQ_ROOT)/routed/in/net.v $(REV_EQ_ROOT)/routed/job.yaml
	@$(call eq_check,$(REV_EQ_ROOT)/routed); exit $$status

# Release 1.0's netlist must be proved different from the patched RTL (exit
# 1), at the points of the change set.
rounding-equivalence-fails: $(REV_EQ_ROOT)/release/in/net.v $(REV_EQ_ROOT)/release/job.yaml
	@$(call eq_check,$(REV_EQ_ROOT)/release); \
	grep -h "diff\|differ" $(REV_EQ_ROOT)/release/check.log | head -5; \
	if [ $$status -ne 1 ]; then echo "release 1.0's netlist was not proved different"; exit 1; fi
