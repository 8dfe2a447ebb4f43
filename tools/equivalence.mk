# ------------------------------------------------------------------------------
# equivalence.mk  Equivalence of the flow's netlist with the RTL
# ------------------------------------------------------------------------------

EQCHECK      = eqcheck
EQ_THREADS   = 4
EQ_WALL_S    = 1800
EQ_MEMORY_GB = 8

# The checker refuses paths through a symbolic link, and build/ may be one.
EQ_ROOT      := $(shell readlink -f build)/eq
EQ_REFERENCE := $(EQ_ROOT)/reference
EQ_NAME      := $(basename $(notdir $(EQ_DB)))
EQ_RUN       := $(EQ_ROOT)/$(EQ_NAME)
EQ_DAMAGED   := $(EQ_ROOT)/$(EQ_NAME)_damaged

LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS  = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
               $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
           $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_128x64.lib

INPUTS_eqref = $(RTL) $(SYNTH_SCRIPT) constraints/cdcs_func.sdc tools/tools.mk tools/equivalence.mk
VALUES_eqref = LANES=$(LANES) THREADS=$(EQ_THREADS)

# ------------------------------------------------------------------------------
# Reference and synthesis stages
# ------------------------------------------------------------------------------
# The stages come from a second synthesis run, which writes the same netlist
# as the synth target. The checker takes them as hints and believes none.
$(EQ_REFERENCE)/ref.v: $(STAMPS)/eqref.md5
	@rm -rf $(EQ_REFERENCE)
	@mkdir -p $(EQ_REFERENCE)
	$(call run_stage,eq_stages,synthesis stages,\
	    env SYNTH_TOP=cdcs SYNTH_FILES="$(RTL)" SYNTH_SDC=constraints/cdcs_func.sdc \
	        SYNTH_NETLIST=$(EQ_REFERENCE)/synth.v SYNTH_REPORTS=$(EQ_REFERENCE)/reports \
	        SYNTH_LANES=$(LANES) SYNTH_THREADS=$(EQ_THREADS) SYNTH_STAGES=$(EQ_REFERENCE)/stages \
	        $(SYNTHESIS) $(SYNTH_SCRIPT))
	$(call run_stage,eq_reference,reference without scan_out,\
	    $(SYNTHESIS) ref --top cdcs -G LANES=$(LANES) $(addprefix --lib ,$(EQ_LIBS)) \
	        --remove-port scan_out --threads $(EQ_THREADS) --findings $(EQ_REFERENCE)/ref.findings \
	        -o $@ $(RTL))

# ------------------------------------------------------------------------------
# Netlists and job
# ------------------------------------------------------------------------------
$(EQ_RUN)/in/net.v: $(EQ_DB) tests/equivalence/write_netlist.tcl
	@mkdir -p $(@D)
	$(call run_stage,eq_netlist,netlist of $(EQ_DB),\
	    env EQ_DB=$(EQ_DB) EQ_NETLIST=$(@D)/net_full.v EQ_CHECKED=$@ $(LAYOUT) tests/equivalence/write_netlist.tcl)

$(EQ_DAMAGED)/in/net.v: $(EQ_RUN)/in/net.v tests/equivalence/swap_input.py
	@mkdir -p $(@D)
	python3 tests/equivalence/swap_input.py $< $@

$(EQ_ROOT)/%/job.yaml: tools/equivalence.yaml tools/equivalence.mk
	@mkdir -p $(@D)
	@sed -e "s|@REFERENCE@|$(EQ_REFERENCE)/ref.v|" -e "s|@BOXES@|$(EQ_REFERENCE)/ref.v.boxes|g" \
	    -e "s|@STAGES@|$(EQ_REFERENCE)/stages|" \
	    -e "s|@LIBRARIES@|$(subst $() ,$(,) ,$(strip $(EQ_LIBS)))|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(EQ_WALL_S)|" -e "s|@MEMORY@|$(EQ_MEMORY_GB)|" \
	    $< > $@

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
# Runs the checker in folder $(1), prints its verdict, time and memory, and
# leaves its exit code in the shell variable status.
eq_check = cd $(1) && rm -f report.json eqcheck.log check.log time.txt && \
    /usr/bin/time -f "%e s, %M kB" -o time.txt $(EQCHECK) --config job.yaml > check.log 2>&1; \
    status=$$?; \
    grep -h "Verdict:" $(1)/check.log | sed 's/^.*Verdict: //' | grep . || tail -5 $(1)/check.log; \
    echo "eqcheck: exit $$status, $$(tail -1 $(1)/time.txt)"
