.. ----------------------------------------------------------------------------
.. route_03.rst  Layout with the aligned reset, and the macro branch at FF
.. ----------------------------------------------------------------------------

=================================================
Routes 03 and 04: aligned reset and macro branch
=================================================

The reset synchronizer gained two plain clk_dsp flops (commit c868924), so
the RTL freeze of commit 7523d8a was lifted for that change and the whole
flow ran again from synthesis (``make finish``). Synthesis gave 97,976 cells
against 98,947 before. The outline and floorplan settings did not change.

1. Route 03
===========

Route 03 met timing and routed without violations, but ``make skew-report``
failed on all 24 macros at FF.

.. code-block:: text

   cts: macro root BUFx2_ASAP7_75t_SL, offset -66.3 ps
   cts: 0 macro delay buffers, offset -64.9 ps at SS, register mean 306.0 ps
   u_work_memory.gen_buffer_b[2] ff       -57.2 ps  -35 +- 15        FAIL
   skew_report: 24 item(s) outside the plan

The register tree came out about 10 ps faster than in route 02, and even
the weakest root left the macros early at SS. The root was sized at SS
alone, and the FF offset, which was expected to follow at about 0.6 of the
SS value, followed at 0.85. The branch and the register tree scale
differently between the corners, so the root and any delay buffers behind it
are now chosen for the larger miss of the two corners, and a delay buffer is
added only while no corner is late (commit d7cc8ce). The tree step chose one
delay buffer and a BUFx12f root.

2. Result
=========

Figures are extracted, from the flow's own reports and ``make skew-report``,
``hold-area`` and ``vt-share``.

================================  ====================  ====================
Figure                            Route 03              Route 04
================================  ====================  ====================
Router violations                 0                     0
Global-route edges over reserve   95, none short        87, none short
Setup WNS func SS / FF            +17.1 / +175.4 ps     +24.6 / +176.8 ps
Hold WNS func SS / FF             +17.9 / +6.7 ps       +19.5 / +6.7 ps
Setup WNS shift SS                +5,402.4 ps           +5,392.2 ps
clk_dsp insertion SS / FF         315.3 / 221.2 ps      319.5 / 225.0 ps
clk_dsp skew SS / FF              25.4 / 25.6 ps        26.9 / 26.5 ps
Macro offsets SS                  -65.7 to -70.0 ps     -53.8 to -57.4 ps
Macro offsets FF                  -54.8 to -57.2 ps     -44.0 to -48.4 ps
Port registers, worst             -7.2 / +7.2 ps        -6.9 / +8.2 ps
Hold buffers                      0.72% of cell area    0.82% of cell area
SLVT share of cells               10.2%                 11.1%
Cells after routing               104,956               105,176
================================  ====================  ====================

The floorplan, scan-chain and keep-out checks, the scan shift simulation
and the equivalence of the routed netlist with the RTL passed on route 04.
