.. ----------------------------------------------------------------------------
.. integration_g150.rst  Datasheet of the 1.50 GHz grade of cdcs for the DSP top
.. ----------------------------------------------------------------------------

==================================================
Deodar-CDCS Integration Datasheet, 1.50 GHz Grade
==================================================

1. Design
=========

The 1.50 GHz grade of Deodar-CDCS (block ``cdcs``, release 1.2) is revision
1.1's function with clk_dsp at 667 ps, laid out anew in revision 1.1's
outline (*Deodar-CDCS Specification*, section 12). It is a drop-in for
revision 1.1 at the DSP top: the same ports, pin shapes, pin order, outline,
keep-out and supply grid on M8 and M9 with the same feed points. This
datasheet gives what the top needs from the grade. Where a section of
*Deodar-CDCS Integration Datasheet* holds for the grade as written, it is
named and not repeated; every figure that depends on the layout is given
here from the grade's own layout.

The tables marked as generated below are written by ``make
g150-integration-tables`` from the grade's routed DEF, its views and its scan
stitching record, and name the run they were read from. The other figures
come from grade sign-off 01 and the project's checks on the same layout
(grade route 02 in the runs records).

2. Outline and Placement
========================

The outline, keep-out and orientations are those of the block's datasheet,
sections 2.1 to 2.3. The grade's outline, read from its own routed DEF, is
listed below (generated).

.. include:: g150/integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

Sign-off's frozen check found no change against revision 1.1's routed DEF in
the ports, the pin shapes, the pin order, the outline, and all that M8, V8
and M9 carry (grade sign-off 01).

3. Pins
=======

The pins are those of the block's datasheet, section 3, as listed below from
the grade's layout (generated).

.. include:: g150/integration_tables.rst
   :start-after: .. begin north
   :end-before: .. end north

.. include:: g150/integration_tables.rst
   :start-after: .. begin east
   :end-before: .. end east

.. include:: g150/integration_tables.rst
   :start-after: .. begin west
   :end-before: .. end west

.. include:: g150/integration_tables.rst
   :start-after: .. begin shapes
   :end-before: .. end shapes

The grade's LEF abstract agrees with its routed DEF in its size and every
pin shape, and closes the layers listed below (generated).

.. include:: g150/integration_tables.rst
   :start-after: .. begin abstract
   :end-before: .. end abstract

4. Supply
=========

The supply pins and the connection are those of the block's datasheet,
sections 4.1 and 4.2: the grade's straps on M8 and M9 equal revision 1.1's,
and its feed points equal ``signoff/cdcs_sources.toml`` (``make
g150-sources``). Its supply pins are listed below (generated).

.. include:: g150/integration_tables.rst
   :start-after: .. begin supply
   :end-before: .. end supply

The drop on the workload's power at TT (0.70 V), with the feed points as
ideal sources (grade sign-off 01), is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block's drop at TT
     - Limit for the whole path
     - Left to the top's grid
   * - VDD
     - 1.60% (11.2 mV)
     - 3% (21.0 mV)
     - 1.40% (9.8 mV)
   * - VSS
     - 1.51% (10.6 mV)
     - 3% (21.0 mV)
     - 1.49% (10.4 mV)

The grade draws 278.0 mW at TT on the workload, against 269.2 mW for
revision 1.1, so the top's grid must carry about 397 mA into the feed points
of each instance. Of that power, 228.6 mW is the macros'.

5. Clocks
=========

clk_dsp runs at 667 ps, hclk at 2,500 ps and clk_scan at 10,000 ps. The
trees are built as in the block's datasheet, section 5, to the grade's skew
plan (*Deodar-CDCS Specification*, section 12.4), whose offsets are those of
the 1.41 GHz block. The arrivals, midway between early and late and counted
from the edge at the clock pin, are listed below. The first two rows come
from grade sign-off 01's clocks check, the others from ``make skew-report``
on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - SS
     - FF
     - Limit
   * - clk_dsp mean arrival of the port budgets
     - 323.8 ps
     - 222.4 ps
     -
   * - hclk mean arrival of the port budgets
     - 315.8 ps
     - 192.5 ps
     -
   * - clk_dsp mean register arrival, skew report
     - 322.1 ps
     - 220.7 ps
     -
   * - clk_dsp insertion delay, latest register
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
   * - clk_dsp port registers against the mean, worst of 518
     - -5.1 ps
     - -9.8 ps
     - 0 +- 15 ps
   * - hclk port registers against the mean, worst of 166
     - -2.2 ps
     - -2.0 ps
     - 0 +- 15 ps

The top balances its clk_dsp sinks that exchange data with the grade against
the mean arrival of the port budgets, 323.8 ps at SS and 222.4 ps at FF after
the edge at the block's pin, and its AHB-Lite manager against hclk's, 315.8
ps and 192.5 ps. These are 14.6 ps and 6.5 ps later than revision 1.1's for
clk_dsp, so a top that swaps the grade in must balance its tree again.

6. Port Timing
==============

The budgets are those of the block's datasheet, section 6.1, in ps, with one
difference: rst_dsp_n is bounded at 667 ps, one clk_dsp period, from the pin
to the reset synchronizer, with no hold check. The grade's Liberty views
were written as the block's (section 6.2) from the grade's routed database;
the worst bit of each row is listed below (generated).

.. include:: g150/integration_tables.rst
   :start-after: .. begin timing
   :end-before: .. end timing

7. Resets and Scan
==================

The resets are those of the block's datasheet, section 7. The minimum of
12 ns on rst_dsp_n covers 17 clk_dsp edges at 667 ps and 4 hclk edges at any
phase. The scan chains are built as in the block's datasheet, section 8; the
grade's chains are listed below (generated).

.. include:: g150/integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

8. Estimates
============

Section 9 of the block's datasheet holds for the grade: every path through a
macro rests on the macros' typical-only view, and so do the drop and power
figures of the macros.
