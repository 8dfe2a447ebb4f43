.. ----------------------------------------------------------------------------
.. g150_route.rst  The grade's first attempt: revision 1.1's RTL laid out at 667 ps
.. ----------------------------------------------------------------------------

=====================================================================
Grade routes 01 and 02 and grade sign-off 01: the first attempt
=====================================================================

The grade trial left no endpoint failing at placement (the grade trial
record), so the first attempt at 667 ps runs revision 1.1's RTL unchanged
through the whole flow in the grade's copy (``make g150-route``): the clock
tree to the skew plan, routing, the repairs by mode on the routed database
and the final layout. The flow scripts are release 1.0's, with the grade's
block setup (``grade/g150/``): clk_dsp at 667 ps, the frozen die, the
cell-area budget and, from grade route 02 on, a buffer of its own for each
scan_out port. Both routes were made on the working tree before the grade's
first commit, and grade sign-off 01 judged grade route 02.

1. Grade route 01
=================

Timing met after routing, before any repair in func: +21.4 ps setup at SS
and +5.6 ps hold at FF in the flow's own extraction, and sign-off's slack
and electrical groups passed at 667 ps (``--only slack,electrical``:
+25.9 ps setup at SS, +4.6 ps hold at FF). The shift repair padded 53 hold
endpoints, as in release 1.0. ``make views`` then failed in the grade's
checks:

.. code-block:: text

   Error: cdcs_views.sdc, 23 cdcs_views.sdc: scan_out[1] is not driven by a cell of its own

Repair after the clock tree had hung a functional gate (an AO32) on the slew
buffer that drives scan_out[1], so the func views could not cut the port's
arcs without cutting a functional path. Release 1.0's layout has the same
kind of buffer, with the port as its only load, by chance of the repair. The
clock tree stage now takes a cell name from a block setup
(``scan_out_buffer``) and gives each scan_out port whose net has other loads
a buffer of that cell beside its pin, after the repairs and before routing.
Without the setting the stage does nothing new, and release 1.0's routed DEF
rebuilt byte for byte (MD5 b1dc947c...).

2. Grade route 02 and grade sign-off 01
=======================================

With the buffers, scan_out[0] (4 other loads) and scan_out[1] (2) got a
BUFx2 of their own. The figures below are from grade sign-off 01 (the whole
run of ``signoff/cdcs_g150.toml``) and the project's checks on grade
route 02 (``make g150-signoff``), against revision 1.1's from revision
sign-off 03.

====================================  ========================  ========================
Figure                                Revision 1.1 (709 ps)     Grade (667 ps)
====================================  ========================  ========================
Setup func SS / TT / FF               +33.2 / +135.8 / +178.4   +20.9 / +109.1 / +147.7
                                      ps                        ps
Hold func SS / TT / FF                +19.5 / +12.1 / +6.1 ps   +21.6 / +13.0 / +5.1 ps
Setup shift SS                        +5,407.1 ps               +5,481.1 ps
Synthesized cells                     98,023                    98,311
Cells placed, cell area               105,275, 16,161.5 um2     106,254, 16,261.3 um2
Utilization, routed                   1.0: 62.3%                62.55%
SLVT share of cells                   11.18%                    14.00%
Hold buffers                          0.82% of cell area        1.21% (2,468, 196.7 um2)
clk_dsp insertion SS / FF             319.5 / 225.0 ps          337.9 / 234.1 ps
clk_dsp skew SS / FF                  26.9 / 26.5 ps            24.1 / 25.1 ps
Macro offsets SS                      -57.4 to -53.8 ps         -52.2 to -48.3 ps
Macro offsets FF                      -48.4 to -44.0 ps         -41.3 to -36.3 ps
Port registers, worst SS / FF         -6.9 / +8.2 ps            -5.1 / -9.8 ps
Power on the workload, TT             269.2 mW                  278.0 mW
Static drop VDD / VSS                 1.69% / 1.55%             1.60% / 1.51%
Router violations, judged DRC         0, 0                      0, 0
Global-route edges over reserve       87, none short            97, none short
Mutants, all / control                28 of 30, 18 of 20        28 of 30, 18 of 20
Coverage, lines / branches            99.9% / 98.9%             99.9% / 98.9%
Bench, any part / bin 0               1.40 / 0.048 LSB          1.40 / 0.048 LSB
====================================  ========================  ========================

Grade sign-off 01 passed 29 checks: lock, size, bench, structure, design,
equiv, coverage, mutants, frozen, placement, parasitics, electrical, slack,
corners, gatesim, crossings, grid, lvs, macros, power, drc, exceptions,
clocks, constrained, sdc, rtl, ir, routing and goals. It failed record,
because ``runs/signoff.csv`` had no row for cdcs-g150 yet; a run with
``--record`` on the same build wrote the rows (grade sign-off 01r), as
revision sign-off 02 did for revision 1.1. antenna, rebuilt, levels and
faults had nothing to judge.

The frozen check compared the grade's routed DEF with revision 1.1's ECO
DEF: ports, pins, pin order and outline unchanged, and the layers M8, V8 and
M9, which carry the supply grid alone, unchanged (0 changes each). The
floorplan's feed points equal ``signoff/cdcs_sources.toml``
(``make g150-sources``), so the drop analysis and the DSP top's connection on
every M9 strap are revision 1.1's.

The project's checks on grade route 02 passed: floorplan and keep-out (every
item, 62.57% placed), the skew plan (60 figures, none outside the plan),
hold area, SLVT share, four-state reset, the gated-clock rule, reset
alignment, scan shift through all 16 chains on the routed database, and the
routed netlist proved equal to the grade's RTL (eqcheck exit 0). The views
and the hand-off set are recorded in the sign-off record of the release.

3. What the attempt decides
===========================

667 ps is met by the first attempt, with revision 1.1's RTL unchanged, so
no second or third attempt was needed and ``signoff/pending`` stays empty.
The worst path at SS is the coef_ready input into the cross-fade's output
registers (+20.9 ps, against the 320 ps input delay of the 1.41 GHz block),
the port path that the plan expected to miss by 7 ps. The flow's repair at
667 ps sized it and the sin/cos and butterfly stages with more SLVT cells
(14.0% of cells, against 11.18%) and 0.4 percentage points more hold
buffers, at 0.6% more cell area and 8.8 mW more power.
