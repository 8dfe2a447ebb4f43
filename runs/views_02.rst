.. ----------------------------------------------------------------------------
.. views_02.rst  Timing views of both modes against flat timing
.. ----------------------------------------------------------------------------

======================================================
Views 02: both modes, no scan_out arcs, flat agreement
======================================================

Views 02 are the hand-off views of route 04, written by ``make views`` and
gathered by ``make handoff``. The routed layout is route 04 as rebuilt for
sign-off, whose content stamps equal those of this tree, so ``make finish``
found nothing to redo. Views 01 are the former views, written by the former
``flow/views.tcl`` on the same database: func only, at SS, TT and FF.

1. Minimum period of clk_dsp
============================

The SS view and flat timing agree. The view's ``minimum_period`` is the
clock period less the worst setup slack of clk_dsp's own paths, with the
derates, the 21 ps setup uncertainty and the reconvergence credit, exactly as
flat timing computes it on the same parasitics:

.. code-block:: text

   minimum_period 684.37769                     func SS view, views 01 and 02
   clk_dsp period_min = 684.38 fmax = 1461.18   flat, the views' parasitics
   Setup WNS   24.62 ps                         reports/timing_func_ss.rpt
   clk_dsp period_min = 679.33 fmax = 1472.05   flat, sign-off's parasitics

A reading of 709 ps could not be reproduced. Views 01 on this database
already held 684.4 ps. 709 ps is the constrained period, which a period check
prints beside the minimum and which sign-off records as ``period_ns``.

The gap to sign-off (+30.0 ps of slack in sign-off 03, so 679 ps) lies in the
extraction, not in the view writer. Sign-off extracts afresh with via
resistances of its own, and flat timing on sign-off's SPEF gives 679.33 ps
(+29.67 ps). The views keep the project's own extraction, because the set must
rebuild from a clean checkout without a sign-off run. Their SS figures are
therefore up to about 5 ps (0.8%) pessimistic against sign-off.

2. Arcs to scan_out in func
===========================

The func constraints cut every path to scan_out with ``set_false_path -to``.
The view writer passes by exceptions written with ``-to`` or ``-through``, so
views 01 kept two arcs to each of the 16 chain outputs. Disabling the ports
themselves did not remove them. Every chain output has a buffer of its own,
so ``constraints/cdcs_views.sdc`` disables that buffer in the func view
sessions, after checking that the port's net has no other driver or load.
The func views now hold no arc to scan_out, and ``check_views.py`` rejects a
func view that does (``views-fails`` and ``handoff-fails`` show it).

The remaining ``-to`` exceptions of func bound the crossings between hclk and
clk_dsp. They lie inside the block, and no port arc ends at a crossing
capture. Every input arc of the func views relates to the port's own clock
(coef_ready, eq_block_start and rst_dsp_n to clk_dsp, the bus inputs to hclk).

3. Shift views and the input driver
===================================

The shift constraints set the input driver unconditionally, which the view
writer would count into every arc. Each view session therefore reads a copy
of its mode's constraints without the ``set_driving_cell`` lines
(``build/views/MODE_CORNER_no_driver.sdc``), and the session stops if the file
sets no driver at all. ``constraints/cdcs_shift.sdc`` is unchanged, since any
change there would rerun every stage of the flow from synthesis.

The shift views hold scan_en at 1 as the mode does. They carry arcs on all 16
scan_in and scan_out ports, and scan_en carries none. The hand-off timing
reports of shift free scan_en, as the flow's reports do, so that registers
behind clock gates are timed.

4. Port timing against flat timing
==================================

``make views-compare`` reads each view at clock and data slew 0 ps and at the
first load index, which is the pin's own capacitance. Flat timing is taken
in a session with only that corner loaded, from the same database and SPEF,
with every port delay at 0 against its clock at the port, no external load
and no driver. Three flat figures are given: with the mode's constraints,
without clock uncertainty (derated), and without derates too (bare). The
table below holds SS and FF. TT and every shift figure stand in
``build/handoff/reports/views_vs_flat.rpt``.

========  ================  =======================  =======  ========  ========  ========
View      Port              Figure (ps)              View     Constr.   Derated   Bare
========  ================  =======================  =======  ========  ========  ========
func SS   clk_dsp           minimum period           684.38   684.38    \-        \-
func SS   coef_valid        clock to output, late    480.51   504.04    504.04    480.04
func SS   coef_valid        clock to output, early   450.50   427.98    427.98    450.50
func SS   coef_data         clock to output, late    519.08   544.47    544.47    518.54
func SS   hrdata            clock to output, late    708.47   743.19    743.19    707.80
func SS   coef_ready        setup                    0.00     21.00     0.00      -26.61
func SS   coef_ready        hold                     211.88   219.88    211.88    189.94
func SS   eq_block_start    setup                    -94.67   -73.67    -94.67    -116.71
func SS   eq_block_start    hold                     192.75   200.75    192.75    169.52
func SS   hwdata            setup                    57.45    132.45    57.45     29.63
func SS   hwdata            hold                     223.07   231.07    223.07    203.94
func FF   clk_dsp           minimum period           391.54   391.54    \-        \-
func FF   coef_valid        clock to output, late    306.98   321.92    321.92    306.59
func FF   coef_valid        clock to output, early   289.45   274.98    274.98    289.45
func FF   hrdata            clock to output, late    387.05   405.94    405.94    386.61
func FF   hwdata            hold                     152.10   160.10    152.10    140.92
shift SS  clk_scan          minimum period           738.38   738.38    \-        \-
shift SS  coef_valid        clock to output, late    539.93   566.01    566.01    539.06
shift SS  hwdata            hold                     288.60   296.60    288.60    266.36
shift FF  coef_valid        clock to output, early   315.60   299.82    299.82    315.60
shift FF  hwdata            hold                     183.04   191.04    183.04    170.38
========  ================  =======================  =======  ========  ========  ========

Each kind of arc matches one flat figure. Early clock-to-output equals bare
flat timing, and late clock-to-output lies within 0.9 ps above it. Setup and
hold equal derated flat timing, so they hold the block's derates but no
uncertainty. The minimum period equals flat timing with the mode's
constraints. The delay arcs therefore need the top's 5% cell-delay derate on
the instance, after which coef_valid at SS reads 427.98 ps early (flat
427.98) and 504.54 ps late (flat 504.04). The top adds its own uncertainty
to both kinds of arc. Each view's header now says so.

5. Before and after
===================

The port figures of the func views did not change, since the same database,
parasitics and constraints went in. What changed is listed below.

=================================  ======================  ======================
Figure                             Views 01                Views 02
=================================  ======================  ======================
Timing views                       func SS, TT, FF         func SS, TT, FF,
                                                           shift SS, FF
Library names                      cdcs_ss, _tt, _ff       cdcs_func_ss, ...,
                                                           cdcs_shift_ff
Arcs to scan_out, each func view   32                      0
Timing groups, func SS view        1,247                   1,215
clk_dsp minimum period SS/TT/FF    684.4 / 493.0 / 391.5   684.4 / 493.0 / 391.5
coef_valid early SS, first point   450.5 ps                450.5 ps
Header                             empty comment           derates, uncertainty,
                                                           macro estimates
Netlists in the set                none                    with and without supplies
=================================  ======================  ======================

The README's 450.5 / 345.9 / 289.5 ps for coef_valid are the early arcs at
the first table point. The late arcs there read 480.5 / 368.2 / 307.0 ps.

6. Open and unchecked
=====================

* The view writer turns the reset's ``set_max_delay`` into a setup arc of
  rst_dsp_n against clk_dsp (-134 ps at SS). The top must time rst_dsp_n as
  an asynchronous input by its own bound, not by this arc.
* The SRAM macros' figures at SS and FF rest on their typical view and are
  estimates, as each header says.
* The comparison covers the six listed ports at one table point. Other table
  points, and the other ports, were not compared with flat timing.
* The SDC of each mode in the set is the constraints as read at SS, reference
  pins included. At FF the mean clock arrival falls on other registers.
* The manifest names the checked-out commit. The layout in the set is the
  one whose stage stamps match that commit's inputs.
