.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and protocols of cdcs
.. ----------------------------------------------------------------------------

=====================
Deodar-CDCS Interface
=====================

1. Overview
===========

Deodar-CDCS is controlled over an AHB-Lite subordinate in hclk. It delivers
coefficients over a valid/ready link in clk_dsp and paces its cross-fade by
the equalizer's block-start strobe. This document gives what is seen at the
ports and registers. The function, numerics and coefficient values are given
in *Deodar-CDCS Specification*, and the expected coefficients of any setting
come from the reference model.

All signals are active high except hresetn and rst_dsp_n. Every input is
sampled on the rising edge of its clock. The link outputs, hreadyout, hresp
and irq come straight from registers.

2. Ports
========

2.1 AHB-Lite subordinate
------------------------

The AHB-Lite ports are listed below. The subordinate has no HBURST, HPROT or
HMASTLOCK inputs and treats every transfer as a single one.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 10 54

   * - Name
     - Direction
     - Width
     - Clock
     - Description
   * - hclk
     - in
     - 1
     - 
     - bus clock, 400 MHz, asynchronous to clk_dsp
   * - hresetn
     - in
     - 1
     - hclk
     - reset of the hclk domain, active low, asserted and released
       synchronously to hclk
   * - hsel
     - in
     - 1
     - hclk
     - selects the subordinate
   * - haddr
     - in
     - 12
     - hclk
     - byte address
   * - htrans
     - in
     - 2
     - hclk
     - transfer type, where IDLE and BUSY carry no transfer
   * - hwrite
     - in
     - 1
     - hclk
     - 1 for a write
   * - hsize
     - in
     - 3
     - hclk
     - transfer size, where only 2 (word) is accepted
   * - hready
     - in
     - 1
     - hclk
     - 1 when the previous transfer ends
   * - hwdata
     - in
     - 32
     - hclk
     - write data, in the data phase
   * - hrdata
     - out
     - 32
     - hclk
     - read data, defined in the data phase of an OKAY read
   * - hreadyout
     - out
     - 1
     - hclk
     - 0 only in the first cycle of an ERROR response
   * - hresp
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - irq
     - out
     - 1
     - hclk
     - interrupt level (section 5.4)

2.2 DSP clock
-------------

The DSP clock port is listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 10 54

   * - Name
     - Direction
     - Width
     - Clock
     - Description
   * - clk_dsp
     - in
     - 1
     - 
     - 1.41 GHz from the DSP core PLL

2.3 Coefficient link
--------------------

The coefficient link ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 10 54

   * - Name
     - Direction
     - Width
     - Clock
     - Description
   * - coef_valid
     - out
     - 1
     - clk_dsp
     - coef_data and coef_last hold a beat
   * - coef_ready
     - in
     - 1
     - clk_dsp
     - the equalizer takes the beat
   * - coef_last
     - out
     - 1
     - clk_dsp
     - last beat (127) of a step
   * - coef_data
     - out
     - 512
     - clk_dsp
     - 16 coefficients, bits [32i+31:32i] for coefficient i of the beat

2.4 Block-start strobe
----------------------

The strobe port is listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 10 54

   * - Name
     - Direction
     - Width
     - Clock
     - Description
   * - eq_block_start
     - in
     - 1
     - clk_dsp
     - one-cycle strobe at the start of an equalizer block

2.5 Reset and test
------------------

The reset and test ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 10 54

   * - Name
     - Direction
     - Width
     - Clock
     - Description
   * - rst_dsp_n
     - in
     - 1
     - none
     - reset of the clk_dsp domain, active low, asynchronous
   * - clk_scan
     - in
     - 1
     - 
     - scan shift clock, 100 MHz
   * - scan_mode
     - in
     - 1
     - static
     - 1 selects clk_scan at both clock roots
   * - scan_en
     - in
     - 1
     - clk_scan
     - 1 shifts the chains
   * - scan_in
     - in
     - 16
     - clk_scan
     - chain inputs, 15 in clk_dsp and one in hclk
   * - scan_out
     - out
     - 16
     - clk_scan
     - chain outputs, 0 until the chains are stitched

3. Port Timing
==============

The port budgets are listed below. They count from the mean clock arrival at
the port registers, and each input's minimum delay is 0. Every input is
driven by BUFx4_ASAP7_75t_L, and every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Mode
     - Ports
     - Clock
     - Budget
   * - func
     - coef_valid, coef_last, coef_data
     - clk_dsp
     - output delay 280 ps
   * - func
     - coef_ready, eq_block_start
     - clk_dsp
     - input delay 320 ps
   * - func
     - hresetn, hsel, haddr, htrans, hwrite, hsize, hready, hwdata
     - hclk
     - input delay 1,350 ps
   * - func
     - hrdata, hreadyout, hresp, irq
     - hclk
     - output delay 1,350 ps
   * - shift
     - every input and output
     - clk_scan
     - input and output delay 4,000 ps

rst_dsp_n is asynchronous and reaches only the reset synchronizer.
scan_mode is static in both modes.

4. Registers
============

4.1 Bus responses
-----------------

The registers are 32 bits wide and are reached by word transfers only. A
transfer is taken when hsel, hready and htrans[1] are all 1. The responses
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Response
   * - hsize = 2, haddr[1:0] = 0, mapped address
     - OKAY with no wait state
   * - any other hsize, haddr[1:0] not 0, or an address from 0x01C to 0xFFF
     - two-cycle ERROR, no effect
   * - htrans IDLE or BUSY, or hsel at 0
     - OKAY, no effect
   * - write to a read-only register or bit
     - OKAY, the bits are not written

An ERROR response drives hresp at 1 for two cycles, with hreadyout at 0 in
the first and 1 in the second. A write takes effect at the hclk edge that ends
its data phase. A read returns the register value in its data phase, so a
read that directly follows a write to the same register returns the written
value.

4.2 Register map
----------------

The register map is listed below. Unlisted bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 18 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0000
     - [0] START, [1] IRQ_ENABLE
   * - 0x004
     - STATUS
     - RO, W1C
     - 0x0000_0000
     - [5:0] levels, [11:8] sticky flags (section 4.3)
   * - 0x008
     - DISP_LO
     - RW
     - 0x0000_0000
     - [31:0] A[31:0]
   * - 0x00C
     - DISP_HI
     - RW
     - 0x0000_0000
     - [15:0] A[47:32]
   * - 0x010
     - WIN_FLAT
     - RW
     - 0x0000_0000
     - [10:0] N1, points of the flat part of the window
   * - 0x014
     - WIN_TAPER
     - RW
     - 0x0000_0000
     - [10:0] T, points of the taper
   * - 0x018
     - ID
     - RO
     - 0xCDC5_0404 at LANES = 4 (release 1.4)
     - [31:16] 0xCDC5, [15:8] version, [7:0] LANES

Writing 1 to CTRL.START requests an update, and START always reads 0.
IRQ_ENABLE is written by every write to CTRL, whether its START is accepted
or not. A (the dispersion) is signed, so DISP_HI[15] is its sign bit.

The version field tells firmware which release it is talking to. Release
1.1 differs from 1.0 in the rounding of the butterfly's pre-shift
(*Deodar-CDCS Specification*, section 4.6). Releases 1.2 and 1.3 have 1.1's
function and version. Release 1.4 mends the link's stall (section 6.2) and
the STARTs held after hresetn (section 8.3), which releases 1.0 to 1.3 get
wrong (*Deodar-CDCS Specification*, section 14). The values are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Release
     - ID[15:8]
     - ID at LANES = 4
   * - 1.0
     - 0x01
     - 0xCDC5_0104
   * - 1.1, 1.2 and 1.3
     - 0x02
     - 0xCDC5_0204
   * - 1.4
     - 0x04
     - 0xCDC5_0404

4.3 STATUS
----------

The STATUS fields are listed below. The level bits follow the state of the
block and ignore writes. The sticky flags are set by the block and cleared by
writing 1 to them (W1C) or by hresetn.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 62

   * - Bit
     - Name
     - Type
     - Meaning when 1
   * - 0
     - BUSY
     - level
     - a START is in flight (req is 1 or ack has not fallen), or one
       accepted after hresetn is queued with its snapshot in hclk
       (section 8.3), so a START is refused
   * - 1
     - SYNTH
     - level
     - an update's passes are running, its commit pass included, and 0 while
       the commit waits for the swap
   * - 2
     - COMMIT_WAIT
     - level
     - an update's commit pass waits for the swap
   * - 3
     - FADING
     - level
     - a cross-fade runs, from its first step until the swap
   * - 4
     - SET_VALID
     - level
     - a set has been committed and swapped in since the last clk_dsp reset
   * - 5
     - DSP_RESET
     - level
     - the clk_dsp domain is in reset
   * - 8
     - DONE
     - sticky
     - an accepted update has committed its set
   * - 9
     - REFUSED_BUSY
     - sticky
     - a START was refused because BUSY was 1
   * - 10
     - REFUSED_RESET
     - sticky
     - a START was refused because DSP_RESET was 1
   * - 11
     - ABORTED
     - sticky
     - an accepted update was lost to a clk_dsp reset

BUSY is req | ack | queued, with ack and queued taken from their
synchronizers in hclk. It covers the synthesis and commit of every update
that the hclk side has requested since its last reset. The levels other than BUSY reach
STATUS through two-flop synchronizers, so a read returns each level as
clk_dsp held it at most two hclk cycles before the read's data phase
(section 8.2 bounds DSP_RESET). hresetn does not clear these
synchronizers.

When the block sets a sticky flag at the same edge at which a W1C write
clears it, the flag stays set.

5. Update Requests
==================

5.1 START
---------

A START is handled at the edge that ends the data phase of its write. It is
checked as listed below, in order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Outcome
   * - BUSY = 1
     - Refused. REFUSED_BUSY is set and nothing else changes.
   * - DSP_RESET = 1
     - Refused. REFUSED_RESET is set and nothing else changes.
   * - otherwise
     - Accepted. The snapshot takes A, N1 and T, req is set, and BUSY reads
       1 from the next cycle.

The clk_dsp side starts the update on the rising edge of its synchronized
req, while it is out of reset and the hresetn state is released, and takes
its own copy of the snapshot there. When the commit of that update ends,
clk_dsp raises ack if req is still 1. On the synchronized ack the hclk side
sets DONE and clears req, and clk_dsp then drops ack. DONE is set at most
three hclk cycles after coef_valid rises for the update's first beat. BUSY falls within four
hclk cycles after DONE is set, so a START that follows DONE at once can be
refused. Firmware must wait for BUSY = 0 before it writes START.

If the hclk side sees DSP_RESET while req is 1, it clears req and sets
ABORTED.

5.2 Register writes during an update
------------------------------------

The update works on the snapshot taken by its accepted START. Writes to
DISP_LO, DISP_HI, WIN_FLAT and WIN_TAPER at any time, including during an
update or in the same cycle as the crossing, have no effect on it. They are
used by the next accepted START. The snapshot is not reset, and it changes
only when a START is accepted.

5.3 The first update after a clk_dsp reset
------------------------------------------

After a clk_dsp reset SET_VALID is 0. The first update then sends step 16
only, which is the new set exactly, waits for eq_block_start and swaps. From
the swap SET_VALID is 1, and every later update sends all 16 steps until the
next clk_dsp reset.

5.4 Interrupt
-------------

irq is a register loaded at every hclk edge with IRQ_ENABLE & DONE, so it
follows them one hclk cycle later. It stays 1 until DONE is cleared or
IRQ_ENABLE is written 0, and it is 0 during hresetn.

6. Coefficient Link
===================

6.1 Beats and order
-------------------

A cross-fade step is 128 beats, w = 0 to 127 in order. Beat w carries
coefficients 16w to 16w + 15, with coefficient 16w + i in
coef_data[32i+31:32i], real part in the lower half. Each part is a signed
Q1.14 value (16,384 is 1.0, range -2 to 2 - 2^-14) in every set and every
step, whatever block exponent the synthesis reached. coef_last is 1 on beat
127 of every step and 0 on every other beat, and it has no meaning while
coef_valid is 0. Steps are sent in order, 1 to 16, or step 16 alone after a
clk_dsp reset (section 5.3).

6.2 Handshake
-------------

A beat transfers at a clk_dsp edge at which coef_valid and coef_ready are
both 1. The rules are as follows.

* coef_valid never waits for coef_ready. coef_ready may change in any cycle,
  and may be 1 while coef_valid is 0.
* Once coef_valid is 1, it stays 1 and coef_data and coef_last stay unchanged
  until the beat transfers.
* With coef_ready held at 1 from beat 0, the 128 beats of a step transfer
  on consecutive edges.
* A cycle with coef_ready at 0 and coef_valid at 1 transfers nothing. The
  stall may last any number of cycles, and no beat is lost or repeated.
* coef_valid is 0 between steps, while the unit waits for the strobe.

After the edge at which the strobe that releases a step is sampled,
coef_valid rises within 12 clk_dsp edges. The strobe register, the step
control and the six-cycle pipeline take about nine of them. The first step of
an update starts when its commit ends, without a strobe.

6.3 Between fades
-----------------

coef_data holds its value between fades, because the cross-fade clock is
stopped (*Deodar-CDCS Specification*, section 3.6). With scan_en at 0 it does
not change at any clk_dsp edge in the span listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Held from
     - Held until
   * - the second edge after the one at which the strobe that ends step 16
       is sampled
     - the fifth edge before the one at which coef_valid rises for the
       first beat of the next fade, or the third edge before rst_dsp_n
       falls, whichever comes first
   * - the sixth edge after rst_dsp_n rises
     - the same

A reset that cuts a fade while its pipeline fills lets coef_data change from
the second edge before the fall.

7. Block-Start Strobe
=====================

eq_block_start is sampled at every clk_dsp edge. It acts only while the
cross-fade waits for it. The wait begins at the first edge after the one at
which a step's last beat transfers, and it ends at the first edge at which
the strobe is 1. Its effect at
each point of an update is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Strobe at 1
     - Effect
   * - with no fade in progress, or before the first step
     - ignored
   * - during a step, including the edge at which beat 127 transfers
     - ignored
   * - while waiting after step s < 16
     - step s + 1 starts
   * - while waiting after step 16
     - The bank roles swap, SET_VALID becomes 1 and FADING falls. A commit
       that waits starts its pass, and coef_valid rises for that update's
       first beat within 1,024 / (LANES / 2) + 48 clk_dsp edges of the swap.
   * - on several consecutive edges
     - only the first edge that falls in a wait acts
   * - never
     - The fade waits indefinitely with coef_valid at 0 and FADING at 1. A
       later START is accepted, and its commit waits with BUSY and
       COMMIT_WAIT at 1 and no DONE. A clk_dsp reset ends the wait.

8. Resets
=========

8.1 Outputs in reset
--------------------

The minimum length of each reset is given in *Deodar-CDCS Specification*,
section 7.2. The outputs during reset are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Value
   * - hreadyout, hresp
     - 1 and 0 while hresetn is 0
   * - irq
     - 0 while hresetn is 0
   * - hrdata
     - not defined
   * - coef_valid, coef_last
     - 0 from the fifth clk_dsp edge after rst_dsp_n falls until a fade
       starts after the release
   * - coef_data
     - not defined until the sixth clk_dsp edge after rst_dsp_n rises, then
       held until a fade starts (section 6.3)

No port accepts a transfer while the logic behind it is in reset. The
AHB-Lite subordinate takes no transfer while hresetn is 0, and the link and
strobe are ignored while the clk_dsp domain is in reset.

8.2 rst_dsp_n alone
-------------------

A clk_dsp reset alone has the effects below.

* A running update or commit wait is aborted, and so is a fade. Beats can
  still transfer at the first three edges after rst_dsp_n falls, or four
  when the fall meets an edge, and none transfers later. A step cut short has no coef_last. The equalizer store may then hold part of a
  step, and the next update overwrites all of it with step 16.
* SET_VALID becomes 0, and the bank roles return to X committed. The bank
  contents stay.
* DSP_RESET reads 1 within five hclk cycles after rst_dsp_n falls, and 0
  within five hclk cycles after it rises.
* If req is 1 when the hclk side sees DSP_RESET, ABORTED is set. If the
  acknowledge of the update reaches the hclk side first, DONE is set instead.
  Exactly one of them is set for an update that was in flight.
* The AHB-Lite subordinate keeps working. A START is refused with
  REFUSED_RESET while DSP_RESET reads 1, and accepted once it reads 0.

8.3 hresetn alone
-----------------

An hclk reset alone has the effects below.

* Every register, req and every sticky flag return to their reset values.
  The snapshot keeps its value.
* A running update goes on to its commit and fade, and its DONE is never
  set. BUSY reads 0 while SYNTH, COMMIT_WAIT and FADING show that update,
  unless a START is queued behind it (below).
* A START accepted while that update runs is held in clk_dsp until the
  update has committed. It then runs with its own snapshot and sets DONE at
  its commit. Its update time includes the wait. clk_dsp copies its snapshot
  when it first sees the request, so a later hresetn or START loses or
  changes neither.
* If hresetn comes again while that START is held, a START accepted after it
  is queued behind the held one with its snapshot left in hclk, and BUSY
  reads 1, even after a further hresetn, until its update starts. A START in
  that time is refused with REFUSED_BUSY, so at most two wait. The updates
  run in the order accepted, each with its own snapshot, and only one whose
  req is still 1 at its commit sets DONE.
* If hresetn is sampled low at the first edge after a START was accepted,
  the update either runs as above or never starts, and the order is free. If
  it is sampled low later, the update runs. DONE is not set either way.
* The link and the strobe are not affected.
* A transfer whose address phase is in the first cycle after hresetn rises is
  taken.

8.4 Both resets
---------------

With both resets the block returns to its reset state from any state. The
AHB-Lite subordinate takes transfers from the first cycle after hresetn rises.
A START is refused with REFUSED_RESET until DSP_RESET reads 0, and the first
update after the release sends step 16 only.

9. Requests That Meet
=====================

The outcome of every pair of requests that can meet on one register,
handshake or memory is listed below. Where the order is free, every listed
outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - START with no update and no fade
     - accepted
   * - START during a fade with no update running
     - Accepted. Its synthesis runs during the fade, and its commit waits
       for the swap.
   * - START during a synthesis or its crossing
     - refused, REFUSED_BUSY
   * - START during a commit wait
     - refused, REFUSED_BUSY
   * - START after hresetn alone while an update runs
     - Accepted. Its update starts when the running one has committed.
   * - START after a second hresetn while a START is held behind a running
       update
     - Accepted and queued. Its update starts when the held one has
       committed.
   * - START while a START is queued (BUSY 1 after hresetn)
     - refused, REFUSED_BUSY
   * - START after DONE while ack is still falling
     - refused, REFUSED_BUSY
   * - START while the clk_dsp domain is in reset
     - refused, REFUSED_RESET
   * - START within five hclk cycles after rst_dsp_n falls
     - The order is free. The START is refused with REFUSED_RESET, or
       accepted and then ABORTED.
   * - START while BUSY and DSP_RESET are both 1
     - refused, REFUSED_BUSY
   * - Two STARTs in consecutive transfers
     - the first is handled as above, the second is refused with
       REFUSED_BUSY if the first was accepted
   * - START close to the swap strobe
     - The order is free. The update runs either as one made during a fade
       or as one made with no fade, with the same set and beats.
   * - Register write during an update
     - no effect on it (section 5.2)
   * - Write, then read of the same register
     - the read returns the written value
   * - W1C and a set of one flag at the same edge
     - the flag stays set
   * - eq_block_start during a step or before the first step
     - ignored
   * - eq_block_start never comes
     - the fade waits (section 7)
   * - coef_ready at 0
     - the beat is held (section 6.2)
   * - Commit and fade on the banks
     - They never meet, because the commit waits for the swap.
   * - rst_dsp_n near the end of a commit
     - The order is free. DONE or ABORTED is set, never both.
   * - hresetn at the first edge after a START was accepted
     - The order is free. The update runs without DONE, or never starts.
