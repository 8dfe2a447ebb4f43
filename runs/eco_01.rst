.. ----------------------------------------------------------------------------
.. eco_01.rst  Revision 1.1 as an ECO on release 1.0's layout
.. ----------------------------------------------------------------------------

============================================
ECO 01 and revision sign-off 01: release 1.1
============================================

ECO 01 takes the rounding change of *Deodar-CDCS Specification*, section 4.6,
into release 1.0's routed layout. It is ``make rounding-eco rounding-compare``
of commit 91c5bd5 on release 1.0's build (route 04's layout, rebuilt
unchanged). Commit 6fe2faf rebuilt the same ECO layout, with identical edits
and DEF. Revision sign-off 01 is ``signoff run signoff/cdcs_rounding.toml`` on
that build of commit 6fe2faf, at the pinned eight threads, and took
24 minutes. Revision sign-off 02 repeats it with ``--record``, which adds the
revision's rows to ``runs/signoff.csv``.

1. Change set
=============

The revision changes the pre-shift round bit of the four rounders in both
butterflies, and the ID register's version field. The registers whose next
state differs are the two round bits of point a (a_re_round_1, a_im_round_1)
and the lowest recoded digit of each of the four multiplicands
(digits_1[m][0] and digits_1[m][12], whose carry is the round bit), 10 in
each butterfly. The version constant is folded into the read mux, so the
cones of the output ports hrdata[8] and hrdata[9] change too. The 22
endpoints are listed in ``eco/rounding/change_set.txt``.

Equivalence confirms the set. The reference netlist, which is release 1.0's
synthesized netlist with only these 22 cones replaced, is proved equal to the
patched RTL (``make rounding-reference-equivalence``, exit 0 in 36 s), so no
other register or output changed. Release 1.0's netlist is proved different
from the patched RTL at hrdata[8] and hrdata[9] (``make
rounding-equivalence-fails``, exit 1). The checker stops at the first
differing points, so it does not show that each of the 20 registers differs
on its own.

2. Estimate
===========

The splice of the cones (``eco/splice_cones.py``) runs before any layout
stage and fixes the count. The 22 cones of the patched synthesis hold 170
cells once buffer chains are bypassed, with 57 start points, all registers
and ports of release 1.0. Their release 1.0 counterparts leave 99 gates with
no load. Placement locks every cell of release 1.0 and repair may change only
new cells, so none is resized or moved. Repair of the new paths was allowed
up to two cells for each of the 22 endpoints, and release 1.0's layout may
hold one hold or repair buffer on each dead path.

The estimate gives the bounds in the revision's goals, shown below. No bound
could be derived for rerouted nets, because the router also rips up
neighbours of the new wires.

=================  ================================  =========
Figure             Estimate                          Bound
=================  ================================  =========
cells_added        170 + 2 x 22                      214
cells_removed      99 + 1 x 22                       121
cells_resized      none                              0
cells_moved        none                              0
nets_rerouted      not derived                       recorded
=================  ================================  =========

3. Stages
=========

Each stage writes its own database under ``build/rounding/eco``.

1. Netlist (``eco/rounding_netlist.tcl``). The new cells go in under the
   prefix eco_rounding. A new root drives the net that the old root drove, so
   hold and port buffers behind it stay. Dead cells are removed from each cut
   root back to the registers. New cells start at the centre of their placed
   neighbours, and detailed placement moves them alone. Repair on estimated
   wires, with a 25 ps setup margin, sizes and buffers the new cones with
   every release 1.0 cell held. Then only the nets of new cells, the nets
   whose driver changed and the nets that lost a removed cell's pin (317
   nets) are routed again, in one incremental route.
2. Repair in shift, then in func (``eco/rounding_repair.tcl``). Both found
   no violation on the extracted layout and left it unchanged.
3. Fill and GDS (``eco/rounding_finish.tcl``).

The first trial repaired after routing. There the router moved one clock
leaf wire (clknet_leaf_14__020736_) to make room for repair buffers, and the
comparison failed. Moving the repair ahead of the only detailed route kept
every clock wire. The splice also showed that release 1.0's layout had merged
or removed three of the 99 dead gates (_164097_, _164288_ and _168032_), and
that two of its repair buffers lay on dead paths. The ECO removes what is
dead in the layout, which is 98 cells.

4. Before and after
===================

The counts below come from ``eco/compare_layouts.py`` on the two routed DEFs
and from revision sign-off 01's frozen check. They agree, apart from the
rerouted nets, which the comparison counts only among nets of release 1.0
(211, with 175 new nets).

=========================  =============  ===============
Figure                     Estimate       ECO 01
=========================  =============  ===============
cells_added                <= 214         197
cells_removed              <= 121         98
cells_resized              0              0
cells_moved                0              0
nets_rerouted              not bounded    460
clock nets changed         0              0 of 477
fillers laid again         \-             1,348 removed, 1,014 added
=========================  =============  ===============

Of the 197 added cells, 162 belong to the new cones and 35 came from repair
(24 buffers, 11 remapped gates). The frozen check passed on ports, pins,
pin order, outline, clock tree, netlist and placement, with the 98 removed
cells as its only exceptions (``signoff/cdcs_rounding_frozen.toml``,
generated by ``eco/frozen_except.py``).

The sign-off figures of revision sign-off 01 are given beside sign-off 05 of
release 1.0.

==============================  ==========================  ==========================
Figure                          1.0 (sign-off 05)           1.1 (revision sign-off 01)
==============================  ==========================  ==========================
Setup func SS / TT / FF (ps)    +30.0 / +132.0 / +178.2     +33.2 / +135.8 / +178.4
Hold func SS / TT / FF (ps)     +19.5 / +12.1 / +6.1        +19.5 / +12.1 / +6.1
Setup shift SS (ps)             +5,402.5                    +5,407.1
Synthesized cells               97,952                      98,023
Cell area (um2)                 16,151.7                    16,161.5
Power (mW)                      269.3                       269.2
Drop (% of VDD)                 1.69                        1.69
Coefficient error (LSB)         not measured                1.40
Error at bin 0 (LSB)            not measured                0.05
Mutants, all / control          28/30, 18/20                28/30, 18/20
==============================  ==========================  ==========================

Setup improved because release 1.0's worst path, into the butterfly partial
products, runs through gates that the new cones replaced. The new round bits
cost setup on their own paths: the worst one, from butterfly_b to
digits_1[1][0], read -88.8 ps at SS before repair on an earlier trial, and
repair with SLVT gates brought it above the margin. The new cells are 91
SLVT of the 99 net added (SLVT share 11.11% to 11.18%).

The project's checks on the ECO layout (``make rounding-checks``) passed. The
skew plan is unchanged except for one SS macro offset that moved by 0.1 ps.
The FF macro offsets still run from -48.4 to -44.0 ps against the -50 ps
bound. Hold-buffer area stays at 0.82%, the floorplan and keep-out checks
pass 27 of 27, scan shift passes through all 16 chains, and the four-state
reset and reset alignment pass. The views and the hand-off set of 1.1 are
built from the ECO layout, and ``check_handoff.py`` passes on them. Figures
from the flow's hand-off reports differ from sign-off's by up to 6 ps, as in
release 1.0.

5. Verdict
==========

Revision sign-off 01 passed 29 checks, with antenna, rebuilt, levels and
faults not applicable. Its only failure was record, because
``runs/signoff.csv`` had no row for cdcs-rounding yet:

::

    PASS  frozen       7 of 7 items passed, 353 s
    PASS  slack        45 of 45 items passed, 523 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL cdcs-rounding (not signed off): 29 passed; failed: record;
      not applicable: antenna, rebuilt, levels, faults

Revision sign-off 02, on the same build with ``--record``, ended in SIGNOFF
PASS and wrote the revision's 17 rows into ``runs/signoff.csv``:

::

    PASS  goals        9 of 9 items passed, 0 s
            note: nets_rerouted = 460, with no bound
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cdcs-rounding: 29 passed; not applicable: antenna, rebuilt,
      levels, faults, record

``make signoff`` of both configurations from a fresh clone of commit
e6ad82b then ended in SIGNOFF PASS for both, with both records compared:
sign-off 06 for release 1.0 (29 passed) and revision sign-off 03 (30 passed),
and revision release run 02 on that build ended in SIGNOFF PASS with 30 checks passed and nothing unrun
(``runs/signoff_06.rst``). The ECO rebuilt there gave the same routed DEF
and the same figures as ECO 01.
