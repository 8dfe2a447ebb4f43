.. ----------------------------------------------------------------------------
.. skew_plan.rst  Scheduled clock offsets and their achieved values
.. ----------------------------------------------------------------------------

=============
1. Skew Plan
=============

clk_dsp enters on the north edge at the east side of the PLL keep-out, about
330 um of Manhattan distance from the farthest bank macro. A trunk of two
SLVT BUFx24 buffers on M6 and M7, at double width and spacing, runs from the
clock mux u_clock_mux_dsp to the centre of the macro area, and the register
tree is built below it with SLVT buffers. All offsets below are counted from
the mean clk_dsp arrival at the registers, taken midway between early and
late arrival, with macros and clock gates left out of the mean.

1.1 Scheduled offsets
---------------------

The plan has two scheduled offsets, listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 32 20 30

   * - Offset
     - Sinks
     - Value
     - Reason
   * - Macro early
     - Clock pins of all 24 macros (u_work_memory.gen_buffer_a/b[0..3],
       u_bank_memory.gen_bank_x/y[0..7])
     - -60 +- 15 ps at SS, -35 +- 15 ps at FF
     - A bank read carries 218 ps of access (240 ps with the 10% derate),
       the wire and the role select in one cycle. Clocking the macros early
       gives the read side about 60 ps. It also pays most of the macros'
       50 ps input hold at FF. The write side can afford it, because every
       macro input comes straight from a pin register beside the macro.
   * - None
     - Registers on coef_*, eq_block_start and the AHB-Lite ports
     - 0 +- 15 ps
     - Port budgets count from the mean arrival.

1.2 How the offset is built
---------------------------

The macros' clock pins are disconnected before the tree is built, so the tree
builder balances the registers alone. A root buffer is then tapped on the
trunk ahead of its last buffer, and the macros get a small tree of their own
below it. The root buffer and any delay buffers behind it are chosen for
the larger miss of the two corners, because the branch and the register tree
do not scale alike from SS to FF. Sized at SS alone, a root that met -60 ps
at SS left FF at about 0.85 of the SS value, outside its plan. A delay
buffer is added only while no corner is late. hclk gets 14 SLVT
buffers behind u_clock_mux_hclk so that its registers arrive with clk_dsp's,
because in mode shift both trees carry clk_scan, so the paths between the two
domains become paths of one clock. No scan chain crosses between them.

The tree stage sizes the branch on estimated wires, one buffer size at a
time, so the routed offsets can end near an edge of the plan. A block setup
may therefore name clock cells for a trim (``clock_trim_cells``): the func
repair round on the routed layout gives each named cell the threshold
flavor of the same outline and pins that leaves the worst macro furthest
inside the plan at both corners, before any repair, and no wire or cell
moves. Release 1.0, the grade and the base name none. Release 1.4 names the
trunk's last buffer, which drives the register tree and not the macro
branch (*Deodar-CDCS Specification*, section 14).

2. Achieved Values
==================

The table gives the values measured on the routed and extracted layout by
``make skew-report`` (``flow/skew_report.tcl``), at SS and FF. They come from
route 04 in the runs records (sign-off 03's layout).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Limit
   * - clk_dsp mean register arrival
     - 307.3 ps
     - 213.8 ps
     -
   * - clk_dsp insertion delay (latest register)
     - 319.5 ps
     - 225.0 ps
     - 380 ps
   * - clk_dsp skew among registers
     - 26.9 ps
     - 26.5 ps
     - 60 ps
   * - Macro offsets, 24 macros
     - -57.4 to -53.8 ps
     - -48.4 to -44.0 ps
     - -60 +- 15 (SS), -35 +- 15 (FF)
   * - clk_dsp port registers, worst of 518
     - -6.9 ps
     - +8.2 ps
     - 0 +- 15
   * - hclk port registers, worst of 166
     - -2.0 ps
     - -3.0 ps
     - 0 +- 15
   * - hclk skew
     - 3.1 ps
     - 4.4 ps
     -

Every offset is within its tolerance. The branch sits between the two plans:
3 to 6 ps late at SS and 9 to 13 ps early at FF, so neither corner is more
than 13 ps from its planned value.

3. Hold Buffers
===============

Hold buffers carry the instance names hold<N>, so ``make hold-area``
(``flow/hold_area.tcl``) can count them. Route 04 has 1,665 hold buffers with
132.5 um2, 0.82% of 16,151.7 um2 of standard cells (fill, taps and macros
excluded), against the budget of 7%. The plan had budgeted one buffer for
each macro input, about 1.6%.

4. The 1.50 GHz Grade
=====================

The grade (clk_dsp at 667 ps) keeps both scheduled offsets of section 1.1,
derived again at its period in *Deodar-CDCS Specification*, section 12.4:
the macros early by -60 +- 15 ps at SS and -35 +- 15 ps at FF for the
macro inputs' hold at FF, which the write side (+291.3 ps at SS with ideal
clocks in the grade trial) can afford, and the port registers at the mean.
No register gets an offset of its own. The tree is built as in section 1.2
from the grade's placement, with 15 buffers behind the hclk mux. The values
below were measured by ``make skew-report`` in the grade's copy on grade
route 02, the layout of grade sign-off 01.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Limit
   * - clk_dsp mean register arrival
     - 322.1 ps
     - 220.7 ps
     -
   * - clk_dsp insertion delay (latest register)
     - 337.9 ps
     - 234.1 ps
     - 380 ps
   * - clk_dsp skew among registers
     - 24.1 ps
     - 25.1 ps
     - 60 ps
   * - Macro offsets, 24 macros
     - -52.2 to -48.3 ps
     - -41.3 to -36.3 ps
     - -60 +- 15 (SS), -35 +- 15 (FF)
   * - clk_dsp port registers, worst of 518
     - -5.1 ps
     - -9.8 ps
     - 0 +- 15
   * - hclk port registers, worst of 166
     - -2.2 ps
     - -2.0 ps
     - 0 +- 15
   * - hclk skew
     - 2.9 ps
     - 3.0 ps
     -

Every offset is within its tolerance: the branch is 8 to 12 ps late at SS
and 1 to 6 ps early at FF. Hold at FF was closed with these offsets: 2,468
hold buffers with 196.7 um2, 1.21% of 16,261.3 um2 of standard cells, against
the budget of 7%, and sign-off's hold slack at FF is +5.1 ps.
