.. ----------------------------------------------------------------------------
.. place_03_chain_end.rst  Chain ending on a synchronizer
.. ----------------------------------------------------------------------------

===================================================
Placement 03: a chain ended on a synchronizer stage
===================================================

The floorplan check on placement 02 failed on one item::

    FAIL chain_ends: wrong: {chain 7 ends on u_cdc.u_sync_host_reset.meta$_DFF_P_}

1. Cause
========

The stitching step keeps a synchronizer's first stage off the end of a chain.
It found the first stages by a flop of the other clock driving their data pin
directly. Timing-driven global placement had put a buffer between the hclk
flop ``host_in_reset`` and ``u_sync_host_reset.meta``, so this stage was not
recognised and ended chain 7, where its output would reach scan_out[7].

2. Fix
======

The stitching step now walks back through buffers and inverters to the driving
flop or port, as the check does. It finds the eight first stages of the RTL
(two into clk_dsp, six into hclk) and keeps all of them off the chain ends.

3. Result
=========

The check passes every item on placement 03, from RTL commit 7523d8a.

===================  ================  ================
Figure               Placement 02      Placement 03
===================  ================  ================
chain_ends           1 fails           passes
Setup WNS, func      +3.3 ps           +17.6 ps
Setup WNS, shift     not recorded      +5077.5 ps
Hold WNS, func       +19.0 ps          +19.0 ps
Chains (clk_dsp)     1,234 to 1,235    1,234 to 1,235
Chain (hclk)         166               166
===================  ================  ================

The paths with least slack, all under the 5% margin that the pipelined units
aim for at placement, are listed below by unit, with the logic depth between
the two registers.

==============================  ====  =========  =====  ==========================================
Unit                            Ends  WNS (ps)   Depth  Worst path
==============================  ====  =========  =====  ==========================================
u_seed                          5     17.6       18     multiplier_low to seed_delta[47]
gen_butterfly[0].u_butterfly    45    19.5       15     digits_1[1][1] to partial_2[1][0][30]
gen_butterfly[1].u_butterfly    70    20.2       17     factor_first_1[7] to partial_2[0][0][30]
u_crossfade                     13    21.2       18     gen_channel[5].scale[1] to product[16]
gen_lane[0].u_sincos            1     21.8       19     y_stage[20][0] to sin_out[23]
gen_lane[2].u_sincos            3     22.1       18     y_stage[20][0] to sin_out[23]
gen_lane[3].u_sincos            2     30.6       19     gen_lane[3].u_lane.phase[0][26] to gen_angle[0].z_q[22]
==============================  ====  =========  =====  ==========================================

Between the two placements the RTL changed (the cross-fade clock gate was
added), so the setup figures do not compare directly. Shift timing is reported
with scan_en free, because an ICG whose SE is held at 1 passes no clock edge in
the timer of the flow; sign-off holds it at 1.
