.. ----------------------------------------------------------------------------
.. signoff_07.rst  Whole sign-off of 1.0, 1.1 and the 1.50 GHz grade, clean clone
.. ----------------------------------------------------------------------------

=====================================================================================
Sign-off 07, revision sign-off 04, grade sign-off 02 and grade release run 01
=====================================================================================

Sign-off 07 is ``make signoff HANDOFF_RUN=signoff_07`` in a fresh clone of
commit 9b1337b with an empty build folder and the locked limits beside it,
at the pinned thread counts, without ``--record``. That one make command:

1. checked the prerequisites;
2. rebuilt release 1.0 from its RTL, ran the whole sign-off of
   ``signoff/cdcs.toml`` (sign-off 07) and the project's nine checks on
   release 1.0's layout, its views and its hand-off set;
3. ran ``make -k rounding-signoff``: revision 1.1's patched copy, the
   reference netlist, the ECO on release 1.0's routed database, the whole
   sign-off of ``signoff/cdcs_rounding.toml`` (revision sign-off 04), the
   revision's proofs, model tests, checks, views and hand-off set;
4. compared both routed DEFs with ``runs/layout_checksums.md5`` and both
   hand-off sets with ``runs/handoff_1_0.manifest`` and
   ``runs/handoff_1_1.manifest`` (``make layout-checksums
   handoff-manifests``);
5. ran ``make -k g150-signoff``: the grade's copy, its flow from synthesis to
   GDS, the whole sign-off of ``signoff/cdcs_g150.toml`` (grade sign-off 02),
   the feed points against revision 1.1's, and every project check, the
   views and the hand-off set on the grade's layout.

1. The first call, and why it was repeated
==========================================

The first call in the clone ran with ``make ci`` of the same commit beside
it, in another clean clone. It ended with exit status 2 after 4,377 s:
sign-off 07's first run of release 1.0 ended in SIGNOFF PASS (29 passed) and
its nine checks passed, but the kernel killed the sign-off runs of revision
1.1 (after its equiv check) and of the grade (after its power check) for want
of memory ("Out of memory: Killed process ... (python3)", 12.0 GB and
14.9 GB resident). Every other step of that call ran and passed, each after
the failure before it: the revision's proofs, model tests (58 passed),
checks, views and hand-off set; both DEF checksums; both manifests (22 of 22
files equal each); the grade's flow, feed points, checks, views and hand-off
set. The grade's routed DEF came out byte-identical to grade route 02's (MD5
5fdf53a412a7...).

``make signoff HANDOFF_RUN=signoff_07`` was then called again in the same
clone with nothing beside it. Its content stamps found every stage up to
date, so it rebuilt nothing, and it ran the three whole sign-off runs and
every check again, and ended with exit status 0 after 4,668 s
(77.8 minutes). The figures below are from that second call.

2. Verdicts
===========

Last lines of sign-off 07 (release 1.0), record compared:

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cdcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff 1.0: all 9 checks passed

Last lines of revision sign-off 04 (release 1.1), record compared:

::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cdcs-rounding: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two earlier layouts and hand-off sets:

::

    build/route/final.def: OK
    build/rounding/eco/final.def: OK
    compare_manifests: release 1.0: 22 of 22 recorded files equal, 0 differ
    compare_manifests: revision 1.1: 22 of 22 recorded files equal, 0 differ

Last lines of grade sign-off 02 (release 1.2), record compared:

::

    PASS  frozen       7 of 7 items passed
    PASS  slack        45 of 45 items passed
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cdcs-g150: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its frozen items, against revision 1.1's ECO DEF: ports, pins, pin_order,
outline, layer/M8, layer/V8 and layer/M9, 0 changes each. Every figure of
grade sign-off 02 equals grade sign-off 01r's but the simulator's run time.

Grade release run 01 is ``signoff run signoff/cdcs_g150.toml --release`` on
the same build, with an output folder of its own:

::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cdcs-g150: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report marks the run as a release run, with no check left unrun. It took
24.5 minutes.

3. Project checks
=================

Release 1.0 (sign-off 07): floorplan and keep-out, skew plan, hold area
(0.82%), SLVT share (11.11%), four-state reset, gated-clock rule, reset
alignment, scan shift, routed equivalence, views and hand-off set: all 9
passed. Revision 1.1: model tests (58 passed), reference and routed netlists
EQUIVALENT to the patched RTL, hold area 0.82%, SLVT 11.18%, the skew plan
(64 figures, none outside), floorplan, scan shift, four-state reset, reset
alignment, views and hand-off set (22 files): all passed; the wiring of all
477 clock nets equals release 1.0's. The grade: feed points equal to
``signoff/cdcs_sources.toml``, floorplan and keep-out, skew plan (insertion
337.9 / 234.1 ps, skew 24.1 / 25.1 ps, macro offsets -52.2 to -48.3 ps at SS
and -41.3 to -36.3 ps at FF), hold area (1.21%), SLVT share (14.00%),
four-state reset, gated-clock rule, reset alignment, scan shift through all
16 chains on the routed database, routed netlist EQUIVALENT to the grade's
RTL, views and hand-off set (22 files): all passed. Each hand-off manifest
names run signoff_07 and commit 9b1337b.

4. Figures
==========

Every figure equals the one of the run named beside it, so no record needed
renewal.

==============================  ==========================  ==========================  ==========================
Figure                          1.0: sign-off 07            1.1: revision sign-off 04   1.2: grade sign-off 02
==============================  ==========================  ==========================  ==========================
clk_dsp period                  709 ps                      709 ps                      667 ps
Setup slack func SS / TT / FF   +30.0 / +132.0 / +178.2 ps  +33.2 / +135.8 / +178.4 ps  +20.9 / +109.1 / +147.7 ps
Hold slack func SS / TT / FF    +19.5 / +12.1 / +6.1 ps     +19.5 / +12.1 / +6.1 ps     +21.6 / +13.0 / +5.1 ps
Power, workload, TT             269.3 mW                    269.2 mW                    278.0 mW
Synthesized cells, cell area    97,952, 16,152 um2          98,023, 16,162 um2          98,311, 16,261 um2
Die area                        55,647 um2                  55,647 um2                  55,647 um2
Routed DEF, MD5                 b1dc947c...                 7b349b80...                 5fdf53a4...
==============================  ==========================  ==========================  ==========================
