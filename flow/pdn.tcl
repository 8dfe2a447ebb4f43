# ------------------------------------------------------------------------------
# pdn.tcl  Supply grid of the block, M1 to M9
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M8 and M9 carry power only and form the block's supply pins. The parent
# feeds every M9 strap.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 8.0  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 8.0  -offset 1.0

# Vias above M6 need wider cut pitches than pdngen's default arrays, which
# break the deck's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------
# The macros' M4 supply pins are joined from the M5 straps that cross them.
# The bank macros draw the most power per area, so their columns get M5, M6
# and M7 straps at 2.7 um, a half to a quarter of the core pitch. The grid
# must carry its own M6, because the core's M6 stops at the macro. M8 and M9
# carry no signals and are dense over the whole die, so they need no second
# pitch there.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram7_128x64 \
    -halo [lrepeat 4 $grid_halo] -grid_over_boundary
add_pdn_stripe  -grid bank -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe  -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe  -grid bank -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 -offset 0.5
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid bank -layers {M7 M8}

define_pdn_grid -name work -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo [lrepeat 4 $grid_halo]
add_pdn_connect -grid work -layers {M4 M5}

pdngen
