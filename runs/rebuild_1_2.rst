.. ----------------------------------------------------------------------------
.. rebuild_1_2.rst  Rebuild of v1.2 for the guards of release 1.2's layout
.. ----------------------------------------------------------------------------

=====================================
Rebuild of v1.2 (run rebuild_1_2)
=====================================

Before any file that the grade reads was edited for the ECO-ready base,
release 1.2 was rebuilt from a fresh clone of the commit tagged ``v1.2``
(2694313) with an empty build folder, at the pinned thread counts:

1. ``make g150-route``: revision 1.1's patched copy, the grade's copy and the
   grade's flow from synthesis to GDS. It took 4 min 40 s (GNU time, largest
   process 3.0 GB).
2. ``make -C build/g150/src BLOCK=grade/g150 handoff HANDOFF_RUN=rebuild_1_2``
   with the clone's git folder: the views and the grade's hand-off set,
   22 files, checked complete and against the RTL's ports
   (``check_handoff: 22 files, each view and netlist with exactly the 642
   port bits of cdcs``). Both steps together took 442 s.

Results
=======

* The grade's routed DEF has the MD5 5fdf53a412a7bd214c5402a910322535, the
  value that the README gives for release 1.2 (grade route 02, sign-off
  07). It is the third line of ``runs/layout_checksums.md5``.
* The hand-off set's manifest, with the GDS's dateless SHA-256 added by
  ``flow/compare_manifests.py --record``, is ``runs/handoff_1_2.manifest``
  (run rebuild_1_2, commit 2694313).
* ``make layout-checksums`` in the main tree then found all three DEFs equal
  to their checksums, and ``make handoff-manifests`` the grade's hand-off set
  of that tree equal to the new manifest (22 of 22 files).
* ``make layout-checksums-fails`` rejects each of the three DEFs with a
  changed die, and ``make handoff-manifests-fails`` rejects release 1.0's and
  release 1.2's manifests with one checksum changed and their GDS with one
  coordinate moved.
