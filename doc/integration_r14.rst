.. ----------------------------------------------------------------------------
.. integration_r14.rst  Datasheet of release 1.4
.. ----------------------------------------------------------------------------

=========================================
Deodar-CDCS Integration Datasheet, 1.4
=========================================

1. Design
=========

Release 1.4 (block ``cdcs``) is the ECO-ready base of the 1.50 GHz grade
with the coefficient link's stall and the STARTs held after hresetn mended,
laid out anew with the base's flow, settings and spare-cell clusters
(*Deodar-CDCS Specification*, section 14). It is a drop-in for release 1.3
at the DSP top: the same ports, pin shapes, pin order, outline, keep-out and
supply grid on M8 and M9 with the same feed points. The ID register reads
version 0x04. Where a section of *Deodar-CDCS Integration Datasheet, 1.50
GHz Grade* holds for release 1.4 as written, it is named and not repeated;
every figure that depends on the layout is given here from release 1.4's
own layout.

The tables marked as generated below are written by ``make
r14-integration-tables`` from release 1.4's routed DEF, its views and its
scan stitching record, and the drop, power and clock figures by ``make
r14-datasheet-figures`` from its whole sign-off run and its skew report;
each names the run it was read from (1.4 sign-off 06).

2. Outline and Placement
========================

The outline, keep-out and orientations are those of the block's datasheet,
sections 2.1 to 2.3. Release 1.4's outline, read from its own routed DEF,
is listed below (generated).

.. include:: g150_r14/integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

Sign-off's frozen check found no change against release 1.3's routed DEF in
the ports, the pin shapes, the pin order, the outline, and all that M8, V8
and M9 carry (1.4 sign-off 06).

3. Pins
=======

The pins are those of the block's datasheet, section 3, as listed below from
release 1.4's layout (generated).

.. include:: g150_r14/integration_tables.rst
   :start-after: .. begin north
   :end-before: .. end north

.. include:: g150_r14/integration_tables.rst
   :start-after: .. begin east
   :end-before: .. end east

.. include:: g150_r14/integration_tables.rst
   :start-after: .. begin west
   :end-before: .. end west

.. include:: g150_r14/integration_tables.rst
   :start-after: .. begin shapes
   :end-before: .. end shapes

Release 1.4's LEF abstract agrees with its routed DEF in its size and every
pin shape, and closes the layers listed below (generated).

.. include:: g150_r14/integration_tables.rst
   :start-after: .. begin abstract
   :end-before: .. end abstract

4. Supply
=========

The supply pins and the connection are those of the block's datasheet,
sections 4.1 and 4.2: release 1.4's straps on M8 and M9 equal release 1.3's,
and its feed points equal ``signoff/cdcs_sources.toml`` (``make
r14-sources``). Its supply pins are listed below (generated).

.. include:: g150_r14/integration_tables.rst
   :start-after: .. begin supply
   :end-before: .. end supply

The drop on the workload's power and the power are generated from release
1.4's whole sign-off run (``make r14-datasheet-figures``).

.. include:: g150_r14/datasheet_figures.rst
   :start-after: .. begin drop
   :end-before: .. end drop

.. include:: g150_r14/datasheet_figures.rst
   :start-after: .. begin power
   :end-before: .. end power

5. Clocks
=========

clk_dsp runs at 667 ps, hclk at 2,500 ps and clk_scan at 10,000 ps. The
trees are built to the grade's skew plan (*Deodar-CDCS Specification*,
section 12.4), with the spare flip-flops as ordinary sinks. The table below
is generated (``make r14-datasheet-figures``).

.. include:: g150_r14/datasheet_figures.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The top balances its clk_dsp sinks that exchange data with the block against
the mean arrival of the port budgets (the table's first row, counted from
the edge at the block's pin), and its AHB-Lite manager against hclk's (the
second row). These arrivals differ from release 1.3's, so a top that swaps
release 1.4 in must balance its tree again.

6. Port Timing
==============

The budgets are those of the block's datasheet, section 6.1, in ps, with one
difference: rst_dsp_n is bounded at 667 ps, one clk_dsp period, from the pin
to the reset synchronizer, with no hold check. Release 1.4's Liberty views
were written as the block's (section 6.2) from its routed database;
the worst bit of each row is listed below (generated).

.. include:: g150_r14/integration_tables.rst
   :start-after: .. begin timing
   :end-before: .. end timing

7. Resets and Scan
==================

The resets are those of the block's datasheet, section 7. The minimum of
12 ns on rst_dsp_n covers 17 clk_dsp edges at 667 ps and 4 hclk edges at any
phase. The scan chains are built as in the block's datasheet, section 8;
release 1.4's chains are listed below (generated). The spare flip-flops are in no
chain and are untested by scan.

.. include:: g150_r14/integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

8. Estimates
============

Section 9 of the block's datasheet holds for release 1.4: every path through a
macro rests on the macros' typical-only view, and so do the drop and power
figures of the macros.
