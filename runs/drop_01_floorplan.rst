.. ----------------------------------------------------------------------------
.. drop_01_floorplan.rst  Static drop estimate on the floorplan
.. ----------------------------------------------------------------------------

======================================
Drop 01: static drop on the floorplan
======================================

The grid was sized from a static drop analysis on the floorplan of RTL commit
7523d8a (die 206.9 x 268.9 um), against the specification's limit of 3% on
each rail.

1. Model
========

The analysis (``make ir-drop``) loads each macro with the specification's
figure, 8 mW for a 256 x 128 macro and 4 mW for a 128 x 64 macro, 128 mW in
all. The logic is not placed yet, so 60 mW for it is spread evenly over the
8,802 tap cells, which stand at a fixed pitch in every row. The timer's own
estimate of the placed logic is 9 mW (input activity 0.1, no clock tree), so
60 mW leaves room for the tree and real activity. Sources are points on every
M9 strap, 20 um apart, at 0.63 V. Layer resistances are the platform's values,
with M8 and M9 at 8.4e-3 and 8.9e-3 from the extraction rules, so the figures
are estimates; sign-off uses the kit's own resistances.

2. Grids compared
=================

The first grid kept the platform's M5 and M6 straps and put 1.6 um straps on
M8 and M9 at a 40 um pitch, with M7 at 21.6 um. The chosen grid has M8 and M9
straps of 1.6 um at an 8 um pitch, M7 at 10.8 um, and a macro grid over each
bank macro with M5, M6 and M7 straps at 2.7 um.

==================================================  ========  ========  =======
Grid                                                VDD drop  VSS drop  Sources
==================================================  ========  ========  =======
M8, M9 at 40 um, M7 at 21.6 um                      11.58%    8.78%     64
M8, M9 at 8 um, M7 at 10.8 um                       1.04%     0.98%     321
same, bank grids with M5 and M7 only                1.10%     0.98%     321
same, bank grids with M5, M6 and M7 (chosen)        0.95%     0.98%     321
==================================================  ========  ========  =======

The sparse grid reproduces the 5% to 11% over the banks that the design
review foresaw, and the pitch of the M8 and M9 straps decides most of the
drop. A bank grid without M6 made the banks worse, with the worst node at
bank row 7, because the core's M6 stops at the macro grid and the grid's M7
straps then reached the M5 straps through no via. With its own M6 the worst
VDD node moves off the banks to a row in work buffer A's channel.

A first version of the bank grid also left the rail just below the bank
columns with no via up, because the rows ended inside the grid's halo
(``PDN-0257``). Rows now stop 1.08 um above and below a macro, twice the
grid's halo, and the warning is gone.

3. Open
=======

Current density was not judged, and the drop at the placed design with real
cell power was not run. M7 to M8 vias use pdngen's default cut pitch, which
the deck has not checked yet.
