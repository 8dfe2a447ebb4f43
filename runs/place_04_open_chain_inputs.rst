.. ----------------------------------------------------------------------------
.. place_04_open_chain_inputs.rst  Repeaters left without loads by stitching
.. ----------------------------------------------------------------------------

===============================================
Placement 04: repeaters left by chain stitching
===============================================

A count of cell outputs that drive nothing rose from 593 in the synthesized
netlist to 743 after the chains were stitched, in placement 03.

1. Cause
========

The scan swap tied each SI pin to its own flop's QN net, so that no input was
left open before stitching. Timing-driven global placement then buffered these
nets as if the SI loads were real, and stitching moved every SI away to its
chain neighbour. That left 134 INVx1 and 16 BUFx2 cells with no load.

2. Fix
======

SI pins stay open from the swap until the chains are stitched, so global
placement sees only the functional loads. The 593 unloaded outputs of the
synthesized netlist are the unused second outputs of adder cells.

3. Result
=========

The result is from RTL commit 7523d8a, four lanes, at SS with estimated wires
and ideal clocks.

==========================  ============  ============
Figure                      Placement 03  Placement 04
==========================  ============  ============
Outputs without a load      743           606
Setup WNS, func             +17.6 ps      +17.6 ps
Setup WNS, shift            +5077.5 ps    +5108.8 ps
Hold WNS, func              +19.0 ps      +18.8 ps
Cells (taps aside)          103,588       103,384
SLVT share of cells         8.2%          3.4%
Global route overflow       0             0
==========================  ============  ============

The floorplan check passes every item, and the early sign-off run passes
lock, placement, constrained, exceptions and sdc in both modes.
