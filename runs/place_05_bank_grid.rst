.. ----------------------------------------------------------------------------
.. place_05_bank_grid.rst  Placement after the bank grid gained M6
.. ----------------------------------------------------------------------------

============================================
Placement 05: bank columns with their own M6
============================================

The drop analysis of the floorplan showed that the bank macros' grid made the
drop worse, not better (Drop 01). Its M7 straps had no M6 to land on, because
the core's M6 straps stop at each macro's grid. The bank grid now carries M5,
M6 and M7 straps at a 2.7 um pitch. The extra M6 and M7 metal over the bank
columns changed the routing estimate, so the layout was placed again.

1. Result
=========

The result is from RTL commit 7523d8a, four lanes, at SS with estimated wires
and ideal clocks, with scan flops, clock gates, derates and uncertainty in.

==========================  ============  ============
Figure                      Placement 04  Placement 05
==========================  ============  ============
Setup WNS, func             +17.6 ps      +15.1 ps
Setup TNS, func             0.0 ps        0.0 ps
Setup WNS, shift            +5108.8 ps    +5117.5 ps
Hold WNS, func              +18.8 ps      +18.1 ps
Cells (taps aside)          103,384       103,250
Cell area                   15,836 um2    15,832 um2
SLVT share of cells         3.4%          3.6%
Global route overflow       0             0
Static drop, VDD and VSS    1.10%, 0.98%  0.95%, 0.98%
==========================  ============  ============

The floorplan check passes every item.

2. Paths with least margin
==========================

No endpoint fails. The units below have endpoints under 5% of the period
(35.5 ps), the margin that the pipelined units aim for at placement. Depth is
the number of cells between the two registers.

==============================  ====  ========  =====  ============================================
Unit                            Ends  WNS (ps)  Depth  Worst path
==============================  ====  ========  =====  ============================================
gen_butterfly[0].u_butterfly    101   15.1      18     digits_1[2][34] to partial_2[2][2][28]
gen_butterfly[1].u_butterfly    114   16.6      17     factor_first_1[7] to partial_2[0][2][29]
gen_lane[2].u_sincos            27    17.2      18     gen_lane[2].u_lane.phase[0][25] to gen_angle[0].z_q[22]
gen_lane[0].u_sincos            22    17.7      17     x_stage[20][1] to cos_out[23]
u_crossfade                     27    18.6      15     gen_channel[16].scale[2] to product[16]
gen_lane[3].u_sincos            16    18.8      14     gen_angle[15].z_q[7] to y_stage[16][24]
gen_lane[1].u_lane              1     21.0      14     delta2[3] to delta[0][39]
gen_lane[1].u_sincos            11    22.0      15     gen_angle[12].z_q[10] to y_stage[13][25]
u_sequencer                     1     29.0      13     window_end[2] to control[0][1]
gen_lane[2].u_lane              2     30.8      16     delta[0][3] to delta[0][43]
gen_lane[3].u_lane              1     32.4      15     phase[0][33] to phase[0][46]
==============================  ====  ========  =====  ============================================

The butterflies' partial-product stage (Booth digits and multiplicand to the
first partial sums), the sin/cos output stage (last rotation, rounding and
sign) and the first sin/cos stage behind the lane are the stages to split
first. The lane recursion (delta and phase) keeps 21 ps or more. Clock tree,
routing and extraction were not run, so these margins still have to cover the
tree's skew.
