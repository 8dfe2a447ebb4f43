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
were found while the specification was written.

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
