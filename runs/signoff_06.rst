.. ----------------------------------------------------------------------------
.. signoff_06.rst  Whole sign-off and release runs of 1.0 and 1.1, clean clone
.. ----------------------------------------------------------------------------

=============================================================================
Sign-off 06, release run 03, revision sign-off 03 and revision release run 02
=============================================================================

Sign-off 06 is ``make signoff HANDOFF_RUN=signoff_06`` in a fresh clone of
commit e6ad82b with an empty build folder and the locked limits beside it, at
the pinned thread counts, without ``--record``. That one make command:

1. rebuilt release 1.0 from its RTL, ran the whole sign-off of
   ``signoff/cdcs.toml`` (sign-off 06) and the project's checks on release
   1.0's layout, its views and its hand-off set;
2. then ran ``make rounding-signoff``: the patched copy, its synthesis, the
   reference netlist of spliced cones, the ECO on release 1.0's routed
   database, the whole sign-off of ``signoff/cdcs_rounding.toml`` (revision
   sign-off 03), the revision's equivalence proofs, its model tests and the
   project's checks, views and hand-off set on the ECO layout.

It ended with exit status 0 after 61.3 minutes (log of the run, last line
``rc=0 elapsed=3680``). Release 1.0's routed DEF came out byte-identical to
the one signed off in sign-off 05 (MD5 b1dc947c...), and the ECO's routed DEF
byte-identical to ECO 01's (MD5 7b349b80...). The GDS files differ only as
the GDS writer's time stamps do.

Revision release run 02 is ``signoff run signoff/cdcs_rounding.toml
--release`` on the same build, with its own output folder, and release run
03 is ``signoff run signoff/cdcs.toml --release`` after it, on the same
build and with an output folder of its own.

1. Verdicts
===========

Last lines of sign-off 06 (release 1.0), with the record compared:

::

    PASS  routing      6 of 6 items passed, 1352 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cdcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Last lines of revision sign-off 03 (release 1.1), with the record compared:

::

    PASS  routing      6 of 6 items passed, 1402 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
            note: nets_rerouted = 460, with no bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cdcs-rounding: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check of revision sign-off 03, against release 1.0's routed DEF:

::

    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
    clock_tree 0 changes, placement 0 changes,
    listed: 0 frozen.except names that match no change

Last lines of revision release run 02:

::

    PASS  frozen       7 of 7 items passed, 456 s
            note: placement: frozen.except allows 98 changes
    PASS  routing      6 of 6 items passed, 1337 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
            note: nets_rerouted = 460, with no bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cdcs-rounding: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report marks the run as a release run, with no check left unrun. It took
22.7 minutes.

Last lines of release run 03 (release 1.0), 21.0 minutes, marked as a
release run with no check left unrun:

::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cdcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Project checks
=================

On release 1.0's layout (sign-off 06): floorplan and keep-out (27 of 27),
skew plan (insertion 319.5 / 225.0 ps, skew 26.9 / 26.5 ps at SS / FF),
hold-buffer area, SLVT share, four-state reset, the gated-clock rule, reset
alignment, scan shift, the equivalence of the routed netlist, the views and
the hand-off set (22 files, manifest of run signoff_06 and commit e6ad82b):
all passed.

On the ECO layout (``make rounding-checks`` inside ``make rounding-signoff``):

::

    hold_area: 1665 buffers, 132.5 um2 of 16161.5 um2, 0.82% (limit 7%) pass
    vt_share: 105275 cells, LVT 24853, RVT 68651, SLVT 11771, SLVT 11.18% (limit 25%) pass
    check-floorplan: 27 items pass
    scan-sim PASS
    fourstate PASS
    reset-sync PASS
    SS, 24 macros, bound -75 to -45 ps: 1.0 -57.4 to -53.8 (margin 8.8), 1.1 -57.4 to -53.8 (margin 8.8)
    FF, 24 macros, bound -50 to -20 ps: 1.0 -48.4 to -44.0 (margin 1.6), 1.1 -48.4 to -44.0 (margin 1.6)
    skew_plan: 64 figures, 0 outside the plan in 1.1
    check_handoff: 22 files, each view and netlist with exactly the 642 port bits of cdcs

The revision's proofs in the same run: the reference netlist and the ECO's
routed netlist each equal the patched RTL (both EQUIVALENT, exit 0, with
scan_en and scan_mode held at 0 and the 24 macros compared at their pins). The copy's model tests passed (58 passed).

3. Figures
==========

Every figure equals the one of the run named beside it, so neither record
needed renewal.

==============================  ==========================  ==========================
Figure                          1.0: sign-off 06            1.1: revision sign-off 03
==============================  ==========================  ==========================
Setup slack func SS / TT / FF   +30.0 / +132.0 / +178.2 ps  +33.2 / +135.8 / +178.4 ps
Hold slack func SS / TT / FF    +19.5 / +12.1 / +6.1 ps     +19.5 / +12.1 / +6.1 ps
Static drop VDD / VSS           1.69% / 1.55%               1.69% / 1.55%
Power, workload, TT             269.3 mW                    269.2 mW
Synthesized cells, cell area    97,952, 16,152 um2          98,023, 16,162 um2
Die area                        55,647 um2 (goal 55,648)    55,647 um2 (goal 55,648)
Bench error, any part / bin 0   not measured                1.40 / 0.048 LSB (goals 5, 1)
Cells added / removed           \-                          197 / 98 (goals 214, 121)
Cells resized / moved           \-                          0 / 0 (goals 0, 0)
Nets rerouted                   \-                          460 (no bound)
Coverage, lines / branches      99.9% / 98.9%               99.9% / 98.9%
Mutants, all / control          28 of 30 / 18 of 20         28 of 30 / 18 of 20
Failed checks                   0                           0
==============================  ==========================  ==========================

Sign-off 05 and revision sign-off 01 gave the same figures. The bench's
errors are the largest over the bench's runs (bench_max_coef_error_lsb,
bench_max_bin0_error_lsb); the bin 0 error of 0.048 LSB comes from the
saturating case in the extremes run, as in accuracy sweep 03.

4. Unchecked or partly checked
==============================

Nothing failed. Antenna had nothing to judge, because the kit has no antenna
rules; rebuilt, levels and faults had nothing to judge in either
configuration. The DRC deck ran on 114 of the die's 567 windows, the kit has
no LVS deck, the rtl check left 1,414 (1.0) and 1,381 (1.1) of 58,843
compare points to 20,000 random cycles, and paths, power and drop through
the macros are estimates on their typical view.
