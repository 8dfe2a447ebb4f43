.. ----------------------------------------------------------------------------
.. signoff_01.rst  First whole sign-off run on the routed layout
.. ----------------------------------------------------------------------------

===============================
Sign-off 01: first whole run
===============================

The whole sign-off (both modes, SS, TT and FF, every group) ran on route 01
at commit 50b88b8 with the scan-enable net names of commit 32059dd, in
22 minutes. Its verdict was SIGNOFF FAIL, with 25 checks passed and four
failed. The lines below are from its report.

::

    FAIL  structure    4 of 6 items passed
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
          fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
    FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 10 pins over; worst scan_en_tree_2_34/A 0.3433 ns (at most 0.32)
          fail port_buffers: 26 ports meet logic with no buffer or pad between: hrdata[0], ...
    FAIL  mutants      2 of 3 items passed
          fail pending/*: nothing fails under the pending row cdcs:mutants: remove the row
    ERROR record       0 of 1 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed

1. Causes and fixes
===================

* **scan_out drivers.** Synthesis had put an output buffer between the tie
  cell and each scan_out port. Stitching removed only tie cells on the
  port's net, so the buffers stayed and drove a net of the port's name beside
  the chain end. Stitching now removes the constant's drivers back to the
  tie.
* **htrans[0].** The subordinate treats SEQ like NONSEQ and BUSY like IDLE,
  so this bit is never read. It is listed under ``[[allow]]`` with that
  reason.
* **Scan-enable slew.** The tree's upper levels drove 24 buffers spread over
  the die with BUFx4. They now use BUFx12f.
* **Port buffers.** Only inputs had buffers. Output ports now get them too.
* **Mutants.** The scan-clock run had already raised the draw to 27 of 30,
  so the pending row was stale. It is removed.
* **Record.** No ``runs/signoff.csv`` existed yet. The next whole run writes
  it with ``--record``.

2. Figures
==========

==============================  ==================
Figure                          Sign-off 01
==============================  ==================
Setup slack func SS / TT / FF   +6.4 / +115.0 / +169.6 ps
Hold slack func SS / TT / FF    +18.2 / +11.2 / +6.0 ps
Setup slack shift SS            +5,483.6 ps
Clock latency, skew, slew       369.7 ps, 35.6 ps, 36.4 ps
Port skew                       23.9 ps
Router violations, DRC markers  0, 0
Static drop (pin sources)       1.56% (10.95 mV)
Power, workload                 269.2 mW (macros 222.9 mW)
Cells placed, utilization       105,624, 62.4%
Lines and branches covered      99.9%, 98.9%
Mutants caught                  27 of 30, 18 of 20
==============================  ==================

The drop in this run was fed over the grid's 51 M9 pin shapes. The
specification feeds it at points on every M9 strap at a 20 um pitch, which
the next run uses.
