.. ----------------------------------------------------------------------------
.. signoff_10.rst  One clean call of make signoff with release 1.4, and 1.4's release run
.. ----------------------------------------------------------------------------

=========================================================================================
Sign-off 10: one clean call for 1.0, 1.2, the base and 1.4, and release 1.4's release run
=========================================================================================

Sign-off 10 is one call of ``make signoff HANDOFF_RUN=signoff_10`` in a
fresh clone of commit 34e33e1 with an empty build folder, with nothing else
running on the machine (15 cores, 47 GB) but for editing of documents and
two short comparisons of manifests. It builds release 1.0, the grade
(release 1.2), the base (release 1.3) and release 1.4 to GDS, runs every
configuration's project checks, and signs off three of them: sign-off 10
(release 1.0), base sign-off 03 (the base) and 1.4 sign-off 07 (release
1.4).

The clone stood in a folder where the sign-off command finds no locked
limits, so the lock check was not applicable in those three runs; every
other check judged as in the working tree. The clone was then moved, build
folder and all, on the same file system to a folder where the command
finds them, and 1.4 release run 01 ran there on the same build (below).

Result
======

Exit status 0 after 5,537 s (92.3 minutes), peak memory in use on the
machine 30.1 GB of 47.2 GB. The summary (``build/signoff_logs``):

::

    signoff: copies status 0, 3 s
    signoff: flow-1.0 status 0, 292 s
    signoff: flow-1.2 status 0, 307 s
    signoff: flow-base status 0, 294 s
    signoff: flow-1.4 status 0, 290 s
    signoff: checks-1.0 status 0, 239 s
    signoff:   signoff 1.0: all 9 checks passed
    signoff: checks-1.2 status 0, 248 s
    signoff:   signoff 1.2: all 2 checks passed
    signoff: checks-base status 0, 301 s
    signoff:   signoff base: all 4 checks passed
    signoff: checks-1.4 status 0, 311 s
    signoff:   signoff 1.4: all 4 checks passed
    signoff: earlier status 0, 57 s
    signoff:   earlier layouts: all 2 checks passed
    signoff: run-1.0 status 0, 1376 s
    signoff:   SIGNOFF PASS cdcs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: run-base status 0, 1392 s
    signoff:   SIGNOFF PASS cdcs-g150-base: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: run-1.4 status 0, 1252 s
    signoff:   SIGNOFF PASS cdcs-r14: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: 2 slots, sign-off runs at 15 cores, wall time 5537 s, peak memory in use 30.1 GB of 47.2 GB at 3908 s (1106 samples)
    signoff: every stage passed

(The summary also shows one recipe line of release 1.0's scan check, which
its pattern takes for a FAIL line; the check passed.)

Phase 1 (the four flows, every check, views, hand-off sets, checksums and
manifests) took 25.3 minutes; phase 2, the three whole sign-off runs one
after another, 67.0 minutes. Each run compared its record with
``runs/signoff.csv`` and passed it: release 1.0's 17 figures, the base's
19 and release 1.4's 19, the last against the rows of 1.4 sign-off 06.

- Release 1.4's checks: the feed points equal ``signoff/cdcs_sources.toml``;
  floorplan and keep-out, skew report, hold area, SLVT share, four-state
  reset, gated-clock rule, reset alignment, scan shift, routed equivalence,
  views, views against flat timing and the hand-off set passed; the skew
  plan against the base's (64 figures, none outside the plan; least margin
  5.0 ps at SS and 6.4 ps at FF) and the spares' reach passed.
- The four routed DEFs equal ``runs/layout_checksums.md5``, release 1.4's
  (cb66a074...) included, so the clean clone rebuilt 1.4 route 09 byte for
  byte. The hand-off sets of 1.0, 1.2 and the base equal their manifests,
  22 of 22 files each. ``runs/handoff_1_4.manifest`` was recorded from this
  build's hand-off set of release 1.4 (run signoff_10, commit 34e33e1),
  and the working tree's set of 1.4 checks 06 equals it, 22 of 22 files.

Figures of the three runs
=========================

Each run gave the figures of the working tree's run before it: sign-off 05
for release 1.0, base sign-off 01 and 1.4 sign-off 06.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Sign-off 10 (1.0)
     - Base sign-off 03
     - 1.4 sign-off 07
   * - Setup slack, worst
     - +30.0 ps
     - +1.5 ps
     - +31.6 ps
   * - Hold slack, worst
     - +6.1 ps
     - +4.2 ps
     - +6.0 ps
   * - Power at TT on the workload
     - 269.3 mW
     - 278.6 mW
     - 279.3 mW
   * - Standard-cell area
     - 16,151.7 um2
     - 16,376.0 um2
     - 16,574.3 um2
   * - Synthesized cells
     - 97,952
     - 97,963
     - 98,189
   * - Run time
     - 22.9 min
     - 23.2 min
     - 20.9 min

1.4 release run 01
==================

``make r14-release`` (``signoff run -j 15 signoff/cdcs_r14.toml --release``)
on sign-off 10's build, after the move, took 22.0 minutes with a largest
process of 20.9 GB. make found every stage of release 1.4 up to date, so
the run judged route 09's layout as built in the clean clone. It ended:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 364 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cdcs-r14: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report marks the run as a release run with no check left unrun, and
its figures equal those of 1.4 sign-off 06 and 07.
