.. ----------------------------------------------------------------------------
.. signoff_09.rst  One clean call of make signoff with all five configurations
.. ----------------------------------------------------------------------------

=============================================================================
Sign-off 09: one clean call for 1.0, 1.1, 1.2, the base and the dry run
=============================================================================

Sign-off 09 is one call of ``make signoff HANDOFF_RUN=signoff_09`` in a
fresh clone of commit 400fec3 with an empty build folder, under GNU time,
with nothing else running on the machine (15 cores, 47 GB) but for editing
of documents. In it, the five whole sign-off runs are sign-off 09 (release
1.0), revision sign-off 06 (revision 1.1), grade sign-off 04 (release 1.2),
base sign-off 02 (the base, release 1.3) and dry sign-off 03 (the dry run).
Base release run 01 ran on the same build after it (below).

A first call, in a fresh clone of commit b58adb3, was stopped after its
first phase: its ``earlier`` stage failed. It ran beside the dry run's
checks, both calls of make checked revision 1.1's copy stamp at once
through one shared temporary file, one compared that file while the other
was still writing it, took the stamp for changed and rebuilt the copy, which
lost revision 1.1's hand-off set (``mv: cannot stat
'build/flow/stamps/revcopy.md5.new'`` and ``build/rounding/src/build/handoff/MANIFEST
is missing``). Commit 400fec3 gives each call a temporary file of its own,
and this call was then started from the beginning.

Result
======

Exit status 0 after 8,984 s (149.7 minutes; GNU time 2:29:44, largest
single process 20.5 GB), peak memory in use on the machine 30.6 GB of
47.2 GB. The summary (``build/signoff_logs``):

::

    signoff: copies status 0, 2 s
    signoff: flow-1.0 status 0, 260 s
    signoff: flow-1.2 status 0, 262 s
    signoff: flow-base status 0, 230 s
    signoff: eco-1.1 status 0, 154 s
    signoff: eco-dry status 0, 253 s
    signoff: checks-1.0 status 0, 188 s
    signoff:   signoff 1.0: all 9 checks passed
    signoff: checks-1.1 status 0, 218 s
    signoff:   signoff 1.1: all 4 checks passed
    signoff: checks-1.2 status 0, 198 s
    signoff:   signoff 1.2: all 2 checks passed
    signoff: checks-base status 0, 256 s
    signoff:   signoff base: all 4 checks passed
    signoff: checks-dry status 0, 25 s
    signoff:   signoff dry run: all 1 checks passed
    signoff: earlier status 0, 70 s
    signoff:   earlier layouts: all 2 checks passed
    signoff: run-1.0 status 0, 1259 s
    signoff:   SIGNOFF PASS cdcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: run-1.1 status 0, 1546 s
    signoff:   SIGNOFF PASS cdcs-rounding: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: run-1.2 status 0, 1845 s
    signoff:   SIGNOFF PASS cdcs-g150: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: run-base status 0, 1478 s
    signoff:   SIGNOFF PASS cdcs-g150-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: run-dry status 0, 1725 s
    signoff:   SIGNOFF PASS cdcs-dry-run: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 2 slots, sign-off runs at 15 cores, wall time 8983 s, peak memory in use 30.6 GB of 47.2 GB at 3426 s (1794 samples)
    signoff: every stage passed

(The summary also shows one recipe line of release 1.0's scan check, which
its pattern takes for a FAIL line; the check passed.)

Phase 1 (the three flows, the two ECOs, every check, views, hand-off sets,
checksums and manifests) took 18.8 minutes; phase 2, the five whole
sign-off runs one after another, 130.9 minutes. Every run compared its
record with ``runs/signoff.csv``, the dry run's included.

- The base's checks: the feed points equal ``signoff/cdcs_sources.toml``;
  floorplan and keep-out, skew report, hold area, SLVT share, four-state
  reset, gated-clock rule, reset alignment, scan shift through every chain
  on the routed database, the routed netlist proved equal to the RTL, the
  views, views against flat timing and the hand-off set all passed; the
  skew plan against the grade's and the spares' reach passed.
- The dry run's checks: four-state reset, reset alignment, scan shift and
  the skew plan against the base (64 figures, none outside the plan).
- The four routed DEFs equal ``runs/layout_checksums.md5``: release 1.0,
  revision 1.1's ECO, release 1.2 and the base (c02d3ef7...). The four
  hand-off sets equal their manifests, 22 of 22 files each, the base's
  against the manifest first recorded from the working tree's hand-off set.
  ``runs/handoff_1_3.manifest`` was then recorded again from this build's
  hand-off set (run signoff_09, commit 400fec3), with the same sizes and
  checksums.
- The dry run's DEF came out byte-identical to dry run 01's (MD5 d50fb079...),
  with 54 nets rerouted and cells added, removed, resized and moved all 0.

Figures of the base and the dry run
===================================

Base sign-off 02 gave every figure of base sign-off 01 (102 figures), and
dry sign-off 03 every figure of dry sign-off 02, but the simulator's run
time. The main ones:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base sign-off 02
     - Dry sign-off 03
     - Grade sign-off 04 (1.2)
   * - Setup slack, SS func
     - +1.5 ps
     - +1.2 ps
     - +20.9 ps
   * - Setup slack, SS shift
     - +5,479.8 ps
     - +5,479.9 ps
     - +5,481.1 ps
   * - Hold slack, worst (FF func)
     - +4.2 ps
     - +4.1 ps
     - +5.1 ps
   * - Power at TT
     - 278.6 mW
     - 278.6 mW
     - 278.0 mW
   * - Static drop, worst rail
     - 2.27% (VSS)
     - 2.27% (VSS)
     - 1.60% (VDD)
   * - Cell area
     - 16,376.0 um2
     - 16,376.0 um2
     - 16,261.3 um2
   * - Placed cells
     - 107,309
     - 107,309
     - 106,254
   * - DRC violations
     - 0
     - 0
     - 0

Base release run 01
===================

Base release run 01 is ``make base-release``, that is ``signoff run -j 15
signoff/cdcs_g150_base.toml --release`` with its own output folder, on the
same build after the call above, with nothing beside it.

Exit status 0 after 1,939 s (32.3 minutes, largest process 19.6 GB). Its
report marks the run as a release run (``release: true``) with no check
left unrun. The last lines:

::

    PASS  routing      6 of 6 items passed, 1903 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cdcs-g150-base: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its rtl check notes, as every run of the grade's RTL does, that 1,333 of
58,843 compare points (the butterflies' product registers) rest on 20,000
random cycles and not on a full proof.
