.. ----------------------------------------------------------------------------
.. signoff_04.rst  Whole sign-off and release run from a clean checkout
.. ----------------------------------------------------------------------------

==================================================
Sign-off 04 and release run 01: SIGNOFF PASS twice
==================================================

Sign-off 04 is ``make signoff`` in a fresh clone of commit 6cb6b3f with an
empty build folder and the locked limits beside it, at the pinned eight
threads. That commit adds only the outline's goal (die area at most
55,648 um2) to the limits, so the RTL, constraints and flow are those of
sign-off 03. The flow took 4.3 minutes to GDS and the whole sign-off 31
minutes, and it ran without ``--record``, so the record check compared every
main figure with ``runs/signoff.csv``. Release run 01 is
``signoff run signoff/cdcs.toml --release`` on the same build, with its own
output folder. It took 25 minutes.

The verdict lines of sign-off 04:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 82 s
    PASS  mutants      2 of 2 items passed, 860 s
    PASS  slack        45 of 45 items passed, 1267 s
    PASS  drc          3 of 3 items passed, 1481 s
    PASS  ir           2 of 2 items passed, 1676 s
    PASS  routing      6 of 6 items passed, 1830 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cdcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals as judged:

::

    bench_update_cycles      11572 (at most 13000)
    bench_fade_step_cycles   128 (at most 128)
    die_area_um2             55647 (at most 55648)

The last lines of release run 01:

::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cdcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run, with no check left unrun. The
project's own checks that ``make signoff`` runs after the sign-off passed on
the same build: floorplan and keep-out, skew plan, hold-buffer area, SLVT
share, four-state reset, reset alignment, scan shift, the equivalence of the
routed netlist and the hand-off views.

1. Figures
==========

Every figure equals sign-off 03's. The clean rebuild gave the same netlist,
the same layout and the same skew report, so no figure moved and the record
needed no renewal.

==============================  ==========================  ==========================
Figure                          Sign-off 03                 Sign-off 04, release 01
==============================  ==========================  ==========================
Setup slack func SS / TT / FF   +30.0 / +132.0 / +178.2 ps  +30.0 / +132.0 / +178.2 ps
Hold slack func SS / TT / FF    +19.5 / +12.1 / +6.1 ps     +19.5 / +12.1 / +6.1 ps
Setup slack shift SS            +5,402.5 ps                 +5,402.5 ps
Output setup slack func SS      not recorded                +171.4 ps (coef_data[105])
Port skew clk_dsp SS / FF       7.2 / 8.3 ps                7.2 / 8.3 ps
Static drop VDD / VSS           1.69% / 1.55%               1.69% / 1.55%
Power, workload, TT             269.3 mW                    269.3 mW
Synthesized cells               97,952                      97,952
Die area                        55,647 um2 (no goal)        55,647 um2 (goal 55,648)
Router violations, DRC, LVS     0, 0, pass                  0, 0, pass
Coverage, lines / branches      99.9% / 98.9%               99.9% / 98.9%
Mutants, all / control          27 of 30 / 18 of 20         27 of 30 / 18 of 20
Record                          written (--record)          17 of 17 within 2%
Failed checks                   0                           0
==============================  ==========================  ==========================

The five mutant survivors are those of sign-off 03: the cross-fade and lanes
clock-gate enables stuck on, the exponent limit above 35 held off, the
constant 9 turned to 8 in the sequencer's word mapping, and the
exponent-update flag set in reset. Two further mutants of the draw were
proved equivalent by the check and replaced.

2. Unchecked or partly checked
==============================

Nothing failed. These were not judged, or judged in part, in both runs:

- frozen, rebuilt, levels and faults had nothing to judge: the configuration
  freezes nothing, lists no committed view and no planted fault, and the
  block holds no hardened block. The kit has no antenna rules.
- The DRC deck ran on 114 of the die's 567 windows, which sign-off draws,
  and 96,882 markers in 15 rules that stock blocks break too were not
  judged. The macros are black boxes with their LEF pins.
- The kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- The rtl check proved 17,252 of 18,666 registers' next states. The other
  1,414, in the butterflies' product registers, rest on 20,000 random cycles.
  Both equivalence checks hold scan_en and scan_mode at 0 and leave the
  scan outputs uncompared.
- Paths through the macros are estimates, because their timing view is
  typical only, and the power and drop take the macros' figures from the
  limits. Glitch power is left out.
