.. ----------------------------------------------------------------------------
.. base_trial_01.rst  First placement and route of the ECO-ready base
.. ----------------------------------------------------------------------------

=================================================
Base trial 01: spares placed, the base routed
=================================================

Base trial 01 is ``make base-place``, then ``make base-route``, ``make
base-reach`` (on the placed and on the routed DEF) and the skew, hold-area
and SLVT checks (``make -C build/g150_base/src BLOCK=grade/g150_base
skew-report hold-area vt-share``) in the main working tree with the files of
commit 5560663, at the pinned thread counts. Its figures come from the
flow's own reports and the project's checks, not from a sign-off run: no
sign-off run of the base has been made yet. A first attempt stopped in the
spare stage (an odb placement status that does not exist) and a second
placed 84 clk_dsp clusters, leaving the work-buffer channels without one
(a register 41.2 um from a spare flop); the grid points now move into the
nearest place that holds a cluster, which gave the figures below.

Spares
======

The spare stage laid 115 clk_dsp clusters on the 21 um grid (32 of them
moved off their grid point, 15 grid points without a place within 9 um) and
4 hclk clusters (the farthest hclk register 18.0 um from one): 2,133 cells,
of which 1,895 gates and ties are dont_touch and 238 flops are clock sinks.

On the routed layout (``make base-reach BASE_REACH_DEF=.../final.def``):

::

    function       count    area um2     share
    DFFHQN           238       69.40    0.424%
    AO32             238       27.76    0.170%
    ...
    all spares      2133      244.11    1.491%  of 16376.0 um2 of standard cells
    clusters: clk_dsp 115, hclk 4

    domain     registers spare flops  flop max  flop p95  cluster max  cluster p95
    clk_dsp        18519         230     21.3      16.8         22.1         17.1
    hclk             166           8     16.8      14.0         12.4         10.8

The spares take 1.49% of the standard-cell area, above the plan's 1%, since
the grid's points in the channels were added to reach every register within
24 um; a pitch of 24 um would bring the share down and the reach up. The
eight version-bit tie cells each have a spare tie cell of the other value
8.6 to 10.5 um away. ``make base-reach-fails`` on the routed DEF without
cluster spare_c019 fails on its missing cells and on a register 24.9 um
from a spare flop.

Placement and route, against release 1.2
========================================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base trial 01
     - Release 1.2
     - Source
   * - Setup WNS at placement, SS
     - +6.4 ps
     - +13.5 ps (grade trial)
     - flow's placement report
   * - Placed utilization
     - 63.06%
     - 62.57%
     - floorplan check
   * - Setup, SS, after the func repair
     - +4.7 ps
     - +20.9 ps (sign-off)
     - flow's repair log
   * - Hold, FF, after the func repair
     - +6.1 ps
     - +5.1 ps (sign-off)
     - flow's repair log
   * - gcell edges over the router's reserve
     - 141, none short
     - 97
     - global route log
   * - Router violations
     - 0
     - 0
     - route and repair reports
   * - Routed cell area
     - 16,376.0 um2
     - 16,261.3 um2
     - hold-area check
   * - Hold buffers
     - 0.77%
     - 1.21%
     - hold-area check
   * - SLVT share
     - 7.88%
     - 14.00%
     - SLVT check
   * - clk_dsp insertion / skew, SS
     - 314.9 / 24.4 ps
     - 337.9 / 24.1 ps
     - skew report
   * - clk_dsp insertion / skew, FF
     - 216.9 / 18.7 ps
     - 234.1 / 25.1 ps
     - skew report
   * - Macro offsets, SS / FF
     - -61.6 to -49.6 / -49.8 to -40.7 ps
     - -52.2 to -48.3 / -41.3 to -36.3 ps
     - skew report, all within the plan

The spares cost about 7 ps of setup at placement and 16 ps after the repair,
and 44 more gcell edges over the reserve; the power, drop and the sign-off's
own timing are not measured yet. The synthesized netlist keeps the version
bits' module (two variants of cdcs_version_bit beside the top), so it is no
longer one flat module; whether sign-off's checks accept that is not yet
tried.

Sign-off probe
==============

``signoff run -j 2 signoff/cdcs_g150_base.toml --only design,structure,equiv``
(its own output folder, no sign-off) on the trial's layout failed structure
and equiv: the routed netlist could not be read, because each cluster's tie
nets had the names of its tie cells (``spare_c000_tie_high`` as a net and as
a cell). The nets are now named ``..._net_low`` and ``..._net_high`` (the
commit after 3a40fef); the base was routed again (``make base-ci``) with
every figure above unchanged, and the probe repeated: design (14 of 14),
structure (7 of 7) and equiv (6 of 6, scan held off) passed, so sign-off
reads the synthesized netlist with the version bits' kept module and the
routed netlist with the spares. The rest of the sign-off run has not been
made.
