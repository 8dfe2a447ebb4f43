.. ----------------------------------------------------------------------------
.. signoff_05.rst  Whole sign-off and release run of release 1.0
.. ----------------------------------------------------------------------------

==================================================
Sign-off 05 and release run 02: release 1.0
==================================================

Sign-off 05 is ``make signoff HANDOFF_RUN=signoff_05`` in a fresh clone of
commit cee4ae4 with an empty build folder and the locked limits beside it, at
the pinned eight threads, without ``--record``. Against sign-off 04 that
commit adds the testbench's check that coef_data holds between fades, the
gated-clock probes, the mutant proofs, the accuracy statement, the views in
both modes, the hand-off set and the datasheet. The RTL, constraints and
flow settings of the layout are unchanged, and the flow rebuilt route 04's
layout exactly (the same DEF, 4.5 minutes to GDS). The sign-off took
24 minutes. Release run 02 is ``signoff run signoff/cdcs.toml --release`` on
the same build, with its own output folder. It took 24 minutes.

The verdict lines of sign-off 05:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 81 s
    PASS  mutants      2 of 2 items passed, 380 s
    PASS  slack        45 of 45 items passed, 732 s
    PASS  routing      6 of 6 items passed, 1421 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cdcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The last lines of release run 02:

::

    PASS  mutants      2 of 2 items passed, 400 s
    PASS  routing      6 of 6 items passed, 1445 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cdcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run, with no check left unrun.

The project's own checks that ``make signoff`` runs after the sign-off passed
on the same build: floorplan and keep-out, skew plan (insertion 319.5 /
225.0 ps, skew 26.9 / 26.5 ps), hold-buffer area (0.82%), SLVT share
(11.1%), four-state reset, the gated-clock rule (lanes clock 0, 11,558 and 0
edges before START, in the update and after the fade), reset alignment, scan
shift, the equivalence of the routed netlist, the views and the hand-off set
(22 files, manifest of run signoff_05 and commit cee4ae4).

1. Figures
==========

Only the mutant figure moved. Every other item of the report reads as in
sign-off 04, so the record needed no renewal.

==============================  ==========================  ==========================
Figure                          Sign-off 04                 Sign-off 05, release 02
==============================  ==========================  ==========================
Setup slack func SS / TT / FF   +30.0 / +132.0 / +178.2 ps  +30.0 / +132.0 / +178.2 ps
Hold slack func SS / TT / FF    +19.5 / +12.1 / +6.1 ps     +19.5 / +12.1 / +6.1 ps
Setup slack shift SS            +5,402.5 ps                 +5,402.5 ps
Port skew clk_dsp SS / FF       7.2 / 8.3 ps                7.2 / 8.3 ps
Static drop VDD / VSS           1.69% / 1.55%               1.69% / 1.55%
Power, workload, TT             269.3 mW                    269.3 mW
Synthesized cells               97,952                      97,952
Die area                        55,647 um2 (goal 55,648)    55,647 um2 (goal 55,648)
Router violations, DRC, LVS     0, 0, pass                  0, 0, pass
Coverage, lines / branches      99.9% / 98.9%               99.9% / 98.9%
Mutants, all / control          27 of 30 / 18 of 20         28 of 30 / 18 of 20
RTL simulation of the bench     8.0 s                       11.4 s
Failed checks                   0                           0
==============================  ==========================  ==========================

The cross-fade gate held open (mutant 15) is now caught, because the
testbench checks that coef_data holds between fades. The survivors are
mutants 22, 30, 95 and 102 (``runs/mutants_04.rst``).

2. Unchecked or partly checked
==============================

Nothing failed. As in sign-off 04, frozen, rebuilt, levels and faults had
nothing to judge and the kit has no antenna rules. The DRC deck ran on 114 of
the die's 567 windows, the kit has no LVS deck, the rtl check left 1,414 of
18,666 registers' next states to 20,000 random cycles, and paths, power and
drop through the macros are estimates on their typical view.
