.. ----------------------------------------------------------------------------
.. signoff_02.rst  Whole sign-off run after the fixes of sign-off 01
.. ----------------------------------------------------------------------------

====================================
Sign-off 02: SIGNOFF PASS
====================================

Route 02 is the layout of commit d083fa2: output ports buffered, the
scan-enable tree's upper levels on BUFx12f, and the constant's drivers
removed from scan_out at stitching. The whole sign-off ran on it with the
configuration of commit 66208f3, which feeds the drop analysis at 654 points
on every M9 strap at a 20 um pitch, and with ``--record``, which wrote
``runs/signoff.csv``. It took 26 minutes in a separate clone, where the
locked limits do not lie beside the project, so lock was not applicable
there. The verdict lines:

::

    PASS  structure    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cdcs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

1. Figures
==========

=============================  =========================  ==========================
Figure                         Sign-off 01                Sign-off 02
=============================  =========================  ==========================
Setup slack func SS / TT / FF  +6.4 / +115.0 / +169.6 ps  +25.3 / +138.6 / +180.4 ps
Hold slack func SS / TT / FF   +18.2 / +11.2 / +6.0 ps    +18.5 / +12.0 / +6.8 ps
Setup slack shift SS           +5,483.6 ps                +5,471.3 ps
Clock skew, port skew          35.6 ps, 23.9 ps           42.5 ps, 26.9 ps
Static drop                    1.56% (pin sources)        1.31% (20 um feed points)
Power, workload                269.2 mW                   269.8 mW
Cells placed, utilization      105,624, 62.4%             106,334, 62.6%
Router violations, DRC         0, 0                       0, 0
Failed checks                  4                          0
=============================  =========================  ==========================

The project's own checks on route 02: ``make skew-report`` (insertion
333.8 ps, skew 35.0 ps, macro offsets -60.7 to -54.3 ps at SS and -48.2 to
-43.8 ps at FF), ``make hold-area`` (0.83%), ``make vt-share`` (16.7%) and
``make check-floorplan`` all pass.
