.. ----------------------------------------------------------------------------
.. dry_run_01.rst  Metal-only ECO dry run on the ECO-ready base
.. ----------------------------------------------------------------------------

================================================================
Dry run 01: two changes and a version bit in the metal layers
================================================================

Dry run 01 is ``make dry-eco dry-checks`` on the layout of base sign-off 01,
then ``signoff run -j 15 signoff/cdcs_dry_run.toml`` (dry sign-off 01) and,
after the fixes below, the same with ``--record`` (dry sign-off 02), in the
main working tree with the files of commit f8243cb (its setup stop in
``eco/spare_timing.tcl`` came after the ECO run and changes no figure). The
changes are those of
*Deodar-CDCS Function Changes of the ECO Dry Run*: DONE once BUSY has fallen
(hclk), a write guard on work-buffer macros A3, B1 and B3 (clk_dsp) and
version 0x03. Dry sign-off 02 ended in SIGNOFF PASS with 29 checks passed
(25.3 min, largest process 19.1 GB).

Cones and spares
================

The patched copy's synthesis gave 23 cone cells for four changed and two
new registers, and the remap onto the spare gates' functions 16 gates. The
mapping added one spare BUFx4 for a net of 53 um, and the second round one
spare delay buffer, so the change took 21 spares, listed below with the
largest distance from each to what it connects to and, for a gate, to what
it drives (``reports/spares.txt`` of the last round).

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - Change
     - Cells
     - Spares
     - Distances
   * - hclk, DONE
     - finish_pending, and the gates of DONE and finish_pending (11)
     - spare_h00_dff1, 4 gates of hclk cluster h00, 7 of clk_dsp clusters
       c109 and c110
     - flop 2.1 um; gates 4.2 to 21.3 um, driven nets 0.3 to 21.3 um
   * - hclk, hold
     - delay buffer ahead of finish_pending's D
     - spare_h00_HB1xp67_0
     - 1.2 um
   * - clk_dsp, write guard
     - write_ready, an inverter, a NAND2 with a BUFx4 and three AOI21
     - spare_c032_dff1, gates of clusters c030, c032, c040 and c041
     - flop 27.0 um; AOI21 outputs 11.4 to 23.6 um to the write-enable
       registers; the BUFx4's net 53.3 um; inputs from write_hit taps up to
       84.0 um
   * - version bit 0
     - tie-high in place of its tie-low
     - spare_c109_tie_high
     - 8.9 um

The clk_dsp guard's endpoints stand in the crowded columns, where no
cluster stands, so its AOI21 gates sit 11 to 24 um from them, inside the
24 um reach of the plan. Because write_hit[b][m] stands 80 to 115 um from
its write-enable register, the gate's inputs come from the nearest tap of
each write_hit tree. The hclk DONE cone needed more gates than the four hclk
clusters hold near the registers, and seven came from clk_dsp clusters,
which is allowed since a gate has no clock.

Layout and timing
=================

The edits left 4 cells of replaced logic in place with tied inputs and the
old version cell with a net and no load. 53 nets were routed in the scratch
session with every other net held (10.4 s, no router violation); against
the base's routed DEF, 36 nets were rerouted and 17 added, no cell was
added, removed, resized or moved, and the wiring of all 511 clock nets is
unchanged (``make dry-compare``).

The flow's own timing of the changed endpoints after extraction, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint
     - Setup SS
     - Hold FF
     - Setup FF
     - Hold SS
   * - u_ahb_regs.done
     - +834.6
     - +13.3
     - +950.9
     - +35.2
   * - finish_pending (spare_h00_dff1)
     - +910.8
     - +8.8
     - +982.5
     - +24.7
   * - write_ready (spare_c032_dff1)
     - +342.1
     - +92.1
     - +474.7
     - +170.8
   * - u_work_memory.pin_we[0][3]
     - +194.6
     - +70.4
     - +388.8
     - +132.4
   * - u_work_memory.pin_we[1][1]
     - +113.1
     - +75.1
     - +378.2
     - +149.8
   * - u_work_memory.pin_we[1][3]
     - +178.6
     - +69.8
     - +385.8
     - +141.9

In the first round finish_pending had -1.7 ps of hold at FF, on its own
loop through the OAI21 of its cluster; the spare delay buffer gave it +8.8
ps. Sign-off's figures against the base (base sign-off 01):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Dry sign-off 02
     - Base sign-off 01
   * - Setup slack, SS func
     - +1.2 ps
     - +1.5 ps
   * - Hold slack, FF func
     - +4.1 ps
     - +4.2 ps
   * - Power at TT
     - 278.58 mW
     - 278.57 mW
   * - Drop VDD / VSS
     - 1.75% / 2.27%
     - 1.75% / 2.27%
   * - Wire length
     - 612,403 um
     - 611,792 um
   * - cells_added, removed, resized, moved
     - 0, 0, 0, 0
     - (start)
   * - nets_rerouted
     - 54
     - (start)

The block's worst setup path is not on a changed net: the dry run moved it
by 0.3 ps through the coupling of the new wires.

Project checks
==============

``make dry-checks`` on the dry run's layout: four-state reset PASS,
reset alignment PASS, scan shift through all 16 chains PASS (the spares
used stay out of the chains), and the skew plan against the base with 64
figures, none outside the plan; the clock arrivals moved by at most 0.3 ps
and the macro offsets not at all (to 0.1 ps).

What failed on the way
======================

Dry sign-off 01, on the first layout, failed four checks, and each was
fixed in the flow, not waived:

- equiv and rtl: pin_ce[1][3] differed. The D net of pin_we[1][3] also fed
  pin_ce[1][3]'s logic, and the new cone took the whole net. A D net that
  loads other logic now stays with it, and the register's D pin gets a net
  of its own.
- electrical: a spare AOI21x1 drove 23.3 fF against its 23.04 fF limit, on
  a net of 62 um. Gates are now placed with the net they drive counted
  three times, and a spare gate's net over 40 um takes a spare BUFx4.
- goals: cells_removed was 1. The old version tie-low cell had lost its
  only connection, which sign-off counts as a removed cell; it now keeps its
  net without a load.
- record: the configuration had no row in ``runs/signoff.csv``; dry
  sign-off 02 wrote it.

Earlier trials of the mapping, in a scratch folder, tapped the clk_dsp reset
at its root and cost 25 ps of setup on the reset paths, which led to the
taps on the buffer trees.

Open
====

- The guard on the write enables cannot be seen at the ports, as the dry
  run's function changes say; it is proved only by the equivalence of the
  layout with its patched RTL and by the bench. DONE now comes two to three
  hclk cycles later than in the base.
- The setup margin of the base (+1.5 ps) leaves a metal change almost no
  room on paths near the block's worst; the dry run's own paths had over
  100 ps.
- The dry run ran in the working tree, not in ``make signoff`` from a clean
  clone.
