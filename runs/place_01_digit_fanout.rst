.. ----------------------------------------------------------------------------
.. place_01_digit_fanout.rst  First placement of the full RTL
.. ----------------------------------------------------------------------------

====================================================
Placement 01 and 02: multiplier digits and the link
====================================================

The first placement of the full RTL (working tree before commit df7e3a1, four
lanes, 96,693 cells from synthesis) missed the placement target of -35 ps at
SS in func by 30 ps. Timing was estimated from placement with the platform's
wire values, ideal clocks, scan flops, derates and uncertainty.

1. Failing paths
================

The report gave two units with failing endpoints.

============================  ======  =========  ========  =====
Unit                          Ends    TNS (ps)   WNS (ps)  Depth
============================  ======  =========  ========  =====
gen_butterfly[1].u_butterfly  28      -944.0     -65.4     16
u_crossfade                   3       -19.5      -7.1      9
============================  ======  =========  ========  =====

The worst path runs from ``digits_1[3][2]`` to ``partial_2[3][0][15]`` of
butterfly 1::

    27  22.9  108.8  101.1  101.1 v digits_1[3][2]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
    23  19.2   94.7   57.0  158.0 ^ _120042_/Y (INVx3_ASAP7_75t_SL)
     1   8.1  106.2   84.1  242.2 ^ _144196_/Y (AO32x1_ASAP7_75t_L)
    ...
                             -65.4   slack (VIOLATED)

The timing breakdown of that path gave 525 ps of logic, 104 ps of wire and
82 ps of clock-to-output. The Booth digit register drives 27 pins and an
inverter another 23, spread over the partial-product rows, so the wire and the
slow edges at its loads cost the cycle. The same stage of butterfly 0 met
timing, because its rows were placed more compactly. With the best wires the
path has 34 ps of slack, so the RTL itself fits the period.

The cross-fade misses ran from the port coef_ready, which loads every
coef_data register and the skid register along the full height of the bank
column. The pin stood above bank row 0, 193 um from the farthest register.

2. Fixes
========

Setup repair (``repair_timing -setup``) was added to the detailed placement
stage, after ``repair_design`` and before the timing-driven annealing, so the
digit nets are buffered or their drivers copied on the placed design. The
link's control pins (coef_valid, coef_ready, eq_block_start, coef_last) were
moved to the middle of the east edge, between bank rows 3 and 4, which halves
the longest coef_ready wire.

3. Result
=========

The figures before and after come from the same RTL.

=================  ============  ============
Figure             Placement 01  Placement 02
=================  ============  ============
Setup WNS, func    -65.4 ps      +3.3 ps
Setup TNS, func    -963.5 ps     0.0 ps
Hold WNS, func     +19.1 ps      +19.0 ps
Cell area          15,719 um2    15,756 um2
=================  ============  ============

The worst paths are still the digit-to-partial-product stage of the
butterflies (depth 16 to 18), so that stage is the first to pipeline if the
clock tree or routing takes more than the estimate. Clock tree, routing and
extraction were not run.
