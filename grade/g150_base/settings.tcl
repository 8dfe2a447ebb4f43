# ------------------------------------------------------------------------------
# settings.tcl  Settings of the ECO-ready base of the 1.50 GHz grade
# ------------------------------------------------------------------------------
# The grade's settings, then the spare-cell plan (specification, section 13),
# which grade/g150_base/spares.tcl reads in the detailed placement stage.
source [file join [file dirname [info script]] .. g150 settings.tcl]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Cells of a cluster. The mix follows the grade's netlist (make base-mix):
# registers with their recirculation and reset gate (18,681 scan flops,
# 16,260 AO32), inverters (22,033), XOR/XNOR (9,112), two-input NAND/NOR and
# AOI/OAI for control, a strong buffer for reach and delay cells for hold.
# Sizes are x1 or x2 (no xp sizes, which the flow bars), so that each drives
# a cluster's reach in well under a tenth of 667 ps.
set spare_tie_low_cell  TIELOx1_ASAP7_75t_L
set spare_tie_high_cell TIEHIx1_ASAP7_75t_L
set spare_dff_cell      DFFHQNx1_ASAP7_75t_L
set spare_flops         2
set spare_gate_mix {
    AO32x1_ASAP7_75t_L   2
    AOI21x1_ASAP7_75t_L  1
    OAI21x1_ASAP7_75t_L  1
    NAND2x1_ASAP7_75t_L  1
    NOR2x1_ASAP7_75t_L   1
    INVx2_ASAP7_75t_L    2
    XOR2x1_ASAP7_75t_L   1
    XNOR2x1_ASAP7_75t_L  1
    BUFx4_ASAP7_75t_L    1
    HB1xp67_ASAP7_75t_L  2
}
# Clusters within spare_hold_reach of a macro get spare_hold_extra more delay
# cells: grade route 02 put most of its hold buffers on the macros' inputs.
set spare_hold_cell     HB1xp67_ASAP7_75t_L
set spare_hold_reach    8.0
set spare_hold_extra    2

# A cluster is laid in up to three rows of 4.32 um around its grid point.
set spare_cluster_rows  3
set spare_cluster_width 4.32

# Grid of clk_dsp clusters over the core, at this pitch in x and y (um).
set spare_pitch         21.0

# No cluster within this distance of a macro (its halo and pin wires), nor in
# the PLL keep-out.
set spare_macro_clearance 2.5
set spare_keepout_box [list 0.0 [expr {[lindex $die_size 1] - $keepout_size - 2.0}] \
                           [expr {$keepout_size + 2.0}] [lindex $die_size 1]]

# Crowded columns at the corners of the work-buffer channels, from grade
# route 02's congestion report (97 gcell edges over the router's reserve):
# x1 y1 x2 y2 in um, widened by 2 um. No cluster stands in one.
set spare_thin_boxes {
    {103.7 71.8 109.4 110.6}
    {31.9  77.5  37.1 108.3}
    {47.9  77.5  52.4  98.0}
}

# A grid point that is taken moves by up to spare_search um in x and y, in
# steps of spare_search_step, to the nearest place that holds the cluster;
# clusters stand at least half a pitch apart.
set spare_search      9.0
set spare_search_step 1.5

# hclk clusters: one at the centre of the hclk registers (the AHB-Lite
# region), then more, up to spare_hclk_clusters, while a hclk register is
# farther than spare_hclk_reach um from every one.
set spare_hclk_clusters 4
set spare_hclk_reach    20.0
