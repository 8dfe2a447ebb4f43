.. ----------------------------------------------------------------------------
.. r14_signoff.rst  Release 1.4 routes 01 to 09 and sign-offs 01 to 06
.. ----------------------------------------------------------------------------

==========================================================
Release 1.4: routes 01 to 09 and 1.4 sign-offs 01 to 06
==========================================================

Release 1.4 mends two faults of release 1.3's function, seen at the ports in
simulation at 2, 4 and 8 lanes (design review, DR-27 and DR-28), and is laid
out anew in the base's outline. Every run below was made in the main working
tree between commits 8034f60 and b8b8fb9 and the commit after it (routes 01
to 08, sign-offs 01 to 05), or at commit 1378c7a with the changes of the
commit after it (route 09, sign-off 06), at the pinned thread counts (flows at 8, sign-off at 15), with at most the
project checks or a second flow beside a sign-off run.

1. The faults and their mends
=============================

cdcs_crossfade stalled the pipeline behind its output and skid registers on
a registered copy of coef_ready. When beat 0 met coef_ready at 0, the cycle
after it stalled although the output had held no refused beat, so beat 1
came two edges after beat 0 and the step took 129 edges. A sink that raises
coef_ready one edge after coef_valid got one beat every second edge (255
edges a step). The stall register now takes coef_ready | ~coef_valid.

cdcs_cdc kept a request that waited behind a running update only as the
synchronized req, and copied the hclk snapshot only at the update's start.
A second hresetn cleared req and the waiting request with it, and a START
after it reloaded the snapshot before clk_dsp had copied it. The clk_dsp
side now copies the snapshot into registers of its own when it first sees
such a request (held), and keeps the request's owner, so only the update
whose req is still 1 at its commit raises ack. One more request, accepted
after a further hresetn, is queued with its snapshot left in hclk, and BUSY
includes the synchronized queued flag until it starts. The RTL assertion
``request seen while one is already queued`` marks the bound, and no run
fires it.

Both tests were run on the base's RTL with the new bench (13 runs then, 12
since):

.. code-block:: text

    [ready_after_valid] coef_ready following coef_valid within the cycle: step 16 of the fade to
        typical (first of its update) took 255 edges, beat 0 at E+1 and beat 127 at E+255,
        expected E+1 and E+128
    [ready_after_valid] coef_ready low at the edge at which beat 0 rises, then high: step 1 of the
        fade to mid_negative (first of its update) took 129 edges, ...
    [held_starts] one START held: the START of delay_quarter held behind mid_positive never ran,
        no COMMIT_WAIT within 28000 clk_dsp cycles of the commit of mid_positive (STATUS 00000018)
    [held_starts] the fade after the one to mid_positive carries the set of mid_negative, so the
        update to delay_quarter, requested before it, never ran

On the patched copy all runs pass at 4 lanes, and ready_beat0, held_starts
and the workload at 2 and 8 lanes. Four altered copies of the patched RTL
were run as a probe of the new tests: the old cross-fade alone fails
ready_beat0, the old crossing alone fails held_starts, and BUSY without the
queued flag fails held_starts and fires the assertion. Marking a queued
update as the owner whatever its req passes, because ack also needs req.

2. Why a new layout
===================

The held snapshot alone is 70 registers with a select each, beside the
snapshot register at the north edge. On base sign-off 01's layout 16 of the
230 clk_dsp spare flip-flops stand within 50 um of the snapshot registers'
centre and the seventieth nearest at 114 um, so a metal-only ECO would have
taken spares from across half the die and long wires at 667 ps. The change
was synthesized and laid out again with the base's flow and settings.

3. Routes and sign-offs
=======================

The runs in order are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Change
     - Result
   * - 1.4 route 01
     - the patches with version 0x03
     - sign-off's layout groups (``--only``, frozen not run for want of the
       base's DEF in the build): setup +19.4 ps at SS, hold +6.5 ps at FF
   * - 1.4 route 02, 1.4 sign-off 01
     - version 0x04 (0x03 is the dry run's)
     - SIGNOFF FAIL on design alone: 13 bench runs, where the limits allow
       12. The beat-0 checks then joined ready_after_valid behind a clk_dsp
       reset. The spares' reach failed: an hclk register 27.2 um from the
       nearest hclk spare flip-flop (limit 24), with four hclk clusters
   * - 1.4 route 03, 1.4 sign-off 02
     - up to six hclk clusters (``grade/g150_r14/settings.tcl``)
     - SIGNOFF PASS with ``--record``; reach passed (18.4 um). The skew
       plan failed: bank X4 and work buffer B1 at -44.7 ps at SS against
       -60 +- 15, the macro root having stopped at -47.2 ps after one
       BUFx2 delay buffer of 13 ps
   * - 1.4 route 04
     - a BUFx6f delay cell on the macro branch (``macro_delay_cell``)
     - macro mean -57.1 ps at SS and -38.3 ps at FF at the tree stage,
       about -50 and -34 ps after routing; bank X4 alone at -44.5 ps, 5.5 ps
       later than the mean
   * - 1.4 route 05
     - the func ECO upsizes a late macro's leaf buffer
     - X4's leaf went to BUFx24 and X4 stayed at -44.5 ps, so the leaf's
       size is not what delays it. Dropped
   * - 1.4 route 06, 1.4 sign-off 03
     - the func ECO moves a late macro's leaf beside the macro's clock pin
     - X4 at -46.3 ps, every macro inside the plan; SIGNOFF FAIL on
       electrical alone: the slew at four inputs of the scan-enable tree,
       0.3276 ns against 0.32 at SS. The ECO had also let legalization and
       timing repair act on the passing design, and 118 nets were routed
       again
   * - 1.4 route 07, 1.4 sign-off 04
     - the ECO moves only the leaves, with every other cell locked, and
       repairs only a failing design: 2 nets routed again
     - skew plan passed (X4 at -46.3 ps, least margin 1.3 ps at SS and
       9.7 ps at FF), and every project check with the hand-off set; SIGNOFF
       FAIL on electrical (the same four scan-enable inputs, so the slew
       comes from route 04's wiring, not from the ECO) and on slack (shift
       hold at FF -1.5 ps, eq_block_start to u_crossfade.block_start)
   * - 1.4 route 08
     - the six hclk clusters alone, as route 03: the BUFx6f delay cell and
       the leaf moves taken out (with route 03's settings and one more leaf
       move, B1 went from -44.7 to -43.4 ps, since its leaf's input wire is
       the long one)
     - routed DEF byte-identical to route 03's (MD5 8e42a5ed)
   * - 1.4 sign-off 05
     - ``--record`` on route 08, with 1.4 checks 05 beside it
     - SIGNOFF PASS, 29 checks, 23.4 minutes, largest process 20.0 GB:
       setup +31.6 ps, hold +6.0 ps, 279.3 mW, drop 1.15% / 1.32%, the
       scan-enable slew 318.7 ps at SS. 1.4 checks 05: every check passed but
       the skew plan (X4 and B1 at -44.7 ps at SS) and the hand-off set,
       which stops on the skew report
   * - 1.4 route 09
     - route 08's flow with a clock trim in the func ECO round
       (``clock_trim_cells`` in ``grade/g150_r14/settings.tcl``): the
       trunk's last buffer, clk_trunk_end, may take another threshold
       flavor of BUFx24, its outline and pins unchanged
     - every stage up to the func ECO as route 08 (101 gcell edges over
       the reserve at global route). The trim read the worst macro's
       margin to the plan at SS and FF as -0.3 ps for SLVT, 5.0 ps for
       LVT and 2.4 ps for RVT, and kept LVT; the func round then had
       nothing to repair (setup +23.4 ps at SS, hold +6.4 ps at FF, the
       flow's extraction). Routed DEF MD5 cb66a074
   * - 1.4 sign-off 06
     - ``--record`` on route 09, with 1.4 checks 06 beside it
     - SIGNOFF PASS, 29 checks, 24.0 minutes, largest process 20.4 GB:
       setup +31.6 ps, hold +6.0 ps, 279.3 mW, drop 1.15% / 1.32%, the
       scan-enable slew 318.7 ps at SS, as in sign-off 05. 1.4 checks 06:
       every check passed, the skew plan (macros -55.9 to -50.0 ps at SS
       and -43.6 to -36.6 ps at FF, least margin 5.0 ps), the skew-plan
       comparison with the base and the hand-off set included

The layouts of routes 04 to 07 took changes to the shared clock-tree and
ECO scripts, through parameters whose defaults kept the earlier layouts:
the base's routed DEF came out byte for byte (c02d3ef7) after each, and
release 1.0's and the grade's after route 07. Those changes were taken out
with route 08.

4. The clock trim of route 09
=============================

On route 08 the macros sat from -50.6 to -44.7 ps at SS, 11 ps later than
the plan's -60 on average, and from -41.8 to -34.8 ps at FF. The tree stage
had chosen the macro root (BUFx6f behind one BUFx2 delay buffer) for the
smaller of the two corners' misses, -48.2 ps at SS and -41.1 ps at FF on
estimated wires, because the branch scales from SS to FF unlike the
register tree. Routing then spread the 24 macros over 5.9 ps, and X4 and B1
ended 4 ps later than the mean. Routes 05 to 07 showed that moving or
sizing single leaves shifts one macro at a time and disturbs the wires
around it, scan enable included.

A uniform shift of the whole macro branch against the registers needs no
such change: the trunk's last buffer (clk_trunk_end) drives the register
tree alone, since the macro branch is tapped ahead of it, and the kit's
BUFx24 has the same outline and pins in SLVT, LVT and RVT. The shared ECO
script now takes a block setting, ``clock_trim_cells``; in the func round
it tries each flavor on the routed, extracted layout and keeps the one that
leaves the worst macro furthest inside the plan at SS and FF, before any
repair. Release 1.0, the grade and the base name no cell, and their routed
DEFs came out byte for byte with the new script (``md5sum -c
runs/layout_checksums.md5``: b1dc947c, 5fdf53a4, c02d3ef7).

LVT in place of SLVT moved the clk_dsp register mean from 303.0 to
308.3 ps at SS and from 208.3 to 210.0 ps at FF, and the macro offsets by
the same amounts. Port budgets count from the mean arrival, so the port
paths kept their slack, and hclk, which does not pass that buffer, stayed
at 291.7 ps (SS). The clk_dsp registers now arrive 16.6 ps after the hclk
registers at SS, where the tree stage aims at 10 ps; shift mode times the
paths between the two trees, and its worst hold stayed +6.4 ps at FF.

5. Results and what stays open
==============================

Release 1.4 is signed off on route 09 (1.4 sign-off 06), and every project
check passed on that layout (1.4 checks 06), the skew plan, its comparison
with the base and the hand-off set included. Its hand-off manifest is not
yet recorded from a clean build, and ``make signoff`` has not been run on a
clean clone of a commit with release 1.4.

The last lines of 1.4 sign-off 06:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 679 s
    PASS  slack        45 of 45 items passed, 694 s
    PASS  frozen       7 of 7 items passed, 495 s
    PASS  routing      6 of 6 items passed, 1403 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cdcs-r14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The skew-plan comparison of 1.4 checks 06:

.. code-block:: text

    clk_dsp ss insertion                  314.9    321.4    +6.5  <= 380       pass
    clk_dsp ss skew                        24.4     27.9    +3.5  <= 60        pass
    SS, 24 macros, bound -75 to -45 ps: base -61.6 to -49.6 (margin 4.6), 1.4 -55.9 to -50.0 (margin 5.0)
    FF, 24 macros, bound -50 to -20 ps: base -49.8 to -40.7 (margin 0.2), 1.4 -43.6 to -36.6 (margin 6.4)
    skew_plan: 64 figures, 0 outside the plan in 1.4

Route 08's skew report (1.4 checks 05), before the trim:

.. code-block:: text

    u_bank_memory.gen_bank_x[4] ss         -44.7 ps  -60 +- 15        FAIL
    u_work_memory.gen_buffer_b[1] ss       -44.7 ps  -60 +- 15        FAIL
    skew_report: 2 item(s) outside the plan
