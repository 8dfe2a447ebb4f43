.. ----------------------------------------------------------------------------
.. route_01.rst  First routed layout with the planned clock tree
.. ----------------------------------------------------------------------------

=========================================
Route 01: clock tree, routing and GDS
=========================================

The layout of placement 06 (placement 05 with the macro gap and port buffers) was taken through the clock tree, routing, the
repair of each mode and the GDS merge (``make cts route eco finish``). Two
front-end changes came from an earlier trial route. Stacked macros now keep a
gap of 0.576 um, because the abutting work-buffer stacks and bank rows left
36 router violations on M4 at their joins. Every data input port now has a
buffer (``buffer_ports -inputs`` ahead of global placement), because 55 input
ports met logic directly and sign-off's electrical check failed on them.

1. Result
=========

Figures are from RTL commit 7523d8a at four lanes, extracted, from the flow's
own reports (``build/flow/logs``, ``build/route/reports``).

===============================  ====================  ==================
Figure                           Trial route           Route 01
===============================  ====================  ==================
Router violations                36 (M4, macro joins)  0
Global-route edges over reserve  74, none short        71, none short
Setup WNS func SS / FF           +2.4 / +163.5 ps      +3.4 / +164.3 ps
Hold WNS func SS / FF            +21.9 / +5.0 ps       +18.3 / +6.0 ps
Setup WNS shift SS               +5,466 ps             +5,471 ps
Hold WNS shift SS / FF           +22.0 / +6.7 ps       +18.3 / +6.0 ps
clk_dsp insertion SS / FF        325.5 / 224.7 ps      303.7 / 211.1 ps
clk_dsp skew SS / FF             26.1 / 20.5 ps        22.5 / 18.7 ps
Macro offsets SS                 -51.2 to -54.6 ps     -48.6 to -54.8 ps
Macro offsets FF                 -33.7 to -36.2 ps     -41.2 to -47.7 ps
Hold buffers                     1.45% of cell area    0.73% of cell area
SLVT share of cells              5.8%                  15.5%
===============================  ====================  ==================

The shift repair runs before the func repair. In the other order the shift
hold repair padded the paths from coef_ready to coef_data after func had
closed them, and func setup ended at -17.3 ps.

2. Open
=======

The global router reports 71 gcell edges over its 25% reserve, all at the
corners of the work-buffer channels, with free tracks on every edge. The SLVT
share rose with the tree's SLVT buffers and the repairs, and stays under the
limit of 25%.
