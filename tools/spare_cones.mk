# ------------------------------------------------------------------------------
# spare_cones.mk  Synthesis of a metal-only ECO's cones onto spare gates
# ------------------------------------------------------------------------------
# $(1) cones as plain logic, $(2) mapped netlist, $(3) cells not to use,
# $(4) Liberty files. No path is timed, so synthesis maps for area.
define remap_cones
	$(SYNTHESIS) --top eco_cones $(addprefix --lib ,$(4)) \
	    $$(sed 's/^/--dont-use /' $(3)) --goal area --threads 4 -o $(2) $(1)
endef
