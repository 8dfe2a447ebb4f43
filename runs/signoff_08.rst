.. ----------------------------------------------------------------------------
.. signoff_08.rst  One clean call of make signoff, timed, for 1.0, 1.1 and 1.2
.. ----------------------------------------------------------------------------

=============================================================================
Sign-off 08, revision sign-off 05 and grade sign-off 03: one clean call
=============================================================================

Sign-off 08 is one call of ``make signoff HANDOFF_RUN=signoff_08`` in a
fresh clone of commit 5560663 with an empty build folder, under GNU time,
with nothing else running on the machine (15 cores, 47 GB) but for editing
of documents. ``make signoff`` sampled the memory in use every 5 s.

Result
======

Exit status 0 after 5,177 s (86.3 minutes; GNU time 1:26:18, largest single
process 20.2 GB), peak memory in use on the machine 30.6 GB of 47.2 GB,
during the grade's sign-off run. The summary (``build/signoff_logs``):

::

    signoff: copies status 0, 2 s
    signoff: flow-1.0 status 0, 340 s
    signoff: flow-1.2 status 0, 346 s
    signoff: eco-1.1 status 0, 205 s
    signoff: checks-1.0 status 0, 239 s
    signoff:   signoff 1.0: all 9 checks passed
    signoff: checks-1.1 status 0, 275 s
    signoff:   signoff 1.1: all 4 checks passed
    signoff: checks-1.2 status 0, 265 s
    signoff:   signoff 1.2: all 2 checks passed
    signoff: earlier status 0, 61 s
    signoff:   earlier layouts: all 2 checks passed
    signoff: run-1.0 status 0, 1502 s
    signoff:   SIGNOFF PASS cdcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: run-1.1 status 0, 1310 s
    signoff:   SIGNOFF PASS cdcs-rounding: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: run-1.2 status 0, 1442 s
    signoff:   SIGNOFF PASS cdcs-g150: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 2 slots, sign-off runs at 15 cores, wall time 5177 s, peak memory in use 30.6 GB of 47.2 GB at 3422 s (1034 samples)
    signoff: every stage passed

(The summary also shows one recipe line of release 1.0's scan check, which
its pattern takes for a FAIL line; the check passed.)

Phase 1 (the flows, the ECO, every check, views, hand-off sets, checksums
and manifests) took 15.4 minutes; phase 2, the three whole sign-off runs
one after another, 70.9 minutes. All three runs compared their records.
The three routed DEFs equal ``runs/layout_checksums.md5`` and the three
hand-off sets their manifests (22 of 22 files each).

The grade's datasheet figures were then generated from this build's grade
sign-off 03 and revision sign-off 05 (``make g150-datasheet-figures
RUN='grade sign-off 03'``), and ``make handoff-manifests`` and the checksums
passed again after it.

An earlier call, with the sign-off runs at seven cores beside the other
stages, was stopped after 50 minutes: its first run took over 40 minutes,
and one run with the checks beside it reached 24 GB.

Projection for five configurations
==================================

Each further configuration adds one whole sign-off run, about 25 minutes
alone at 15 cores, and its flow or ECO and checks in phase 1, about 10
minutes at two stages at a time. With the base and the dry run, one call
would take about 86 + 2 x 25 + 2 x 6 = about 150 minutes, under three hours;
this is an estimate, not a measurement.
