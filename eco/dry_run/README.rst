.. ----------------------------------------------------------------------------
.. README.rst  Function changes of the metal-only ECO dry run
.. ----------------------------------------------------------------------------

================================================
Deodar-CDCS Function Changes of the ECO Dry Run
================================================

1. Design
=========

The dry run changes the ECO-ready base of the 1.50 GHz grade (release 1.3,
*Deodar-CDCS Specification*, section 13) in one place of each clock domain
and moves the version field to 0x03. It is not a release. Its purpose is to
prove that the base can take a functional fix in the metal layers alone,
mapped onto the spare-cell clusters and the spare tie cells of the version
bits.

The patches apply in order with ``patch -p1`` at the root of a copy of the
base's source tree. The RTL patch holds all three changes, the bench patch
moves the testbench and the unit testbenches to the new behaviour, and the
model patch is empty, because the model holds neither the ID value nor the
register timing. ``change_set.txt`` names the registers of the synthesized
netlist whose D logic changes and the registers that are new.

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 12 22 58

   * - No.
     - Domain
     - Module
     - Change
   * - 1
     - hclk
     - cdcs_ahb_regs
     - STATUS.DONE is set after BUSY has fallen at the end of a handshake,
       through the new register finish_pending
   * - 2
     - clk_dsp
     - cdcs_work_memory
     - the new register write_ready holds back the write enables of work
       buffer macros A3, B1 and B3 in the first cycle after reset release
   * - 3
     - none
     - cdcs_ahb_regs
     - VERSION is 0x03, so the ID register reads 0xCDC50304 at four lanes

2. Behaviour
============

2.1 DONE and START
------------------

finish_pending is set at the hclk edge at which req and the synchronized ack
are both 1, the edge at which the base set DONE. It is cleared at the first
edge with BUSY at 0, and DONE is set at that same edge. DONE therefore reads
1 exactly one hclk cycle after BUSY has fallen, and never together with the
BUSY of its own update. A START written in answer to DONE is accepted at
once, so firmware no longer needs to wait for BUSY = 0 after DONE. The base
set DONE while ack was still falling and could refuse such a START with
REFUSED_BUSY.

DONE comes later than in the base by the time that ack takes to fall, which
was two to three hclk cycles in the testbench at a clk_dsp period of 667 ps.
The W1C clear of DONE by STATUS bit 8 is unchanged, and so is irq, which
still follows IRQ_ENABLE & DONE one hclk cycle later.

finish_pending resets synchronously with hresetn like every other hclk
register. An hresetn between the finish and the fall of BUSY therefore
clears it, and that update sets no DONE, which matches the base's rule that
an update cut by hresetn sets no DONE (*Deodar-CDCS Interface*, section 8.3).
A clk_dsp reset in that window drops ack, so BUSY falls and DONE is set, as
in the base.

2.2 Work-buffer write guard
---------------------------

write_ready is a register on the ungated clk_dsp clock of the work memory.
It reads 0 while the clk_dsp reset is asserted and 1 from the first clk_dsp
edge after the release. The write enable registers of macros A3, B1 and B3
take ``write_ready & |write_hit`` instead of ``|write_hit``, so these three
macros are never written in the first clk_dsp cycle after reset release. The
other five write enables and every chip enable are unchanged.

This change cannot be seen at the ports. write_hit is reset with the rest of
the clk_dsp domain and is 0 in that cycle anyway, so the guard never blocks
a write that the base would make. The change exists only to test the ECO
flow's reach, hold and routing at the most congested place of the layout,
where the pin registers of these macros stand at the corners of the
work-buffer channels.

2.3 Version
-----------

Only bit 0 of the version field changes. Its cell moves from a TIELOx1 to a
TIEHIx1, and the other seven version cells keep their values.

3. Registers
============

The registers that the change set names are listed below, with the names
that synthesis gives them and the clock that drives them in the synthesized
netlist.

.. list-table::
   :header-rows: 1
   :widths: 42 10 22 26

   * - Instance
     - Kind
     - Clock
     - D logic
   * - u_ahb_regs.done$_SDFF_PP0_
     - changed
     - hclk clock mux
     - finish_pending & ~BUSY, held until the W1C clear
   * - u_ahb_regs.finish_pending$_SDFF_PP0_
     - new
     - hclk clock mux
     - finish, held while BUSY is 1
   * - u_work_memory.write_ready$_DFF_P_
     - new
     - clk_dsp clock mux
     - ~rst
   * - u_work_memory.pin_we[0][3]$_DFF_P_
     - changed
     - engine clock gate
     - ~rst & write_ready & \|write_hit
   * - u_work_memory.pin_we[1][1]$_DFF_P_
     - changed
     - engine clock gate
     - ~rst & write_ready & \|write_hit
   * - u_work_memory.pin_we[1][3]$_DFF_P_
     - changed
     - engine clock gate
     - ~rst & write_ready & \|write_hit

Both new registers are registers of their own in the netlist. write_ready
drives only the three pin_we registers, and finish_pending drives only done
and itself. The version bit is no register. Its tie cell is
u_ahb_regs.gen_version[0].u_bit, whose cell gen_low.u_cell becomes
gen_high.u_cell.

4. Verification
===============

The testbench checks the new behaviour as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Testbench
     - Check
   * - cdcs_tb, every update finished by finish_update
     - STATUS is read in every bus cycle from START until DONE. DONE must
       come with BUSY at 0, at most two reads after the last read with BUSY
       at 1.
   * - cdcs_tb, run fade_start
     - a START written in the transfer right after the read that shows DONE
       is accepted during the fade, and its update runs to its own fade
   * - cdcs_tb, every run
     - ID reads 0xCDC50304
   * - periph_ahb_regs
     - no DONE while ack is 1, DONE at the first edge after ack falls, a
       START accepted in answer to DONE while ack is held for eight cycles,
       and the ID value
   * - periph_handshake
     - the flags are read one bus cycle after STATUS is first seen idle,
       because DONE follows the fall of BUSY by one cycle

Note that at the testbench's clock ratio the base drops BUSY two hclk cycles
after DONE, so even the base accepts a START written in the first transfer
after the DONE read. In cdcs_tb the base is caught by DONE arriving with BUSY
at 1. The unit testbench holds ack high long enough that the base refuses
that START.
