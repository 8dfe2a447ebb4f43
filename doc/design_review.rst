.. ----------------------------------------------------------------------------
.. design_review.rst  Faults found in review and their cover
.. ----------------------------------------------------------------------------

=========================
Deodar-CDCS Design Review
=========================

1. Findings
===========

The architecture was reviewed against the requirements by working concrete
cases through it, and every fault below was shown with its failing case
before the design was changed. The table gives each fault, its severity, the
fix now in *Deodar-CDCS Specification* and *Deodar-CDCS Interface* (or the
reason for none), and the test or run that covers it. Rows DR-14 to DR-17
were found while the specification was written. Rows DR-18 to DR-23 come
from a second reading of the plan. Each holds for the plan's text, and each
was run as a directed test on the design. Only DR-23 failed there, and the
design was changed for it. The others had been settled in the specification
before the RTL was written. DR-24 comes from a reading of the plan of
revision 1.1. Its faults were settled in the ECO's scripts before the ECO
ran, and of them only the moved clock wire was also seen, on a first trial
that repaired after routing. DR-25 comes from a reading of the plan of the
1.50 GHz grade (release 1.2), with two faults found while it was carried
out. DR-26 comes from a reading of the plan of release 1.3, the ECO-ready
base, with four faults found while it was carried out. DR-27 and DR-28 were
seen at the ports of release 1.3 in simulation at 2, 4 and 8 lanes, and are
mended in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - In the last forward pass a butterfly makes points k and k + 1,024.
       Both lie in bank macro (k >> 1) mod 8, at addresses k >> 4 and
       (k >> 4) + 64, and the macro has one port and no write mask. At four
       lanes, butterflies k and k + 1 need two writes to one macro in the
       same cycle.
     - high
     - Butterflies run in pairs (k, k + 1), so they make whole words. The
       lower words are written at once and the upper words one cycle later
       from a holding register of LANES / 4 words, beside lower words that
       go to other macros.
     - model test: mapping, with the bank commit at 2, 4 and 8 lanes, and
       +test=workload, which compares every committed coefficient with the model
   * - DR-2
     - coef_ready falls for one cycle. The pipeline stalls a cycle later on
       the registered copy, and the macro, reading the held address again,
       replaces word n by word n + 1 before the read register takes it. A
       cycle model sends beats 0 to 6, 8, 8, 9.
     - high
     - The word that leaves the macros on the first stall cycle is caught
       in a holding register beside the read register, and the read resumes
       from it.
     - +test=stalls (coef_ready low for one cycle at every beat position,
       and toggling every cycle, with every step's 128 beats checked in
       order)
   * - DR-3
     - With a toggle handshake and separate resets, hresetn alone after one
       START clears req, and clk_dsp sees a change and fades a flat set from
       the reset values into the equalizer. rst_dsp_n alone during a START
       loses it with no error.
     - high
     - A four-phase level handshake, idle at 0 on both sides. Each domain's
       reset state crosses to the other. A START is refused while clk_dsp is
       in reset, and a clk_dsp reset aborts the update and drops coef_valid.
     - +test=reset_bus and +test=reset_dsp, in each cycle of a handshake
       and in mid-update, and +test=reset_both from a random state. No
       update may start without a START.
   * - DR-4
     - The registers reset synchronously, but the clock gates of the lanes,
       engine and cross-fade are closed during reset. The cross-fade sees no
       edge, so coef_valid keeps its power-up value, possibly 1, with random
       coef_data.
     - high
     - The synchronized reset is ORed into every clock gate's enable. The
       minimum reset length covers the synchronizer, the gate and one gated
       edge.
     - four-state simulation, in which no control output is unknown after
       reset, and +test=reset_both from a random state
   * - DR-5
     - hresetn through a two-flop synchronizer holds the registers in reset
       for two hclk edges after the bus manager has left reset. A write of
       CTRL.START in the first cycle gets OKAY and is lost.
     - medium
     - hresetn is released synchronously to hclk, as AMBA requires, and is
       used directly as the synchronous reset of the hclk domain.
     - +test=reset_bus (a write, then a read, in the first cycle after
       hresetn ends)
   * - DR-6
     - The window is flat, then a raised-cosine taper, then zero. One
       quadratic seed gives one phase curve. With delta0 = 1/100 turn,
       theta(250) is a whole turn and w = 1 where it must be 0. The sin/cos
       unit also gives cos theta, not (1 + cos theta) / 2.
     - medium
     - The point index is compared with the window registers, and w is
       forced to 1 or 0 outside the taper. The lane is seeded for the
       taper's linear phase, and a stage forms (1 + cos theta) / 2.
     - model test: window, against a double-precision window, and
       +test=windows at the shortest and longest window settings
   * - DR-7
     - A START during a fade, if accepted outright, commits over the bank
       being faded in. If held until the swap, the update takes at least
       16 x 128 + 12,244 cycles, over the limit.
     - medium
     - A START during a fade is accepted. Its synthesis runs during the
       fade, and only its commit waits for the swap, with COMMIT_WAIT set.
       The limit counts from a START with no fade in progress, and a START
       during a synthesis is refused and flagged.
     - +test=fade_start, with a START in mid-fade and one in
       mid-synthesis, and +test=workload, which measures update_cycles
   * - DR-8
     - The kit's macro model ORs every write into the stored word, so a pass
       reads the bits of the pass two before ORed with its own. The kit
       ships only an empty stub for fakeram7_128x64.
     - medium
     - The project's own model of each macro overwrites on a write, returns
       the old word on a read during a write and gives X when ce_in is low.
       Every RTL and netlist simulation uses it.
     - +test=workload (every pass writes over the data of the pass two
       before, and two updates in a row write over a full bank)
   * - DR-9
     - The first update after reset blends against a bank that was never
       written. In four-state simulation every coef_data bit is X, and in
       silicon step 16 equals the new set only if the difference does not
       saturate.
     - low
     - Step 16 selects the new set directly, and after a clk_dsp reset only
       step 16 is sent.
     - +test=reset_dsp and +test=reset_both (first update after each
       reset, checked against the model)
   * - DR-10
     - The macros alone draw 128 mW, 2.8 W/mm2 over a 186 x 242 um core and
       about 6 W/mm2 over the bank columns. Measured ASAP7 drops scale to
       about 5% to 11% over the banks with sources 40 to 50 um apart, against
       a limit of 3%.
     - high
     - The grid is sized from a drop analysis on the floorplan before the
       outline freeze. The bank columns get wider and denser M7 to M9
       straps, and the sources are points on every M9 strap at a 20 um
       pitch, where the parent must connect.
     - drop analysis at the floorplan, and the sign-off IR check at every
       sign-off run
   * - DR-11
     - The macro offset of -60 ps at SS is about -35 ps at FF (buffer delay
       ratio 0.56 to 0.61), outside a window of 15 ps around -60. Hold at a
       macro input at FF is then only about +2 ps, or -7 ps at the edge of
       the tolerance.
     - medium
     - The offsets are planned and reported per corner, -60 +/- 15 ps at SS
       and -35 +/- 15 ps at FF. One hold buffer is budgeted for each of the
       2,272 macro inputs, 1.6% of cell area.
     - skew report at SS and FF, and hold-buffer area report
   * - DR-12
     - If the four-lane count exceeds about 90,000 cells, the accepted value
       nearest 75,000 is two lanes, where an update takes about 23,500
       cycles.
     - medium
     - The counts at 2, 4 and 8 lanes are reported, and LANES stays at 4
       until the planned size is settled.
     - sizing record (cell counts from the first synthesis)
   * - DR-13
     - Once 21 ps of uncertainty, about 95 ps of derated clock-to-Q, 22 ps of
       setup and the 5% derate are taken, the recursion loop has about
       545 ps for logic, not 590 ps.
     - low
     - The budget is restated as 545 ps with the reset gate counted, and an
       adder of about eight logic levels at SS is required.
     - placement run (worst path through the lane recursion at SS)
   * - DR-14
     - The update time had two end points, the clk_dsp edge at which the
       last point is written into the bank and the first beat on the link.
       The first lies inside the block, so a testbench written from the
       ports cannot measure it, and the two counts differ by the six-cycle
       fade pipeline.
     - low
     - The update time ends at the first clk_dsp edge with coef_valid at 1,
       and the six cycles are in the budget (at most 12,252).
     - +test=workload (update_cycles)
   * - DR-15
     - With BUSY = req | ack, an hresetn during a synthesis clears req, so
       BUSY reads 0 while clk_dsp still runs the update. A START written
       next is accepted, and clk_dsp sees a new request edge in
       mid-synthesis. Either the running update ignores it, and its commit
       raises ack and sets DONE for a set made from the old dispersion, or
       the new snapshot replaces the old one between passes and the window
       of one setting is applied to the chirp of another.
     - high
     - The clk_dsp side holds a request that rises while an update runs
       until that update has committed, and then starts it with its own
       snapshot. The running update's request was dropped, so its commit
       raises no ack, and DONE belongs to the new update.
     - +test=reset_bus (hresetn in mid-synthesis, then a START in the
       first cycle after it, with both sets checked against the model)
   * - DR-16
     - Firmware reads DONE and writes START at once. BUSY still holds the
       acknowledge for a few hclk cycles after DONE, so the START is
       refused although no update runs.
     - low
     - None in the block. If the START were accepted before ack has fallen,
       clk_dsp would not see req fall, ack would stay high, and the new
       request would be reported done at once. Firmware must wait for
       BUSY = 0, and REFUSED_BUSY flags a START written too early.
     - +test=fade_start (a START in each hclk cycle after DONE until
       one is accepted)
   * - DR-17
     - The wait for eq_block_start had no defined first edge. A strobe
       sampled at the edge after the last beat's transfer is taken by the
       equalizer side and ignored by a cross-fade that enters its wait one
       edge later, so the step count of the two sides drifts by one and the
       fade runs a block late.
     - low
     - The wait begins at the first edge after the one at which the last
       beat transfers, and a strobe at that edge releases the next step.
     - +test=strobes (a strobe at the first edge after the last beat, and
       at later delays)
   * - DR-18
     - The plan compares the point index with a window that is flat, then
       tapers, then is zero. The time response of H(k) is centred on n = 0
       and wraps, so with a = 2^-14 bin +512 has its energy at t = -128
       (n = 1,920), where such a window is 0. The positive-frequency
       weights collapse, while a = 0, whose only tap is at n = 0, passes.
     - high
     - The window acts on the circular distance u = abs(t), and the lanes
       of the upper half count u down (specification, section 4.7).
     - model tests: delay_quarter against the unwindowed chirp (abs(H) 1.0000
       at bins +512 and -512), and rejection of a window on the index;
       +test=ready_after_valid and +test=reset_bus, which check
       delay_quarter's set beat by beat
   * - DR-19
     - The plan gives the coefficients no format and the banks and link no
       exponent. Two sets of block exponents 0 and 1 would be stored at
       scales that differ by 2, so the fade would blend unlike values. Read
       as Q1.15, H = 1.0 wraps to -32,768.
     - high
     - Every set is committed in signed Q1.14 whatever its exponent: the
       shift 19 - E removes the block exponent and the transform's scaling
       before rounding, and the result saturates (specification, section
       4.8, interface, section 6.1).
     - model tests: seven sets of exponents 7 to 13, one with a part at
       1.17, and rejection of a set committed with another set's exponent;
       +test=workload (fades between sets of exponents 12 and 13)
   * - DR-20
     - The plan stalls the pipeline on a registered copy of coef_ready. An
       equalizer that raises coef_ready only after it sees coef_valid then
       never gets beat 0, because the empty output register is never
       loaded, and the fade hangs.
     - high
     - The pipeline advances when the previous cycle's coef_ready was 1 or
       the output register is empty, so an empty output register always
       loads (interface, section 6.2).
     - +test=ready_after_valid
   * - DR-21
     - A strobe in the cycle whose edge takes the last beat of a step is
       seen by the unit one cycle later, after the step. The unit could
       start the next step while the equalizer still treats the set as
       incomplete at that strobe, and the equalizer would then use a
       mixture of two steps.
     - medium
     - A strobe sampled at or before the edge at which the last beat
       transfers is ignored. The wait begins at the next edge, and only a
       strobe sampled in it releases the next step (interface, section 7).
     - +test=strobes (one-cycle strobes from two edges before to two edges
       after the last beat's transfer, with and without stalls, and in every
       run a check that each step is released by a strobe in the wait)
   * - DR-22
     - A reset of one domain during the request. An hresetn during the
       capture would clear the snapshot while clk_dsp takes it, and a
       clk_dsp reset that clears the acknowledge before hclk sees it would
       leave a request that looks new after the release, so the aborted
       update would run.
     - high
     - The snapshot registers have no reset and load only when req and ack
       are both 0. The clk_dsp side starts an update only after it has seen
       the request low since its reset, and the hclk side drops req and sets
       ABORTED when it sees the clk_dsp reset state with no acknowledge
       (interface, sections 8.2 and 8.3).
     - +test=reset_bus (hresetn at each of the four edges after START,
       both sets checked beat by beat), +test=reset_dsp (rst_dsp_n across
       the synthesis and at every edge from 16 to 2 before the first beat,
       with no update afterwards). RTL simulation has no crossing delay, so
       a snapshot cleared synchronously by hresetn still passes the bench,
       and so does an arming flag kept through a clk_dsp reset of the
       minimum length. The first is excluded by the snapshot having no reset,
       and the second is shown by the handshake unit bench with a reset
       shorter than the minimum.
   * - DR-23
     - The reset synchronizer's flops clear asynchronously, so the
       synchronized reset asserted between clock edges and reached
       synchronous reset inputs and clock-gate enables unaligned. At the
       edge that loads a step's last beat, part of a register could take the
       reset, or go metastable. Timing covers only the synchronizer's
       clocked release, and RTL simulation shows no spread.
     - high
     - Two plain clk_dsp flops follow the synchronizer, so the reset
       asserts at the second or third edge and releases at the fourth or
       fifth. The minimum reset length still holds (specification,
       sections 7.1 and 7.2). hresetn must assert synchronously to hclk
       (interface, section 2), so a system that asserts it asynchronously
       must synchronize it first.
     - make reset-sync (the reset changes only at a clock edge, 400 offsets;
       the former synchronizer fails it), +test=reset_dsp
   * - DR-24
     - Revision 1.1 (rounding half to even at the pre-shifts, version field
       0x02) as a functional ECO on release 1.0's routed layout. A reading
       of the plan found five faults. A fresh synthesis of the whole patched
       copy need not match release 1.0's multipliers gate for gate, so
       equivalence is left undecided. The ECO's route can move clock wires,
       and the FF macro offset of -48.4 ps has 1.6 ps to its bound. The
       version constant is folded into the hrdata mux, so a change set of
       registers alone misses hrdata[9:8]. The plan gave no CI time. A
       frozen start as a router database cannot be read by sign-off, and a
       bound on rerouted nets breaks when the router moves neighbours.
     - medium
     - The reference netlist is release 1.0's synthesized netlist with the
       22 changed cones spliced in from the patched synthesis. The ECO
       repairs the new cones before its only detailed route and compares
       every clock net's wiring with release 1.0's. The change set names
       hrdata[8] and hrdata[9]. The README states the measured CI time. The
       frozen start is release 1.0's routed DEF, and rerouted nets are
       recorded without a bound.
     - make rounding-reference-equivalence (proved equal, ECO 01) and
       revision sign-off 01's equiv check; make rounding-compare (0 of 477
       clock nets changed) and make rounding-checks (skew plan before and
       after); make rounding-equivalence-fails (release 1.0's netlist
       differs at hrdata[8] and hrdata[9]); CI on a clean clone (README);
       revision sign-off 01's frozen check (7 of 7), repeated from a clean
       clone by revision sign-off 03 with the same figures
   * - DR-25
     - The 1.50 GHz grade (clk_dsp at 667 ps) of revision 1.1, laid out anew
       in the same outline. A reading of the plan found five faults: a
       locked bench with no way to answer a survivor at a release, and
       latencies that the bench fixes; revision 1.1's rebuild left
       unguarded, and grade files that release 1.0's rules or revision
       1.1's copy would read; a drop-in check that compares signal pins
       only, not the supply grid that the top connects to; no way to finish
       if 667 ps is missed after three attempts; and a flow that solves the
       die from the netlist, against a frozen outline. Carrying the plan out
       found two more: the constraints held 709 ps in the reset and crossing
       bounds as well as in the clock, and repair could hang a functional
       load on a scan_out driver, which the views cannot cut.
     - medium
     - The grade's RTL is revision 1.1's, unchanged, because the trial left
       no endpoint failing; its bench is revision 1.1's, and a survivor
       would be answered by a patch of the grade's own that only adds runs,
       checks or assertions. The grade lives in ``grade/g150/`` and its copy
       of revision 1.1's copy; nothing under ``rtl/`` changed, and release
       1.0's and revision 1.1's routed DEFs are compared with their recorded
       checksums, and both hand-off sets with their recorded manifests. The
       frozen check of the grade keeps M8, V8 and M9, and its feed points
       are compared with revision 1.1's. Misses after three attempts would
       be listed in signoff/pending with their best figures. The floorplan
       takes a frozen die from the block setup, with a cell-area budget.
       The constraints take the period from the grade's setup in all four
       places, and the clock tree stage gives each scan_out port a buffer of
       its own where repair shared it.
     - grade sign-off 01's mutants check (the survivors of revision 1.1,
       no new one) and bench; make layout-checksums and make
       handoff-manifests in make signoff (layout-checksums-fails and
       handoff-manifests-fails in CI); grade sign-off 01's frozen check
       (ports, pins, pin order, outline, M8, V8, M9: 0 changes) and make
       g150-sources; grade sign-off 01 met 667 ps at the first attempt, so
       the item 7 route was not taken; the floorplan log of the grade
       ("die solved from the cells ... frozen die") and sign-off's outline
       goal; grade sign-off 01's sdc and slack checks at 667 ps and the
       grade's views (make g150-checks), which failed on scan_out[1] before
       the buffer (grade route 01)
   * - DR-26
     - The ECO-ready base of the 1.50 GHz grade (release 1.3), with spare
       cells, and a metal-only ECO flow proved by a dry run. A reading of
       the plan found five faults: a dry run whose ID and DONE changes fail
       the locked bench, and a judged set that leaves out the reset,
       crossing and RTL checks that its cones can break; a spare clock gate
       that the held clock wires cannot connect, no spare gates for a
       flip-flop's recirculation or reset, and no spares to mend hold;
       guards on release 1.2's DEF and hand-off set that were never
       recorded; a cell-area budget that counts the spares twice; and
       clusters in the channel corners that are already over the router's
       reserve. Carrying the plan out found four more: the skew plan's
       comparison took a row whose label holds a sink count as a new row
       once the spare flip-flops joined the hclk tree; a new cone that takes
       over a register's D net also took the logic that shares it; a spare
       gate drove 23.3 fF on a 62 um net against its 23.04 fF limit; and a
       version tie cell left with no load counts as a removed cell.
     - medium
     - The dry run has its own model and bench patches, which change only
       the ID value and DONE's timing, and is judged by the whole run of its
       configuration and by the four-state, reset, scan and skew-plan checks
       on its layout (specification, section 13.7). Each cluster has no
       clock gate, one AO32 for each of its two spare flip-flops'
       recirculation and reset, and four delay cells near the macros, two
       elsewhere (section 13.3). Release 1.2's routed DEF and hand-off set
       were recorded from a clean rebuild of v1.2 before any grade file
       changed. The floorplan keeps the logic's budget of 15,930 um2 and
       the spares are judged at placement (section 13.5). The clusters are
       moved off the crowded channel columns (section 13.4). The skew plan
       matches a row whatever its count. A D net that loads other logic
       stays with it, and the register's D pin gets a net of its own. Spare
       gates are placed with their output net weighted three times, and a
       net over 40 um takes a spare BUFx4. A replaced tie cell keeps its net
       with no load.
     - dry sign-off 02 (SIGNOFF PASS, bench, equiv, rtl, crossings) and make
       dry-checks; base sign-off 01's clock_tree and electrical checks and
       the dry run's hold repair by a spare delay cell (dry run 01); make
       layout-checksums and make handoff-manifests in make signoff
       (layout-checksums-fails and handoff-manifests-fails in CI);
       make check-floorplan on the base (63.06% placed, base checks 01);
       make base-reach and base-reach-fails (a cluster removed); make
       base-skew-plan (base checks 01, 64 figures); dry sign-off 01, which
       failed equiv and rtl on the shared D net, electrical on the 23.3 fF
       and goals on the removed tie cell, and dry sign-off 02, which passed
       after the fixes
   * - DR-27
     - Beat 0 of a step is on the link at edge E with coef_ready at 0, and
       coef_ready is 1 from E + 1 on. The pipeline stalls at E + 1 on the
       registered coef_ready although the output held no beat that was
       refused, so beat 1 transfers at E + 3 and the step takes 129 edges.
       With coef_ready equal to coef_valid one edge late, every beat is
       followed by an idle edge and a step takes about 255 edges. The mend
       of DR-20 stopped the hang but kept this stall.
     - high
     - The stall register is loaded with coef_ready | ~coef_valid, so the
       pipeline stalls only in a cycle after one in which a beat was offered
       and not taken (specification, sections 3.5 and 14).
     - +test=ready_after_valid, whose second part (also run alone as
       +test=ready_beat0) times every step of four fades under both ready
       patterns, the first step of an update and steps released by the
       strobe, to 128 consecutive edges, and which fails on release 1.3's
       RTL (make r14-bench-fails)
   * - DR-28
     - An update runs after hresetn, and a START accepted then is held
       behind it. A second hresetn clears req, and the clk_dsp side, which
       kept the held request only as the synchronized req, drops it: the
       update never runs and neither DONE nor ABORTED is set. A START after
       the second hresetn reloads the hclk snapshot before clk_dsp has
       copied it, so one update runs with the later setting.
     - high
     - The clk_dsp side copies the snapshot of a request that must wait
       when it first sees it, and keeps the request and its owner in
       registers of its own. A START accepted after a further hresetn is
       queued with its snapshot in hclk, and BUSY reads 1 until it starts,
       so a START beyond those two is refused with REFUSED_BUSY
       (specification, sections 7.3 and 14, interface, section 8.3).
     - +test=held_starts (inputs A and B and the bound, each set checked
       beat by beat), which fails on release 1.3's RTL (make
       r14-bench-fails)
