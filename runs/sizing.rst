.. ----------------------------------------------------------------------------
.. sizing.rst  Cell counts of the block at 2, 4 and 8 lanes
.. ----------------------------------------------------------------------------

=================
Sizing by LANES
=================

The full RTL at commit 7523d8a was synthesized at each accepted value of
LANES with the same script and constraints (``make synth`` and
``make sizing``). Counts are of the synthesized netlist before scan, taps and
repair, and the area includes the 17,014 um2 of the 24 macros.

=======  =======  =========  ==============  ======================
LANES    Cells    Registers  Area (um2)      Estimate at 709 ps
=======  =======  =========  ==============  ======================
2        69,992   14,540     26,652.7        missed by 4 ps
4        98,947   18,683     30,653.5        met, 1 ps to spare
8        152,769  27,894     38,698.5        missed by 31 ps
=======  =======  =========  ==============  ======================

Two lanes come nearest the planned 75,000 instances, but the update takes
about 23,500 cycles there against the limit of 13,000, so LANES stays at 4 as
the plan says until the planned size is settled. Four lanes give 29% more
cells than planned. Two lanes have 29% fewer cells than four, not the two
fifths that the requirement expects. Eight lanes exceed the specification's
ceiling of 150,000 cells.

After scan, taps and repair, placement 03 at four lanes holds 103,588 cells
and 8,802 tap cells.
