.. ----------------------------------------------------------------------------
.. signoff_03.rst  Whole sign-off run on the layout with the aligned reset
.. ----------------------------------------------------------------------------

==========================
Sign-off 03: SIGNOFF PASS
==========================

Route 04 is the layout of commit 31a969a: the reset synchronizer followed by
two plain flops, the macro clock branch sized at SS and FF together, and the
bench with the runs ready_after_valid, the strobe edges and the one-domain
resets. The whole sign-off ran on it in a clean clone with the locked
limits beside it, so lock was checked this time, and with ``--record``,
which renewed ``runs/signoff.csv``. It took 20 minutes after 3.5 minutes of
flow. The verdict lines:

::

    PASS  lock         2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  crossings    6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cdcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

1. Figures
==========

==============================  ==========================  ==========================
Figure                          Sign-off 02                 Sign-off 03
==============================  ==========================  ==========================
Setup slack func SS / TT / FF   +25.3 / +138.6 / +180.4 ps  +30.0 / +132.0 / +178.2 ps
Hold slack func SS / TT / FF    +18.5 / +12.0 / +6.8 ps     +19.5 / +12.1 / +6.1 ps
Setup slack shift SS            +5,471.3 ps                 +5,402.5 ps
Port skew clk_dsp SS / FF       26.9 ps                     7.2 / 8.3 ps
Static drop VDD / VSS           1.31%                       1.69% / 1.55%
Power, workload, TT             269.8 mW                    269.3 mW
Synthesized cells               98,947                      97,952
Router violations, DRC, LVS     0, 0, pass                  0, 0, pass
Coverage, lines / branches      99.9% / 98.9%               99.9% / 98.9%
Mutants, all / control          27 of 30 / 18 of 20         27 of 30 / 18 of 20
Failed checks                   0                           0
==============================  ==========================  ==========================

The drop rose by 0.4 points with the same feed points. Its peak now sits at
a clock buffer of the register tree (11.8 mV at 52.1, 68.9 um), whose
placement moved with the new tree. The limit is 3%.

The worst setup path at SS runs inside a butterfly's multiplier, from a
digit register to a partial-product register, and the worst hold path at FF
is hwdata[0] into the DISP register. The rtl check proved 17,252 of 18,666
registers' next states; the other 1,414, in the butterflies' product
registers, rest on 64 random runs of 20,000 cycles with no difference.

The project's own checks on the same build passed: ``make check-floorplan``,
``layout-checks`` (insertion 319.5 / 225.0 ps, skew 26.9 / 26.5 ps, macro
offsets -57.4 to -53.8 ps at SS and -48.4 to -44.0 ps at FF, hold buffers
0.82%, SLVT 11.1%), ``fourstate``, ``reset-sync``, ``scan-sim``,
``routed-equivalence`` and ``views``.
