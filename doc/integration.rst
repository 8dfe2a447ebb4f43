.. ----------------------------------------------------------------------------
.. integration.rst  Datasheet of cdcs for the DSP top
.. ----------------------------------------------------------------------------

===================================
Deodar-CDCS Integration Datasheet
===================================

1. Design
=========

Deodar-CDCS (block ``cdcs``) is a hard block of the DSP top, one flat level in
ASAP7 with 24 SRAM macros. The chip carries two instances, one per carrier.
Each is controlled over its own AHB-Lite port in hclk and feeds the
coefficient store of its carrier's CD equalizer over a 512-bit valid/ready
link in clk_dsp. Function, ports and registers are specified in
*Deodar-CDCS Specification* and *Deodar-CDCS Interface*.

The block is handed over as its routed DEF, GDS and netlist, with the views
that ``make views`` writes from the routed database: a LEF abstract, its
extracted parasitics and Liberty timing views of mode func at SS, TT and FF
and of mode shift at SS and FF. ``make handoff`` gathers them with the timing,
skew, hold-buffer and SLVT reports and a manifest of checksums. The tables marked as generated below are written by
``make integration-tables`` from the routed DEF, the views and the scan
stitching record, and name the run they were read from. Every port of the DEF
stands in them, and the generator stops if one does not. All figures in this
datasheet come from sign-off 05, the run of release 1.0, whose layout equals
route 04's.

2. Outline and Placement
========================

2.1 Outline
-----------

The block is a rectangle with the PLL keep-out in its north-west corner, as
listed below (generated). Coordinates in this datasheet are in um from the
lower-left corner of the die, with the block at N.

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The core lies 2.16 um inside the die on every side. Rows, cells, signal wires
and the block's own supply straps stop at the edges of the keep-out.

2.2 Keep-out and neighbours
---------------------------

The keep-out holds no cells, rows, signal wires or supply straps of the
block, and the top must place no cells and route no signals in it either. clk_dsp enters on the north edge
at x = 36.012, 1.012 um east of the keep-out.

The abstract closes M1 to M9 over the whole outline (section 3.4), so the top
routes no wire of its own across the block. Only the top's supply straps pass
over it, on Pad above M9, to feed the block's M9 straps (section 4). Beside
the block the top may place cells and route signals up to the outline on
every side. Each pin is a shape at the die edge on its own layer, and the
top's wire reaches it from outside.

The abstract closes the keep-out on M1 to M9 as well, so the top's placer
and router keep out of it without a blockage of their own.

2.3 Orientation
---------------

The two instances may take any of the four orientations below, and need not
take the same one, because every view holds for each of them. Mirroring
changes no wire length, so the timing views, the clock figures and the drop
hold in every orientation. Rotations by 90 degrees are not allowed. ASAP7's
gates run vertically and each routing layer has one direction, and a rotated
block would turn its gates, its wires and its M4 and M5 pins across those
directions.

The orientation moves the keep-out, clk_dsp and the link with it, as listed
below. The top chooses it for each instance so that clk_dsp and the keep-out
face that carrier's clock source and the link edge faces that carrier's
equalizer. The origin column gives the lower-left corner of the
placed instance modulo 0.048 um that puts every pin on the platform's M4 and
M5 tracks (x or y = 0.012 + 0.048 k), because the die is 4,311 M5 pitches
wide and 5,602.5 M4 pitches high.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 12 12 20

   * - Orientation
     - Keep-out
     - clk_dsp and AHB-Lite
     - Link
     - Reset, test
     - Origin x, y (mod 0.048)
   * - N (R0)
     - north-west
     - north edge, east of the keep-out
     - east
     - west
     - 0, 0
   * - FN (MY)
     - north-east
     - north edge, west of the keep-out
     - west
     - east
     - 0.024, 0
   * - FS (MX)
     - south-west
     - south edge, east of the keep-out
     - east
     - west
     - 0, 0
   * - S (R180)
     - south-east
     - south edge, west of the keep-out
     - west
     - east
     - 0.024, 0

The abstract states SYMMETRY X Y (section 3.4), so a placer that takes the
allowed orientations from it may mirror the block about either axis.

3. Pins
=======

The block has 642 signal pins, every one on the die edge and on its layer's
routing track, and none on the south edge. The tables below give a bus as one
row for each group of neighbouring pins, with its bits in the order in which
they stand along the edge, the first and last pin centre, and the smallest and
largest spacing between neighbours. Pins on the north edge are on M5 and pins on the east and
west edges on M4.

3.1 North edge
--------------

clk_dsp stands alone at the keep-out's east side. The AHB-Lite subordinate and
irq follow it to the east at a pitch of about 1 um, as listed below
(generated).

.. include:: integration_tables.rst
   :start-after: .. begin north
   :end-before: .. end north

3.2 East edge
-------------

coef_data leaves beside its bank row, 64 bits to a row, from row 0 at the
top. The link's control pins stand in the gap between rows 3 and 4, because
coef_ready loads the output registers of the whole column. The pins are
listed below (generated).

.. include:: integration_tables.rst
   :start-after: .. begin east
   :end-before: .. end east

3.3 West edge
-------------

The reset and test pins stand below the keep-out, as listed below
(generated).

.. include:: integration_tables.rst
   :start-after: .. begin west
   :end-before: .. end west

3.4 Pin shapes and abstract
---------------------------

Every pin is a rectangle of the size below at the die edge, centred on a
track of its layer (generated).

.. include:: integration_tables.rst
   :start-after: .. begin shapes
   :end-before: .. end shapes

The LEF abstract agrees with the routed DEF in its size and in every pin
shape, and closes the layers listed below (generated).

.. include:: integration_tables.rst
   :start-after: .. begin abstract
   :end-before: .. end abstract

4. Supply
=========

4.1 Pins and straps
-------------------

The block has one supply, VDD and VSS, at 0.63 V (SS), 0.70 V (TT) and
0.77 V (FF). Its supply pins are its straps on M8 and M9, which carry no
signals. They are listed below (generated). The straps west of x = 36 stop
below the keep-out, and the M8 straps above y = 233.92 start east of it.

.. include:: integration_tables.rst
   :start-after: .. begin supply
   :end-before: .. end supply

4.2 Connection
--------------

The top feeds every M9 strap from its own straps on Pad, through V9 vias
where a top strap of the same net crosses it. The block's drop was analysed
with ideal sources at points on every M9 strap 20 um apart, 654 in all,
starting 10 um from the lower end of each strap (signoff/cdcs_sources.toml).
The top must therefore join each M9 strap at least every 20 um along its
length, which horizontal straps of each net at a pitch of 20 um or less
provide. The short M9 straps below the keep-out are fed the same way up to
y = 232.92. The M8 straps are joined to every M9 strap they cross inside the
block and need no feed of their own.

In FN and S the strap pattern is mirrored, and VDD and VSS change their
offsets within the 8 um pitch. Horizontal top straps cross every M9 strap in
any orientation, so only the nets of their vias follow the mirror.

4.3 Static drop
---------------

The block was closed to a static drop of 3% on each rail on its own grid
(*Deodar-CDCS Specification*, section 11). Sign-off's ir check measured it on
the workload's power at TT (0.70 V), with the feed points of section 4.2 as
ideal sources. The top's drop down to the feed points adds to the block's
own. Where the chip holds a cell of this block to 3% from the top's supply,
the top's grid may take only the rest, as derived below for sign-off 05.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block's drop at TT
     - Limit for the whole path
     - Left to the top's grid
   * - VDD
     - 1.69% (11.8 mV)
     - 3% (21.0 mV)
     - 1.31% (9.2 mV)
   * - VSS
     - 1.55% (10.8 mV)
     - 3% (21.0 mV)
     - 1.45% (10.2 mV)

The block draws 269.3 mW at TT on the workload in sign-off 05, so the top's
grid must carry about 385 mA into the feed points of each instance. Of that
power, 222.8 mW is the macros', their Liberty power with 8 mW added to each
256 x 128 macro and 4 mW to each 128 x 64 macro.

5. Clocks
=========

5.1 clk_dsp
-----------

clk_dsp (709 ps) enters at its north pin beside the keep-out and drives a
trunk on M6 and M7 to the centre of the macro area, with the register tree
below it (*Deodar-CDCS Specification*, section 10). Its arrival at the
block's registers, midway between early and late and counted from the edge at
the clk_dsp pin, is listed below with hclk's. The first two rows are the mean
as the constraints take it for the port budgets, from sign-off 05's clocks
check. The others come from ``make skew-report`` on the layout of
sign-off 05, which uses the flow's own extraction and reads the mean about
2 ps lower.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - SS
     - FF
     - Limit
   * - clk_dsp mean arrival of the port budgets
     - 309.2 ps
     - 215.9 ps
     -
   * - hclk mean arrival of the port budgets
     - 299.3 ps
     - 183.0 ps
     -
   * - clk_dsp mean register arrival, skew report
     - 307.3 ps
     - 213.8 ps
     -
   * - clk_dsp insertion delay, latest register
     - 319.5 ps
     - 225.0 ps
     - 380 ps
   * - clk_dsp skew among registers
     - 26.9 ps
     - 26.5 ps
     - 60 ps
   * - clk_dsp port registers against the mean, worst of 518
     - -6.9 ps
     - +8.2 ps
     - 0 +- 15 ps
   * - hclk mean register arrival, skew report
     - 299.2 ps
     - 182.7 ps
     -
   * - hclk skew among registers
     - 3.1 ps
     - 4.4 ps
     -
   * - hclk port registers against the mean, worst of 166
     - -2.0 ps
     - -3.0 ps
     - 0 +- 15 ps

The top balances its own clk_dsp sinks that exchange data with the block
against the mean arrival of the port budgets, 309.2 ps at SS and 215.9 ps at
FF after the edge at the block's pin, because the budgets count from it
(section 6.1). The FF arrival is 0.70 of the SS one, so a top tree that scales
differently between the corners must be balanced at both. The views give the
shortest and longest paths from the pin into the tree as clock tree paths
(section 6.2).

The 24 macros are clocked early by a branch of their own, planned at
-60 +- 15 ps at SS and -35 +- 15 ps at FF from the register mean
(*Deodar-CDCS Specification*, section 10.2). On the layout of sign-off 05 they
reach -57.4 to -53.8 ps at SS and -48.4 to -44.0 ps at FF. No port register
is on that branch, so the top does not allow for it.

5.2 hclk and clk_scan
---------------------

hclk (2,500 ps) is asynchronous to clk_dsp. Its tree of 14 SLVT buffers behind
its clock mux brings its registers near clk_dsp's arrival. The top balances
its AHB-Lite manager against hclk's mean arrival of the port budgets,
299.3 ps at SS and 183.0 ps at FF (section 5.1), in the same way as for
clk_dsp.

clk_scan (10,000 ps) is used only in mode shift. scan_mode at 1 makes both
clock muxes select it, so it reaches every scan flop through the clk_dsp and
hclk trees, and clk_dsp and hclk are ignored. Its mean arrival at the
registers is 376.1 ps at SS and 245.2 ps at FF in sign-off 05's clocks check.
The shift budgets of 4,000 ps leave the top free of any balancing for
clk_scan.

6. Port Timing
==============

6.1 Budgets
-----------

The block was closed to the budgets below, which the func and shift
constraints set. Each delay counts from the mean clock arrival at the block's
registers (section 5.1), so it is the share of the period left to the
top's side of the path when the top's registers are balanced to that mean.
Each input's minimum delay is 0, every input is driven by BUFx4_ASAP7_75t_L
and every output drives 5 fF. Setup uncertainty is 21 ps on clk_dsp and 75 ps
on hclk and clk_scan, and hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 38

   * - Mode
     - Ports
     - Clock
     - Budget and the top's share
   * - func
     - coef_valid, coef_last, coef_data
     - clk_dsp
     - output delay 280 ps, for the top's wire, logic and setup
   * - func
     - coef_ready, eq_block_start
     - clk_dsp
     - input delay 320 ps, for the top's clock-to-output and wire
   * - func
     - hresetn, hsel, haddr, htrans, hwrite, hsize, hready, hwdata
     - hclk
     - input delay 1,350 ps
   * - func
     - hrdata, hreadyout, hresp, irq
     - hclk
     - output delay 1,350 ps
   * - func
     - rst_dsp_n
     - none
     - 709 ps from the pin to the reset synchronizer inside the block, no
       hold check
   * - func
     - scan_in, scan_out
     - none
     - false paths, scan_mode and scan_en held at 0
   * - shift
     - every input and output but clk_dsp and hclk
     - clk_scan
     - input and output delay 4,000 ps

6.2 Timing views
----------------

The Liberty views give the block's own side of these paths, counted from the
edge at the block's clock pin, so their clock-to-output, setup and hold
include the block's clock insertion. A setup below zero means that data may
arrive after the edge at the pin, because the block's registers see that edge
later. The func views hold no arc to scan_in or scan_out, which func does
not time, and the shift views time every port against clk_scan. Each view was
written in a session with only its own mode and corner loaded and without the
input driver of the constraints. Clock-to-output and clock tree arcs carry no
derate, while setup and hold arcs keep the block's derates, and clock
uncertainty is left to the top. The arcs through the macros at SS and FF rest
on their typical view (section 9). The
worst bit of each row is listed below (generated).

.. include:: integration_tables.rst
   :start-after: .. begin timing
   :end-before: .. end timing

7. Resets
=========

Each domain has its own reset, listed below with the minimum length that
*Deodar-CDCS Specification*, section 7.2 derives. Either may be asserted
alone or both together, with the outcome at the ports given in
*Deodar-CDCS Interface*, section 8. Both clocks must run while either reset is
low, because each reset is counted in clock edges.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Reset
     - Kind
     - Minimum low
     - Inside the block
   * - hresetn
     - active low, asserted and released synchronously to hclk
     - 4 hclk cycles
     - used directly as the synchronous reset of the hclk domain
   * - rst_dsp_n
     - active low, asynchronous
     - 12 ns
     - two-flop synchronizer and two plain flops, asserted at the second or
       third clk_dsp edge after the fall and released at the fourth or fifth
       after the rise

hresetn is timed like the bus inputs (section 6.1). A top whose hclk reset is
asynchronous must synchronize it to hclk before the pin. The 12 ns of
rst_dsp_n cover 16 clk_dsp edges and 4 hclk edges at any phase. In mode shift
both resets are held inactive.

8. Scan
=======

The block has 16 scan chains of SDFH flops, 15 in clk_dsp and one in hclk, so
no chain crosses a domain. The macros and the four flops of the reset
synchronizer are not in the chains. Each flop's QN feeds the next flop's scan
input, so every stage inverts and a chain of odd length delivers its input
inverted. The chains are listed below (generated).

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

Shift is the block's only test mode (*Deodar-CDCS Specification*, section 8).
For shift the top holds scan_mode and scan_en at 1 and both resets inactive,
and runs clk_scan at up to 100 MHz. scan_in[i] and scan_out[i] are the ends of
chain i. In func, scan_mode and scan_en must be 0, scan_in is not read and
scan_out follows the last flop of each chain, so the top leaves scan_out
unused there. Capture with clk_scan is neither constrained nor timed.

9. Estimates
============

The SRAM macros have a typical-only timing view, which serves at SS and FF
with a 10% derate early and late (*Deodar-CDCS Specification*, section 6).
Every path that starts or ends at a macro is therefore an estimate at SS and
FF. These include the bank and work-buffer reads, the writes with their hold
at the macro inputs, and the views' minimum period of clk_dsp.

No port path passes through a macro. Every input is captured by a register,
the link outputs, hreadyout, hresp and irq come straight from registers
(*Deodar-CDCS Interface*, section 1), and hrdata is read from the
subordinate's registers, which hold no macro. The port arcs of section 6.2
and the budgets of section 6.1 therefore do not rest on the macros' view. The
drop of section 4.3 loads the macros with the fixed figures of 8 mW and 4 mW
on top of their typical view, so it is an estimate as well.

10. Revision 1.1
================

Revision 1.1 is release 1.0's layout with the rounding cones of the
butterflies and the hrdata[9:8] read mux replaced (ECO 01). Pins, outline,
keep-out, orientations, supply and the clock trees are those of release 1.0,
and the wiring of every clock net is unchanged, so sections 2 to 5 and 7 to 9
hold as written. The skew plan differs by one SS macro offset of 0.1 ps, and
the FF macro offsets still lie between -48.4 and -44.0 ps. The drop stays at
1.69% of VDD (revision sign-off 01).

The views of revision 1.1 were written from the ECO layout by ``make
rounding-checks`` on ECO 01. The figures that moved against release 1.0's
views are listed below.

==================================  =============  =============
Figure (func unless named)          Release 1.0    Revision 1.1
==================================  =============  =============
clk_dsp minimum period, SS          684.4 ps       678.5 ps
clk_dsp minimum period, TT          493.0 ps       485.4 ps
clk_dsp minimum period, FF          391.5 ps       384.8 ps
AHB-Lite output hold, FF            78.8 ps        73.4 ps
AHB-Lite output hold, shift FF      21.8 ps        16.9 ps
coef_* output hold, FF              41.3 ps        36.8 ps
==================================  =============  =============

The AHB-Lite figures moved because the version field changes the hrdata
read mux. The coef_* output delays are equal in both views, and only the
register that the view refers the hold to changed, which moves the figure by
4.5 ps. The tables of ``doc/integration_tables.rst`` are release 1.0's.

11. The 1.50 GHz Grade
======================

The 1.50 GHz grade (release 1.2, clk_dsp at 667 ps) has a datasheet of its
own, *Deodar-CDCS Integration Datasheet, 1.50 GHz Grade*, with tables
generated from its own layout. Its ports, pin shapes, pin order, outline,
keep-out and supply grid on M8 and M9 are revision 1.1's, so the placement,
pin and supply sections of this datasheet hold for it; its clock arrivals,
drop, power and timing views are its own.
