.. ----------------------------------------------------------------------------
.. base_signoff_01.rst  Whole sign-off and project checks of the ECO-ready base
.. ----------------------------------------------------------------------------

=====================================================
Base sign-off 01: SIGNOFF PASS, every project check
=====================================================

The layout is base trial 01's, routed again after the tie nets were renamed
(the commit after 3a40fef), in the main working tree. Three runs were made
on it at the pinned thread counts, with nothing else but editing and two
short simulation and routing jobs of four threads beside them:

- base sign-off 00: ``signoff run -j 15 signoff/cdcs_g150_base.toml``. Every
  check passed but ``record``, since ``runs/signoff.csv`` had no row for
  cdcs-g150-base (SIGNOFF FAIL, 28.4 min).
- base sign-off 01: the same with ``--record``, which wrote the row:
  SIGNOFF PASS with 29 checks passed and antenna, rebuilt, levels, faults
  and record not applicable (31.4 min, largest process 17.2 GB).
- base checks 01: ``make base-sources base-checks base-skew-plan base-reach``
  (``HANDOFF_RUN=base_checks_01``), then ``make base-skew-plan`` once more
  after the fix below.

Figures against release 1.2
===========================

Release 1.2's figures are its recorded sign-off figures (``runs/signoff.csv``)
and the grade's checks and reports of grade route 02. The base's come from
base sign-off 01 and base checks 01.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base
     - Release 1.2
     - Source
   * - Setup slack, worst corner and mode
     - +1.5 ps (SS, func)
     - +20.9 ps
     - slack check
   * - Hold slack, worst corner and mode
     - +4.2 ps (FF, func)
     - +5.1 ps
     - slack check
   * - Power at TT on the workload
     - 278.6 mW
     - 278.0 mW
     - power check
   * - Static drop VDD / VSS at TT
     - 1.75% / 2.27%
     - 1.60% / 1.51%
     - ir check (limit 3%)
   * - Standard-cell area
     - 16,376.0 um2
     - 16,261.3 um2
     - sign-off figures
   * - Placed utilization
     - 63.06%
     - 62.57%
     - floorplan check
   * - Hold buffers
     - 0.77%
     - 1.21%
     - hold-area check
   * - SLVT share
     - 7.88%
     - 14.00%
     - SLVT check
   * - gcell edges over the router's reserve
     - 141
     - 97
     - global route log (base trial 01)
   * - clk_dsp insertion / skew, SS
     - 314.9 / 24.4 ps
     - 337.9 / 24.1 ps
     - skew report
   * - clk_dsp insertion / skew, FF
     - 216.9 / 18.7 ps
     - 234.1 / 25.1 ps
     - skew report
   * - Macro offsets, least margin to the plan, SS / FF
     - 4.6 / 0.2 ps
     - 3.3 / 8.7 ps
     - skew plan
   * - Wire length
     - 611,792 um
     - 609,431 um
     - sign-off figures

The base meets every target of the grade, at every corner in both modes, but
with little to spare in three places, and each is a weakness of the base:

- Setup at SS is +1.5 ps, where release 1.2 had +20.9 ps. The spares and
  the thin boxes in the crowded columns cost about 19 ps of the grade's
  margin.
- The worst VSS drop is 2.27%, at a clock buffer at (52.0, 55.1) beside
  the work-buffer macros, against 1.51% for release 1.2. The top's grid has 0.73% of the 3% budget left on VSS, against 1.49%
  with release 1.2.
- The latest macro clock at FF is 0.2 ps inside the skew plan's bound.

Project checks
==============

Every check of base checks 01 passed:

::

    base-sources PASS: the base's feed points equal signoff/cdcs_sources.toml
    PASS utilization: 63.06% placed (cells 16114 um2, macros 17014 um2, free core 52532 um2), target 62%
    hold_area: 1571 buffers, 126.1 um2 of 16376.0 um2, 0.77% (limit 7%) pass
    vt_share: 107309 cells, LVT 33314, RVT 65536, SLVT 8459, SLVT 7.88% (limit 25%) pass
    fourstate PASS
    gate-rule PASS
    reset-sync PASS
    scan-sim PASS                              (16 chains, every stage)
    eqcheck: exit 0, 44.14 s, 2405932 kB       (routed netlist against the RTL)
    check_views: every view has exactly the 642 port bits of cdcs
    spare_reach: PASS

The skew plan failed on its first run: its items are keyed by their labels,
and the port-register rows count the registers ("hclk ss worst of 174"),
which the eight hclk spare flip-flops change from 166. ``eco/skew_plan.py``
now matches such a row whatever the count and names the two layouts in its
header; run again, it gave 64 figures, none outside the plan.

Spares, measured on the routed layout
=====================================

::

    all spares      2133      244.11    1.491%  of 16376.0 um2 of standard cells
    clusters: clk_dsp 115, hclk 4

    domain     registers spare flops  flop max  flop p95  cluster max  cluster p95
    clk_dsp        18519         230     21.3      16.8         22.1         17.1
    hclk             166           8     16.8      14.0         12.4         10.8

Each version bit has a spare tie cell of the other value 8.6 to 10.5 um
away.

Views, hand-off set and datasheet
=================================

The views and the hand-off set were written by base checks 01
(``HANDOFF_RUN=base_checks_01``). The base's datasheet
(*Deodar-CDCS Integration Datasheet, ECO-Ready Base of the 1.50 GHz Grade*)
takes its tables from ``make base-integration-tables`` and its drop, power
and clock figures from ``make base-datasheet-figures``, both with
``RUN='base sign-off 01'``.

Not done here: the base's release run (``--release``), its hand-off
manifest and routed DEF checksum in the guards, and a sign-off of the base
from a clean clone within ``make signoff``.
