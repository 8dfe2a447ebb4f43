.. ----------------------------------------------------------------------------
.. g150_trial.rst  Trial of the 1.50 GHz grade: revision 1.1 placed at 667 ps
.. ----------------------------------------------------------------------------

================================================
Grade trial: revision 1.1's RTL placed at 667 ps
================================================

The 1.50 GHz grade runs clk_dsp at 667 ps at SS (0.63 V, 100 C) with every
other limit of the 1.41 GHz block. Before any RTL change, revision 1.1's RTL
was synthesized and placed unchanged with the grade's constraints, to find
what fails and where. ``make g150-place`` made the grade's copy
(``build/g150/src``: revision 1.1's patched copy, with no patch of the grade
in ``grade/g150/patches/``) and ran synthesis to detailed placement in it
with ``BLOCK=grade/g150``: clk_dsp at 667 ps in the constraints, the die and
core frozen at release 1.0's outline, scan flops swapped and stitched, clock
gates, derates and uncertainty in, at SS with estimated wires and ideal
clocks. The run was made on the working tree that became the grade's first
commit, and rebuilt byte for byte from it.

1. Result
=========

The grade trial is compared with release 1.0's placement 05, the last
placement of the 1.41 GHz block recorded at this stage (709 ps).

==============================  =====================  =====================
Figure                          Placement 05 (709 ps)  Grade trial (667 ps)
==============================  =====================  =====================
Setup WNS, func                 +15.1 ps               +13.5 ps
Setup TNS, func                 0.0 ps                 0.0 ps
Setup WNS, shift                +5117.5 ps             +5212.3 ps
Hold WNS, func                  +18.1 ps               +25.7 ps
Cells (taps aside)              103,250                103,251
Cell area                       15,832 um2             15,856 um2
SLVT share of cells             3.6%                   6.7%
Cells after scan, floorplan     not recorded           15,491.5 um2
Utilization at the floorplan    not recorded           61.88%
Global route overflow           0                      0 (71 edges over
                                                       reserve, none short)
==============================  =====================  =====================

Synthesis took the period of 667 ps (its estimate names it) and met it with
more SLVT cells, so placement ends with positive slack at the shorter period.
The die solved from the grade's netlist at 62% utilization is the frozen die
itself (206.928 x 268.920 um), as the floorplan's log states.

2. Endpoints by unit
====================

No endpoint fails. The units below have endpoints under 5% of the period
(33.4 ps). Depth is the number of cells between the two registers.

==============================  ====  ========  =====  ===============================================
Unit                            Ends  WNS (ps)  Depth  Worst path
==============================  ====  ========  =====  ===============================================
gen_butterfly[0].u_butterfly    109   13.5      18     product_3[1][1] to t_re_4[23]
gen_lane[2].u_sincos            13    14.1      15     y_stage[20][24] to cos_out[23]
gen_lane[1].u_sincos            6     14.1      18     y_stage[20][0] to sin_out[20]
gen_lane[3].u_sincos            12    14.8      18     x_stage[20][23] to sin_out[23]
gen_butterfly[1].u_butterfly    93    15.8      20     window_3 to t_im_4[23]
u_crossfade                     32    18.2      14     gen_channel[25].scale[2] to product[16]
gen_lane[0].u_sincos            7     18.7      18     x_stage[20][23] to sin_out[23]
gen_lane[0].u_lane              1     21.1      15     delta[0][5] to delta[0][43]
gen_lane[3].u_lane              1     32.0      14     delta[0][3] to phase[0][46]
u_seed                          1     32.4      11     u_cdc.snap_flat[1] to multiplier[10]
==============================  ====  ========  =====  ===============================================

TNS is 0.0 ps in every unit.

3. Endpoints by path class
==========================

The report of each placement now also gives each class of path apart:
register to register, macro read (from a macro's clock pin), macro write
(into a macro's pins), and the ports. WNS is the worst path of the class,
whether or not under the margin.

============  ====  ========  =====  ==============================================================
Class         Ends  WNS (ps)  Depth  Worst path
============  ====  ========  =====  ==============================================================
reg_to_reg    275   +13.5     18     gen_butterfly[0].u_butterfly.product_3[1][1] to t_re_4[23]
macro_read    0     +199.7    2      u_bank_memory.gen_bank_y[3] macro clk to gen_pair[3].hold_old[46]
macro_write   0     +291.3    1      u_work_memory.pin_address[0][3][7] to gen_buffer_a[3] addr_in[7]
port_in       0     +41.2     7      coef_ready to u_crossfade.coef_data[13]
port_out      0     +81.5     2      u_crossfade.coef_data[432] to coef_data[432]
============  ====  ========  =====  ==============================================================

Ends counts the endpoints under the margin; TNS is 0.0 ps in every class.
Clocks are ideal here, so the macro branch's early offset of the skew plan
is not in the macro figures yet.

4. What the trial decides
=========================

The plan had scaled revision 1.1's routed slack at 709 ps (+33.2 ps) to
667 ps and expected about 9 ps to be missing, at the butterflies' partial
products, the sin/cos stages, the cross-fade's coef_data registers and the
coef_ready input. At placement, with the grade's own synthesis, none of
these fails: the worst endpoint has 13.5 ps, within the 5% of the period
that the plan asks for before the clock tree, and coef_ready has 41.2 ps.

The RTL changes of the plan are for timing only and each needs its reason
in this table. No endpoint fails here, so no RTL change was made before the
layout, and the grade's first attempt runs revision 1.1's RTL unchanged
through the clock tree, routing and repair (grade route 01). The margins
still have to cover the tree's skew and the extracted wires; grade route 01
records what remained.
