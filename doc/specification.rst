.. ----------------------------------------------------------------------------
.. specification.rst  Function, numerics and implementation of cdcs
.. ----------------------------------------------------------------------------

=========================
Deodar-CDCS Specification
=========================

1. Design
=========

Deodar-CDCS (block ``cdcs``) is the chromatic-dispersion coefficient
synthesizer of a dual-carrier 1.6 Tb/s coherent DSP. The chip carries two of
them, one per carrier, and each feeds the coefficient store of its carrier's
frequency-domain CD equalizer. Firmware writes a dispersion value over
AHB-Lite. The block turns it into 2,048 complex weights of quadratic phase,
truncates their impulse response with a raised-cosine window, and fades the new
set into the equalizer in 16 steps. The banks swap only on the equalizer's
block-start strobe.

The block is one flat level in ASAP7, clocked at 1.41 GHz, with 24 SRAM
macros and about 75,000 instances at four lanes. Its ports and registers are
specified in *Deodar-CDCS Interface*.

The main figures of the block are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Coefficient set
     - 2,048 complex coefficients, 2 x 16 bits each
   * - Cross-fade
     - 16 steps, one beat of 16 coefficients (512 bits) a cycle
   * - Clocks
     - clk_dsp 1.41 GHz, hclk 400 MHz, clk_scan 100 MHz
   * - Macros
     - 8 fakeram_256x128 and 16 fakeram7_128x64
   * - Size at LANES = 4
     - about 75,000 instances (estimate)

2. Function
===========

2.1 Update phases
-----------------

An update runs in four phases. The request starts in hclk, and the other three
run in clk_dsp.

1. **Request.** Firmware writes the dispersion and window registers and sets
   CTRL.START. The accepted START takes a snapshot of the registers, and the
   snapshot crosses to clk_dsp by a four-phase request and acknowledge
   handshake whose idle state is 0 on both sides.
2. **Synthesis.** The lanes generate H(k) = exp(j 2 pi a f(k)^2), with
   f(k) = k for k < 1,024 and f(k) = k - 2,048 above. The engine runs a
   2,048-point inverse FFT, multiplies the time response by the raised-cosine
   window, and runs the forward FFT, all in block floating point and
   ping-ponging between work buffers A and B.
3. **Commit.** The last forward pass rounds every point to 2 x 16 bits and
   writes it into the shadow bank. The set is then ready and the acknowledge
   is raised.
4. **Cross-fade.** Step s (1 to 16) sends a blend of the committed and the
   new set over the coefficient link. After every step the unit waits for
   eq_block_start before it sends the next. On the strobe after step 16 the
   bank roles swap, so the new set becomes the committed one.

Step 16 sends the new set itself through a select, so it is exact whatever
the committed bank holds. After a clk_dsp reset no set is committed, and the
first update sends step 16 only before it waits for the swap.

2.2 Overlapping updates
-----------------------

A START during a cross-fade is accepted. Its synthesis runs while the fade
goes on, and only its commit pass waits for the swap, with STATUS.COMMIT_WAIT
set. This keeps the commit from overwriting the bank that is being faded in.
A START is refused while the handshake of an earlier one is in progress,
which covers its synthesis and commit. The outcome of
every START, and of every other pair of requests that can meet, is given in
*Deodar-CDCS Interface*, section 9.

2.3 Bank roles
--------------

Banks X and Y each hold one set. A role register in the cross-fade unit
names the committed bank (0 means X committed and Y shadow). The commit
writes the shadow bank, the fade reads both, and the swap inverts the role.
The commit and the fade never use the banks at the same time, because a
commit that meets a fade waits for the swap.

2.4 Throughput
--------------

The update time is counted in clk_dsp cycles from the hclk edge that ends the
data phase of the write that sets CTRL.START to the first clk_dsp edge at
which coef_valid is 1, that is, the number of clk_dsp edges after the hclk
edge up to and including that one. It must be at most 13,000 cycles at
LANES = 4 for a START made with no update and no fade in progress. A START
held behind an update that runs after hresetn includes the wait
(*Deodar-CDCS Interface*, section 8.3), so it can pass 13,000. The testbench
prints it as ``FIGURE update_cycles N``.

A cross-fade step is counted from the clk_dsp edge at which its first beat
transfers to the edge at which its last beat transfers, both included, with
coef_ready held at 1. It must be 128 cycles. The testbench prints it as
``FIGURE fade_step_cycles N``.

Every pass of the engine takes 1,024 / (LANES / 2) cycles, which is 512 at
four lanes. The update budget at four lanes is summed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cycles
   * - Request crossing, window step division and lane seeding
     - at most 100
   * - 22 passes (11 inverse, 11 forward) x 512
     - 11,264
   * - 22 pass gaps (drain, exponent decision, reseed) x at most 40
     - at most 880
   * - Commit holding register, last words
     - at most 2
   * - Fade pipeline to the coef_data register (section 3.5)
     - 6
   * - Total
     - at most 12,252

The total leaves 748 cycles (5.8%) under the limit. At two lanes the same
budget sums to at most 23,516 cycles, so the limit holds only at four lanes
and above.

3. Units and Pipeline
=====================

3.1 Units
---------

Every unit is one module in one file named after it. The units, their
instance names and their share of the size at four lanes are listed below.
The cell counts are estimates until the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 28 36 14

   * - Module
     - Instance
     - Contents
     - Cells
   * - cdcs_ahb_regs
     - u_ahb_regs
     - AHB-Lite subordinate, registers, status, irq (hclk)
     - 1,500
   * - cdcs_cdc
     - u_cdc
     - request and acknowledge handshake, snapshot capture, status and reset
       state crossings
     - 400
   * - cdcs_sequencer
     - u_sequencer
     - update phases, pass counter, block exponent, commit wait
     - 1,500
   * - cdcs_seed
     - u_seed
     - lane seeds and window step, one shared multiplier and a divider
     - 1,500
   * - cdcs_lane (x LANES)
     - gen_lane[i].u_lane
     - second-order phase recursion, 48 bits, load mux
     - 700 each
   * - cdcs_sincos (x LANES)
     - gen_lane[i].u_sincos
     - phase to cosine and sine, 24 bits, pipelined
     - 7,000 each
   * - cdcs_butterfly (x LANES/2)
     - gen_butterfly[i].u_butterfly
     - radix-2 butterfly, complex multiplier, window multiply, pre-shift,
       peak detect
     - 9,000 each
   * - cdcs_work_memory
     - u_work_memory
     - address generation and 2,128 pin registers of buffers A and B
     - 4,500
   * - cdcs_bank_memory
     - u_bank_memory
     - 2,192 pin registers, role select, stall holding register, commit and
       fade ports of banks X and Y
     - 4,500
   * - cdcs_crossfade
     - u_crossfade
     - 32 blend channels, bank role, skid register, link output
     - 10,000
   * - wrappers
     - u_clock_mux_dsp, u_clock_mux_hclk, u_gate_lanes, u_gate_engine,
       u_gate_fade, u_reset_sync
     - cdcs_sram_256x128, cdcs_sram_128x64, cdcs_clock_gate, cdcs_clock_mux,
       cdcs_sync, cdcs_reset_sync
     - 300

The table sums to about 73,000 cells at four lanes, 48,600 at two and
121,800 at eight. The requirements expect the count to fall by about two
fifths at two lanes, against one third here, so the lane share is probably
larger than the table assumes.

3.2 Sizing parameter
--------------------

The sizing parameter is LANES, with 2, 4 and 8 accepted and 4 the default.
Other values are refused at elaboration, because the butterfly count
B = LANES / 2 must divide 1,024 and the memory mapping assumes a power of
two. The first synthesis counts the cells at 2, 4 and 8 lanes. LANES stays at
4 until the planned size is settled, because the update-time limit fails at
two lanes.

3.3 Recursion loop
------------------

A lane makes one recursion step a cycle. Its loop is a 48-bit add, the load
mux and the reset gate, from register to register, and no pipelining removes
it. The logic budget of the loop is derived below at SS.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - clk_dsp period
     - 709
   * - Setup uncertainty
     - -21
   * - Clock-to-Q, derated
     - about -95
   * - Setup of the capturing flop
     - -22
   * - Left before the derate
     - 571
   * - Left for logic after the 5% derate (571 / 1.05)
     - about 545

A parallel-prefix adder of about eight logic levels at SS is required, and
the loop may use SLVT cells.

3.4 Bank read
-------------

A bank read carries the macro access, the wire to the read register and the
role select in one cycle. The read register sits between its X and Y macros.
The budget below rests on the macros' typical-only timing view, so it is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - clk_dsp period
     - 709
   * - Macro clock early (section 10.2)
     - +60
   * - Setup uncertainty
     - -21
   * - Macro access, 218 ps with the 10% macro derate
     - -240
   * - Setup of the read register
     - -22
   * - Left for the wire and the role select, before the 5% derate
     - 486

Without the early macro clock the same path keeps 426 ps.

3.5 Cross-fade pipeline
-----------------------

A cross-fade word takes six cycles from the bank address register to the
coef_data register at the east edge. The stages are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Work done
   * - 1
     - address register to the pins of all 16 bank macros
   * - 2
     - macro read, role select, read register
   * - 3
     - difference (new - old), 17 bits per part
   * - 4
     - scale by the step number
   * - 5
     - add and round
   * - 6
     - wire to the east edge, coef_data register

coef_ready loads only the output register and a one-word skid register. The
pipeline behind them stalls in each cycle that follows one in which a beat
was offered and not taken, through a register loaded with
coef_ready | ~coef_valid, so a coef_ready at 0 while the output holds no
beat costs no cycle. A macro
output is valid only in the cycle after its access, so the word that leaves
the macros on the first stall cycle is caught in a holding register beside
the read register, and the read resumes from it. No beat is lost or
repeated.

3.6 Feed-forward units and clock gates
--------------------------------------

The sin/cos units and the butterflies are feed-forward. They are pipelined
until every stage keeps 5% of the period as slack at placement at SS, with
scan flops, clock gates, derates and uncertainty included. The sin/cos unit
exports its latency as SINCOS_LATENCY, and the sequencer aligns the lane
output with the buffer read by it.

Three clock gates (cdcs_clock_gate on ICG cells, test enable scan_en) stop
the lanes with their sin/cos units, the engine (butterflies and work-buffer
pin registers) and the cross-fade unit. The 24 macros are clocked from
ungated clk_dsp. Each enable is formed from clk_dsp registers, and the
synchronized reset is ORed into all three, so every gated clock runs during a
clk_dsp reset. With scan_en at 0 the gated clocks run as listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Gated clock
     - Runs
     - Stopped
   * - lanes, engine
     - from the edge after the sequencer takes START to the edge at which
       the commit ends (update_done rises)
     - between syntheses, and in a commit wait from seven cycles after the
       previous pass has drained until the fade ends
   * - cross-fade
     - from the edge after the commit ends to the edge after the one at
       which the strobe that ends step 16 is sampled
     - between fades

The lanes and the engine are enabled together. The lanes only load or step
while the engine runs, and only the engine reads them, so their gate changes
nothing at the ports.

The stopped cross-fade clock holds coef_data between fades, over the span
that *Deodar-CDCS Interface*, section 6.3 gives. The span ends four edges
before the first beat, because the pipeline that the commit restarts fills
in those edges. The testbench checks the rule in every run.

Cells are LVT by default. SLVT is used for the recursion loop and the read
paths, on at most 25% of cells, and RVT where slack allows.

4. Numerics
===========

4.1 Conventions
---------------

All arithmetic is on two's-complement integers. ``>>>`` is an arithmetic
(floor) right shift. Rounding half up by k bits is defined as
``rshr(x, k) = (x + 2^(k-1)) >>> k`` for k > 0, and ``rshr(x, 0) = x``.
Rounding half to even by k bits, ``rhe(x, k)``, equals ``rshr(x, k)`` except
where the k dropped bits are exactly 2^(k-1). There it gives the even one of
the two nearest integers, so ``rhe(1, 1) = 0`` and ``rhe(3, 1) = 2``.
``rhe(x, 0) = x``.

4.2 Formats
-----------

The number formats are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - Dispersion A
     - signed 48 bits, a = A / 2^48 turn per bin^2
   * - Phase
     - unsigned 48-bit fraction of a turn, wrapping mod 2^48
   * - Bin k
     - 0 to 2,047, f(k) = k for k < 1,024 and k - 2,048 above
   * - Mantissa
     - signed 24 bits
   * - Complex point
     - 48 bits, real part [23:0], imaginary part [47:24]
   * - Sine, cosine and window weight
     - signed 24 bits, Q1.22 (1.0 = 2^22)
   * - Coefficient
     - signed 16 bits per part, Q1.14 (1.0 = 16,384), real part [15:0],
       imaginary part [31:16]

The phase of H(k) is exactly ``A * f(k)^2 mod 2^48``.

4.3 Lanes and seeds
-------------------

A lane holds phase, delta and d2, all 48 bits. ``load`` sets them to
phase0, delta0 and delta2. ``step`` does ``phase <= phase + delta`` and
``delta <= delta + d2``, mod 2^48. The lane gives phase[47:24] to its sin/cos
unit, truncated. At two lanes a lane holds two interleaved recursion states
and alternates between them at every step.

A lane covering points u0, u0 + d, u0 + 2d and so on is seeded as shown
below. All seeds are exact mod 2^48.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Phase law
     - phase0
     - delta0
     - delta2
   * - Quadratic, A u^2
     - A u0^2
     - A (2 u0 d + d^2)
     - 2 A d^2
   * - Linear, p u
     - p u0
     - p d
     - 0

cdcs_seed computes the seeds with one shared multiplier, one after another,
in the gap before every pass that uses the lanes.

4.4 Sine and cosine
-------------------

The sin/cos unit takes a 24-bit unsigned phase p (2^24 per turn) and works
as follows.

1. Fold. ``neg = p[23] ^ p[22]``, and z0 is ``{p[22:0], 2'b00}``
   sign-extended to 26 bits, so z0 lies in [-2^24, 2^24) at 2^26 per turn.
2. Start. ``x0 = 10188014`` (round(K 2^24), with K the product of
   1 / sqrt(1 + 2^-2i) for i = 0 to 23) and ``y0 = 0``. x, y and z are 26-bit
   signed.
3. Rotate. For i = 0 to 23, d = +1 when z >= 0 and -1 otherwise, and
   ``x' = x - d (y >>> i)``, ``y' = y + d (x >>> i)``, ``z' = z - d ATAN[i]``.
4. Output. ``cos = rshr(x, 2)`` and ``sin = rshr(y, 2)``, 24 bits. Both are
   negated when neg is 1.

ATAN[i] = round(atan(2^-i) / (2 pi) x 2^26) takes the values below.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 20 10 20

   * - i
     - ATAN[i]
     - i
     - ATAN[i]
     - i
     - ATAN[i]
   * - 0
     - 8,388,608
     - 8
     - 41,721
     - 16
     - 163
   * - 1
     - 4,952,084
     - 9
     - 20,861
     - 17
     - 81
   * - 2
     - 2,616,545
     - 10
     - 10,430
     - 18
     - 41
   * - 3
     - 1,328,199
     - 11
     - 5,215
     - 19
     - 20
   * - 4
     - 666,677
     - 12
     - 2,608
     - 20
     - 10
   * - 5
     - 333,664
     - 13
     - 1,304
     - 21
     - 5
   * - 6
     - 166,872
     - 14
     - 652
     - 22
     - 3
   * - 7
     - 83,441
     - 15
     - 326
     - 23
     - 1

The unit is a pure pipeline of fixed latency, one or two iterations a stage.
Its data registers have no reset, and the sequencer tracks which outputs are
valid.

4.5 Transform
-------------

Both transforms have N = 2,048 points and 11 radix-2 stages, decimation in
time, with input in natural order and output in bit-reversed order. In stage
s (0 to 10), with h = 1,024 >> s, butterfly (g, j) with g < 2^s and j < h
works on p = 2hg + j:

* inputs a = x[p] and b = x[p + h],
* twiddle exponent e = rev_s(g) h, where rev_s reverses s bits (e = 0 at
  stage 0),
* t = b W^e, then x[p] = a + t and x[p + h] = a - t.

W^e = cos(phi) + j sin(phi), with phi = +e / 2,048 turn in the inverse
transform and -e / 2,048 turn in the forward one. The lane phase of a twiddle
is therefore +e 2^37 or -e 2^37 mod 2^48. After stage 10, x[p] holds the
value of index rev_11(p).

Passes 0 to 10 are the inverse stages and passes 11 to 21 the forward
stages. Pass 0 takes its inputs from the lanes (a = H(j), b = H(j + 1,024)
for butterfly (0, j)). Pass 11 applies the window, and pass 21 writes the
bank instead of a work buffer.

4.6 Butterfly and block floating point
--------------------------------------

Every butterfly works on each real component in the steps below.

1. Pre-shift. ``a_s = round(a, sh)`` and ``b_s = round(b, sh)``, with sh in
   {0, 1, 2} and the rounding of the release listed below. Pass 0 always
   uses sh = 1.
2. Twiddle, in passes 1 to 10 and 12 to 21.
   ``t_re = rshr(b_re c - b_im s, 22)`` and
   ``t_im = rshr(b_re s + b_im c, 22)``, with c and s the lane's cosine and
   sine. Passes 0 and 11 use t = b_s without a multiply.
3. Window, in pass 11 only. ``a = rshr(a_s wa, 22)`` and
   ``t = rshr(b_s wb, 22)``, with the weights of section 4.7.
4. Outputs. ``out0 = a + t`` and ``out1 = a - t``, 24 bits.
5. Peak. For every output component of the pass, ``mag(x) = x[23] ? ~x : x``
   on 23 bits, and all of them are ORed into the pass peak.

The next pass uses sh = 2 when peak[22] is 1, sh = 1 when peak[21] is 1, and
sh = 0 otherwise. After the pre-shift every component is at most 2^21 in
magnitude, to within rounding, so an output stays below
2^21 (1 + sqrt 2) < 2^23 and needs no saturation. The block exponent E is the sum of every pass's sh, pass 0's
included. It is kept in a register beside each buffer and carried through the
passes.

The two releases differ only in the rounding of the pre-shift, as listed
below. Release 1.1 reads 0x02 in the version field of the ID register
(*Deodar-CDCS Interface*, section 4.2).

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Release
     - Pre-shift
     - Round bit added to ``x >>> sh``
   * - 1.0
     - ``rshr(x, sh)``, half up
     - x[sh-1]
   * - 1.1
     - ``rhe(x, sh)``, half to even
     - x[sh-1] AND (x[sh] OR any of x[sh-2:0])

The round bit is 0 when sh = 0. It is formed in the first stage of the
butterfly beside ``x >>> sh`` and added later, by the recoding of the
multiplicands and by the point a in the second stage, so release 1.1 adds no
register. The twiddle and window products round half up in both releases.

4.7 Window
----------

The time index n (0 to 2,047) gives t = n for n < 1,024 and t = n - 2,048
above, and u = abs(t) (0 to 1,024). N1 = WIN_FLAT and T = WIN_TAPER. The
weights are Q1.22:

* w = 2^22 where u < N1,
* w = 0 where u >= N1 + T (compared on 12 bits, without wrap),
* w = (2^22 + cos) >>> 1 elsewhere, with cos from the window lane.

The time response of H(k) is centred on n = 0 and wraps, because f(k) is
signed. Bin f has its energy near t = -4,096 a f, so with a = 2^-14 bin +512
lies at t = -128 (n = 1,920). The window therefore acts on the circular
distance u and is symmetric about n = 0. Over the index it is flat, falls,
is zero, rises and is flat again, and the lanes of the upper half points
count u down.

The taper phase is (u - N1) stepw turns, with stepw = floor(2^47 / T) as a
48-bit fraction of a turn (stepw = 2^48 - 1 when T = 0, where no taper point
exists). cdcs_seed forms stepw by a restoring division at the start of every
update. A window lane covering u0, u0 + d and so on (d = +1 or -1) is seeded
with phase0 = (u0 - N1) stepw, delta0 = d stepw and delta2 = 0, mod 2^48.
Because the phase is exact mod 2^48, seeding at the first point of the pass
gives the same taper phases as seeding at the first taper point.

With WIN_FLAT and WIN_TAPER at their reset values every weight is 0, so every
coefficient of the set is 0.

4.8 Commit rounding
-------------------

Every component z of the pass 21 outputs is scaled by k = 19 - E. It becomes
``rshr(z, k)`` when k > 0 and ``z << -k`` otherwise, and is then saturated to
[-32,768, 32,767]. The shift folds the 1/N of the inverse transform and the
Q1.22 to Q1.14 change into the block exponent, so every committed set has the
same Q1.14 format and no exponent is stored or sent. Window ripple can lift a
part above 1.0 (1.17 with N1 = 64 and T = 1), which the format's range holds.
A sharp window on a large dispersion can lift a part above 2.0, and the part
then saturates. In the bench's saturating case (A = 0xE440F90D7E6C,
N1 = 802, T = 0) the exact set reaches 2.018 at bin 0.

The commit rounds half up in both releases. It moves a part by at most
1/2 LSB, and its bias is 2^-(k+1) LSB on average (1/128 LSB at k = 6), which
is negligible. The larger bias of release 1.0's pre-shifts is described in
section 4.10.

4.9 Cross-fade blend
--------------------

Step s sends, for every coefficient and each 16-bit part,
``c = old + (((new - old) s + 8) >>> 4)`` for s = 1 to 15, and ``c = new``
by a select for s = 16. The difference has 17 bits. The result always lies
between old and new, so it needs no saturation.

4.10 Accuracy
-------------

The committed set is compared with the same synthesis in double precision.
The reference takes the exact chirp phase A f(k)^2 mod 2^48, an exact
inverse DFT, the window of section 4.7 with exact raised-cosine weights and
an exact forward DFT scaled by 1/N. It is saturated to the coefficient range
as the commit is. The error of a part is the committed value less the
reference, in LSBs of Q1.14 (2^-14).

The bounds of each release are listed below beside the largest errors found.
Release 1.0 rounds the pre-shifts half up and release 1.1 half to even, and
both round the commit half up (sections 4.6 and 4.8). The errors do not
depend on LANES, because the lanes' phases are exact and the passes do the
same arithmetic at every lane count.

.. list-table::
   :header-rows: 1
   :widths: 30 13 21 13 23

   * - Error
     - Release 1.0
     - Largest found, 1.0
     - Release 1.1
     - Largest found, 1.1
   * - Any part, any setting
     - 17 LSB
     - 17.00 LSB (A = 0x70, bin 0)
     - 6 LSB
     - 5.65 LSB (A = 0xFFFFF5367D96, N1 = 0, T = 1,951, bin 1,024)
   * - Any part, abs(A) <= 4,096
     - 17 LSB
     - 17.00 LSB
     - 0.7 LSB
     - 0.68 LSB
   * - Any part, abs(A) > 4,096
     - 13 LSB
     - 13.00 LSB (bin 0)
     - 6 LSB
     - 5.65 LSB
   * - Bin 0
     - 17 LSB
     - 17.00 LSB
     - 0.75 LSB
     - 0.70 LSB
   * - Bins 1 to 7
     - not bounded
     - 8.00 LSB
     - 1.1 LSB
     - 1.01 LSB
   * - Bins 8 to 2,047, abs(A) > 4,096
     - 5 LSB
     - 5.00 LSB
     - 6 LSB
     - 5.65 LSB
   * - RMS over the 4,096 parts of one set
     - 0.52 LSB
     - 0.514 LSB
     - 0.48 LSB
     - 0.473 LSB
   * - RMS over every part of the sweep
     - not bounded
     - 0.336 LSB
     - not bounded
     - 0.205 LSB

The bounds rest on the largest errors found, which are not proved to be the
largest at every setting that the registers allow (A over its whole 48-bit
range and N1 and T each from 0 to 2,047, *Deodar-CDCS Interface*, section
4.2). Accuracy sweep 01 ran the model of release 1.0 on 38,186 settings: the
bench cases, a grid of corners, every A from -4,096 to 4,096 at three
windows, 8,000 random settings and a local search around the worst. Accuracy
sweep 03 ran the model of release 1.1 on the same groups with the same seed,
38,178 settings after its own search, and found at most 4.10 LSB
(A = 0xFFFFFD4891E4, N1 = 2, T = 1,878). Settings near that one, outside the
sweep, give release 1.1 larger errors, up to 5.649 LSB in the imaginary part
of bin 1,024 at A = 0xFFFFF5367D96, N1 = 0, T = 1,951 and 5.568 LSB at
A = 0xFFFFF5367D98, N1 = 1, T = 1,929, so its bound is 6 LSB. The block's
committed sets equal the model's bit for bit in simulation. Every other
figure of release 1.1 in the table is sweep 03's. The model test
``test_accuracy_within_stated_bounds`` holds the largest error, the error at
bin 0 (release 1.1 only) and the RMS of one set on 15 settings in release 1.0
and 19 in release 1.1, the worst ones of the sweeps included. On its
settings of release 1.1 it holds the largest error to 4.2 LSB.
``test_accuracy_check_rejects_truncation`` shows that the same check fails
when the pre-shift and the commit truncate instead of rounding. In release
1.1, ``test_accuracy_check_rejects_half_up_pre_shift`` shows that it fails on
14 of the 19 settings when the pre-shift rounds half up as in release 1.0.

**Phase.** The 48-bit phase of every lane equals A f(k)^2 mod 2^48 exactly at
all 2,048 bins, for every A and at 2, 4 and 8 lanes. Every lane operation is
an addition mod 2^48 of seeds that are A times an integer, so the phase at a
bin is A times an integer that depends only on the bin, and exactness at
A = 1 gives it for every A. The model test
``test_chirp_lanes_match_closed_form`` compares all 2,048 bins with the
closed form for each of the 48 single-bit values of A, the extremes and 16
random values, at each lane count.
``test_chirp_check_rejects_perturbed_seed`` shows that the comparison fails
when delta2 is 1 LSB high. The only phase error is
the truncation to 24 bits at the sin/cos input (section 4.3).

**Bias of release 1.0 at the lowest bins.** Rounding half up is biased. A
pre-shift by one bit (section 4.6) leaves an error of 0 on an even component
and +1/2 LSB on an odd one, +1/4 LSB on average, and a shift by two bits
leaves +1/8 LSB on average. Every pass with sh > 0 therefore adds an offset
of about (1 + j) / 4 LSB of its own scale to all 2,048 points. The later
stages keep the mean of the offset over the points and each later shift
halves it, so when every inverse pass shifts, the offsets of passes 0 to 11
reach the window as about (1 + j) / 2 LSB of pass 11's scale. The window
weights this offset and the forward transform sums it into bin 0, where each
part is raised by about

    S / 2 x 2^(E11 - 19) LSB,

with S the sum of the window weights as fractions of 1.0 (at most 2,048) and
E11 the block exponent after pass 11. The share of the offsets that varies
over the points lands on bins 1 to 7, with up to 8 LSB in accuracy sweep 01.
The forward passes add little, because at E11 = 13 none of them shifts and
at E11 = 12 at most one does. A spread time response has a smaller E11 and
therefore a bias smaller by 2^(E11 - 13). With the whole window flat and
E11 = 13 the estimate is 16 LSB. The worst of accuracy sweep 01 is 13 LSB
for abs(A) > 4,096, because the dropped bits are not all random.

Where abs(A) is a few hundred or less, the sine parts of H(k) are only a few
LSBs and many components of the inverse passes are 1. Rounding half up keeps
such a component at 1 (``rshr(1, 1) = 1``), so it carries a whole LSB
through every shift instead of a quarter. Of all A up to 4,096 in magnitude
this lifts only A = 0x20 and A = 0x70 above 13 LSB, to 16 and 17 LSB in the
imaginary part of bin 0 and 16 and 15 LSB in that of bin 1,024.

**Release 1.1.** Rounding the pre-shifts half to even removes the bias. An
exact half goes down as often as up, so no pass adds an offset on average.
Over accuracy sweep 03 the error is at most 0.70 LSB at bin 0 and 1.01 LSB at
bins 1 to 7. The largest error left lies at bin 1,024 (5.649 LSB, above).
Rounding half up gives sweep 03's worst set (4.10 LSB at bin 1,024) 8.00 LSB
at bin 0, so the error at bin 1,024 is not part of the bias.
Rounding the commit half to even as well changes the totals by less than
0.1 LSB (4.04 LSB at most and 0.70 LSB at bin 0 in accuracy sweep 02, a
what-if of the model), so the commit keeps rounding half up.

5. Memories
===========

5.1 Macros
----------

Two macro types from the ASAP7 platform are used. Both have one port, pins on
one long edge on M4, and a typical-only timing view with 218 ps of access,
50 ps of setup and 50 ps of hold.

.. list-table::
   :header-rows: 1
   :widths: 18 24 10 48

   * - Memory
     - Macro
     - Count
     - Organisation
   * - Buffers A, B
     - fakeram_256x128, 16.72 x 84 um
     - 4 each
     - 1,024 words of two points, bits [127:96] unused
   * - Banks X, Y
     - fakeram7_128x64, 16.72 x 21.6 um
     - 8 each
     - 1,024 words of two coefficients

Every macro input is driven by a register placed at the macro pins, and
every macro output is captured by a register beside it. Only the role select
lies between the bank outputs and their registers.

The kit's macro model ORs a write into the stored word, and the kit ships
only an empty stub for fakeram7_128x64. The project therefore has its own
model of each macro, used in every RTL and netlist simulation. It
overwrites on a write, returns the old word on a read during a write, gives
rd_out only in the cycle after an access with ce_in at 1, and gives X on
rd_out in any other cycle.

5.2 Work buffers
----------------

A work-buffer word (128 bits) holds point 0 in [47:0] and point 1 in
[95:48], with [127:96] at 0. In the numbering of stage s, word
b = g h + j holds the inputs (x[p], x[p + h]) of butterfly (g, j).

Word b is stored in both buffers and in every pass at

* macro M(b) = {parity(b & 0x155), parity(b & 0x3FF)}, two bits, MSB first,
* address b[9:2].

The mapping is a bijection. Every cycle's reads and every cycle's writes fall
in distinct macros at 2, 4 and 8 lanes, which the model checks exhaustively.
The address mapping absorbs every reordering, so no pass exists for the
weights, the window or the bit reversal.

5.3 Pass schedule
-----------------

For stages s <= 9, with hh = h / 2, pair q (0 to 511) is made of
m = q / hh, j = q mod hh and g = rev_s(m). It holds butterflies (g, j) and
(g, j + hh), which share the twiddle exponent e = m h. The pair reads words
b and b + hh (b = g h + j). It writes word b = (out0 of (g, j), out0 of
(g, j + hh)) and word b + hh = (out1 of (g, j), out1 of (g, j + hh)), both in
the numbering of stage s + 1.

In stage 10, pair q is made of g = rev_10(2q) and g + 512, with twiddle
exponents 2q and 2q + 1, and reads words g and g + 512. The inverse stage 10
writes words 2q (out0 and out1 of g) and 2q + 1 (of g + 512) in the numbering
of the forward stage 0.

The pairs of each cycle c are listed below for each lane count.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - LANES (B)
     - Pairs of cycle c
   * - 2 (1)
     - butterfly c mod 2 of pair c / 2, with the pair's two words written
       one a cycle after both butterflies, through a holding register
   * - 4 (2)
     - pair c
   * - 8 (4)
     - q and q + qq with qq = hh / 2 and q = (c / qq) hh + c mod qq in
       stages s <= 8, c and c + 256 in stage 9, and 2c and 2c + 1 in
       stage 10

At four lanes, lanes 0 and 1 feed butterfly 0 and lanes 2 and 3 feed
butterfly 1. Their use by pass is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pass
     - Lane use at four lanes
   * - 0
     - quadratic seeds with A and d = 1: lane 0 bins c, lane 1 bins
       1,024 + c (f from -1,024), lane 2 bins 512 + c, lane 3 bins
       1,536 + c (f from -512)
   * - 11
     - window phases: n = c and c + 1,024 (u = c and 1,024 - c) for
       butterfly 0, n = c + 512 and c + 1,536 (u = 512 + c and 512 - c) for
       butterfly 1, d = +1, -1, +1, -1
   * - Other
     - twiddles on lanes 0 and 2. In stages s <= 9 the lane steps by h once
       every hh cycles, and in stage 10 butterfly 0 takes 2c and butterfly 1
       takes 2c + 1, stepping by 2 every cycle

5.4 Banks and the commit
------------------------

A bank word (64 bits) of macro m at address w holds coefficient 16w + 2m in
[31:0] and 16w + 2m + 1 in [63:32]. Beat w of a fade step therefore reads
address w in all 16 bank macros, and bank row m carries
coef_data[64m+63:64m].

The forward stage 10 pair q makes coefficients k = 2q (out0 of g),
k + 1 (out0 of g + 512), k + 1,024 (out1 of g) and k + 1,025 (out1 of
g + 512). The lower word (k, k + 1) goes to macro (k >> 1) & 7 at address
k >> 4. The upper word (k + 1,024, k + 1,025) goes to the same macro at
address (k >> 4) + 64, and the macro has one port and no write mask. The
lower words are therefore written at once, and the upper words are held for
one cycle in a holding register of LANES / 4 words (two half words at two
lanes). They are written in the next cycle, while that cycle's lower words go
to other macros. No macro gets two writes in one cycle.

The commit ports of cdcs_bank_memory take, for each macro m of the shadow
bank, commit_we[m], commit_addr[7m+6:7m] and commit_data[64m+63:64m], and
route them by the role. The fade port takes one address for all 16 macros
and returns the committed and the shadow words in the read registers.

6. Clocks
=========

The clocks are listed below. hclk is asynchronous to clk_dsp.

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 48

   * - Clock
     - Period
     - Source
     - Domain
   * - clk_dsp
     - 709 ps
     - DSP core PLL, entering at the PLL keep-out
     - lanes, engine, memories, cross-fade and sequencer, reset rst_dsp_n
   * - hclk
     - 2,500 ps
     - fabric
     - AHB-Lite registers, reset hresetn
   * - clk_scan
     - 10,000 ps
     - tester
     - every scan flop in mode shift

Setup uncertainty is 21 ps on clk_dsp, 75 ps on hclk and 75 ps on clk_scan,
and hold uncertainty 8 ps on each. Derates are 5% on cells and nets, early
and late, and 10% on the macros, whose view is typical only. Setup is closed
at SS (0.63 V, 100 C), and hold at SS and FF. TT is timed as well.

The crossings are the request and acknowledge levels and the status and reset
levels, each through a two-flop synchronizer (cdcs_sync), and the snapshot
words, held stable and qualified by the synchronized request. Each crossing
path is bounded by a maximum delay of 709 ps that ignores clock latency, and
its hold check is cut. This exception is safe because every such path carries
a single level change or a word that is held stable until the synchronized
level that qualifies it has settled.

7. Resets
=========

7.1 Reset scheme
----------------

Each domain has its own reset, used by the registers as a synchronous input,
because no ASAP7 scan flop has an asynchronous clear. hresetn is released
synchronously to hclk by the system, as AMBA requires, so the hclk domain uses
it directly and leaves reset on the same edge as the bus manager. rst_dsp_n
is asynchronous. It enters cdcs_reset_sync, in which two flops clear
asynchronously and release after two clk_dsp edges. Their output therefore
falls between clock edges, and two plain flops follow them. Without those, the
assertion would reach synchronous reset inputs and clock-gate enables at an
arbitrary time, so a register could take part of a reset, or go metastable, at
the edge where it loads a beat. The synchronized reset asserts at the second or
third clk_dsp edge after rst_dsp_n falls and releases at the fourth or fifth
edge after it rises, the later one when the change of rst_dsp_n meets an edge. All four flops stay out of the scan chains. The synchronized reset is
ORed into every clock gate's enable, so gated units see it. Each domain's reset
state crosses to the other through a synchronizer.

7.2 Minimum lengths
-------------------

The minimum length of each reset is listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum low
     - What it must cover
   * - rst_dsp_n
     - 12 ns
     - 16 clk_dsp edges and 4 hclk edges
   * - hresetn
     - 4 hclk cycles
     - 4 hclk edges

In clk_dsp the synchronized reset asserts within three edges. Every
clock-gate latch then opens within one edge, one gated edge loads the reset
values, and the release takes five edges, so ten edges suffice. Sixteen edges
(11.3 ns) are required, which leaves margin for the distribution of the reset.
The reset state must also reach the hclk side, where it stops START and aborts
the handshake. The synchronized reset is high for at least as long as
rst_dsp_n is low, because it asserts at most three edges late and releases at
least four edges late. It passes a two-flop synchronizer, so it must span four hclk edges
(10 ns): one that may go metastable, two through the synchronizer and one at
which the refusal and abort act. A window of 12 ns holds at least floor(12 / 0.709) = 16
clk_dsp edges and floor(12 / 2.5) = 4 hclk edges whatever the phase, so
12 ns covers both.

hresetn clears the request at its first edge. The low request reaches
clk_dsp within two clk_dsp edges, the acknowledge falls one edge later, and
two more hclk edges carry the low acknowledge back through its synchronizer.
With four hclk cycles no stale acknowledge is seen after the release. The
hresetn state reaches clk_dsp within the first hclk cycle.

7.3 A reset of one domain alone
-------------------------------

A clk_dsp reset alone aborts a running update and any fade, and drops
coef_valid. The bank contents stay, but the role returns to X committed and no
set counts as committed, so the next update sends step 16 only. The hclk side
sees the reset state as STATUS.DSP_RESET. While it is set, a START is refused,
and a request in flight is dropped and flagged as aborted. After a clk_dsp
reset the request edge detector starts at 1, so a request that was left high
never starts an update.

An hclk reset alone clears the registers and the request, but it does not stop
clk_dsp. An update that is already running continues to its commit and fade.
Its request has been dropped, so its commit raises no acknowledge and its DONE
is never set. A START accepted after the reset raises a new request while that
update may still run. The clk_dsp side holds such a request until the running
update has committed, and then starts it with its own snapshot, so two
settings are never mixed. It copies the snapshot into a register of its own
when it first sees the request, so a later hresetn or START can neither
drop the request nor change its setting. A second START, accepted after a
further hresetn while the first still waits, is queued with its snapshot
left in the hclk registers. STATUS.BUSY then reads 1 until the queued update
starts, so no third request can wait. While the hresetn state is asserted in
clk_dsp, no new request is taken.

The outcome at the ports of each reset, alone and together, is given in
*Deodar-CDCS Interface*, section 8.

8. Modes and Scan
=================

The modes are func and shift. A clock mux (cdcs_clock_mux) at the root of
each domain selects clk_scan when scan_mode is 1. Mode func defines clk_dsp
and hclk only, with scan_mode and scan_en held at 0. Mode shift defines
clk_scan only, with scan_mode and scan_en held at 1 and both resets held
inactive.

Every register except the reset synchronizer's flops is a scan flop (SDFH,
whose QN output inverts the chain). The macros are not in the chains. There
are 16 chains, 15 in clk_dsp and one in hclk, so no chain crosses domains.
The chains are stitched by placement after global placement and balanced to
within 10% in clk_dsp. scan_en has its own buffer tree. Until the chains are
stitched, scan_in is unused and scan_out is tied to 0. A shift simulation
flushes every chain.

9. Floorplan
============

9.1 Outline
-----------

The outline is a rectangle of width to height 1 : 1.3 at 62% starting
utilization. Utilization counts standard-cell area after scan plus macro area
over the core less the keep-out. The first estimate of the core is derived
below. It is fixed at RTL freeze from the synthesized area.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area
   * - Standard cells after scan (estimate)
     - 10,200 um2
   * - 8 x fakeram_256x128 (1,404.5 um2 each)
     - 11,236 um2
   * - 16 x fakeram7_128x64 (361.2 um2 each)
     - 5,778 um2
   * - Placed area at 62%: (10,200 + 17,014) / 0.62
     - 43,894 um2
   * - PLL keep-out, 35 x 35 um
     - 1,225 um2
   * - Core
     - 45,119 um2, about 186 x 242 um

The synthesized netlist at four lanes is larger than the estimate, with about
15,400 um2 of standard cells once scan flops replace the plain ones. The flow
sizes the die from that netlist by the same rule, which gives a die of
206.928 x 268.920 um with a core margin of 2.16 um (61.9% at the floorplan,
placement 05 in the runs records). The README gives the outline of the
current netlist.

9.2 Arrangement
---------------

The first floorplan follows the data flow from the northwest to the east.

* **PLL keep-out.** 35 x 35 um at the northwest corner, with a placement
  blockage and routing obstructions on M1 to M9. No cells, rows, signal wires
  or supply straps lie in it. The PLL's analog supply and loop filter sit
  there.
* **Control band.** Along the north edge east of the keep-out: the AHB-Lite
  registers, the crossing, the sequencer and the seed unit.
* **Work buffers.** A in the west and B in the centre, each as two stacks of
  two macros facing a pin-register channel of about 14 um. The left stack is
  mirrored (MY) and the right one is not (R0). The butterflies lie between A
  and B, and the lanes with their sin/cos units lie above the stacks, below
  the control band.
* **Banks.** Two columns of eight in the east. Y has its pins facing east
  (MY) and X its pins facing west (R0), with the read registers and blend
  logic in the channel between them. Row i of X sits beside row i of Y, and
  the coef_data registers of row i stand in a strip at the east edge beside
  that row.

Macros are placed on the routing grid with halos for their pin registers.
Soft placement blockages keep other logic out of the mouths of the channels.
Signals route on M1 to M7.

9.3 Pins
--------

The pins are placed by edge as listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Pins
   * - North
     - AHB-Lite and irq east of the keep-out, and clk_dsp at the keep-out's
       east side
   * - East
     - coef_valid, coef_ready, coef_last, coef_data[511:0] and
       eq_block_start, with coef_data[64i+63:64i] beside bank row i
   * - West, below the keep-out
     - rst_dsp_n, clk_scan, scan_mode, scan_en, scan_in[15:0],
       scan_out[15:0]

10. Clock Tree and Skew Plan
============================

10.1 Tree
---------

clk_dsp enters on the north edge at the east side of the PLL keep-out, about
330 um of Manhattan distance from the farthest bank macro. A trunk on M6 and
M7 with double width and spacing runs from the root to the centre of the
macro area, and the tree is built below it. The insertion delay of clk_dsp is
at most 380 ps, its skew at most 60 ps apart from the scheduled offsets, and
every scheduled offset is met within 15 ps.

10.2 Scheduled offsets
----------------------

The scheduled offsets are listed below. They are counted from the mean
arrival of the domain's clock at its registers. The achieved values are
reported from the routed, extracted tree at every corner, in the README and
the runs records.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 12 10 36

   * - Offset
     - Sinks
     - SS
     - FF
     - Tolerance
     - Reason
   * - Macro early
     - clock pins of all 24 macros
     - -60 ps
     - -35 ps
     - +/-15 ps
     - Gives the bank and buffer reads 60 ps and pays most of the macros'
       50 ps input hold. The write side can afford it because every macro
       input comes from a pin register beside the macro.
   * - None
     - port registers of coef_*, eq_block_start and AHB-Lite
     - 0 ps
     - 0 ps
     - +/-15 ps
     - The port budgets count from the mean arrival.

The macros are taken off the register tree before clock tree synthesis and
hung on a branch tapped higher on the trunk, so they arrive early. The FF
value follows from the branch's cells and wire at about 0.6 of the SS value,
so it is planned and reported at its own corner.

10.3 Hold buffers
-----------------

With the macros 35 ps early at FF, hold at a macro input is only a few ps
positive, and negative at the edge of the tolerance (estimate, typical-only
macro view). One hold buffer is therefore budgeted for each macro input, as
derived below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - Inputs of a fakeram_256x128 (clk excluded): 1 + 1 + 8 + 128
     - 138
   * - Inputs of a fakeram7_128x64 (clk excluded): 1 + 1 + 7 + 64
     - 73
   * - All macro inputs: 8 x 138 + 16 x 73
     - 2,272
   * - Buffer area at 0.073 um2 each
     - about 170 um2
   * - Share of 10,200 um2 of cells
     - 1.6%
   * - The specification's limit
     - 7% (714 um2)

Hold buffers are measured as a share of the final standard-cell area. The
measured share is reported in the README and the runs records.

11. Power Grid
==============

The grid uses the layers listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - M1, M2
     - standard-cell rails
   * - M5, M6
     - straps over the logic, and over the macros to join their M4 supply
       pins
   * - M7
     - straps over the macros and the logic
   * - M8, M9
     - power only, forming the block's supply pins

Static IR drop is at most 3% on each rail. For the analysis each
fakeram_256x128 draws 8 mW and each fakeram7_128x64 4 mW. The density this
gives is derived below as an estimate.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Area
     - Power
     - Area
     - Density
   * - Whole core
     - 128 mW
     - 45,100 um2
     - 2.8 W/mm2
   * - Work buffers with their channels (2 x 47.4 x 168 um)
     - 64 mW
     - 15,900 um2
     - 4.0 W/mm2
   * - Bank columns with their channel
     - 64 mW
     - about 10,700 um2
     - about 6 W/mm2

Because of these densities the grid is sized from a drop analysis on the
floorplan, before the outline is frozen. The bank columns get wider and denser
M7, M8 and M9 straps than the rest. The power sources are points on every M9
strap at a 20 um pitch, standing for the parent's straps above, and the parent
must connect to every M9 strap at those points. The 3% is the block's own
share, and the parent's drop down to the M9 straps adds to it. The measured
drop is reported in the README and the runs records.

12. The 1.50 GHz Grade
======================

12.1 Scope
----------

The 1.50 GHz grade (release 1.2) is revision 1.1's function for the DSP's
next speed bin, whose core PLL runs at 1.50 GHz: clk_dsp at 667 ps at SS
(0.63 V, 100 C). Every other target of sections 1 to 11 holds unchanged:
hclk and clk_scan, the uncertainties, derates, port delays in ps, drivers
and loads, the cell ceiling, the static drop, the layers, the macros' power,
the update time, the fade step, the outline and revision 1.1's accuracy
(sections 4.6, 4.8 and 4.10, 6 LSB at most in any part). The grade is laid out anew in the same
outline, with the same pins, pin order and supply grid, so that the DSP top
swaps it in for revision 1.1.

12.2 RTL and latencies
----------------------

The grade's RTL is revision 1.1's, unchanged. Revision 1.1's RTL, synthesized
and placed at 667 ps with the grade's constraints, left no endpoint failing
and none under 13.5 ps at SS before the clock tree, in any class of path
(the grade trial in the runs records). No unit is restructured and no stage
added, so every latency in cycles is revision 1.1's: an update takes 11,572
cycles at four lanes from START to the first beat (7.72 us at 667 ps), a
fade step 128 cycles, a cross-fade word six cycles from bank address to the
east edge, and the link, strobe, register map, ID and every cycle timing of
*Deodar-CDCS Interface* are revision 1.1's.

12.3 Budgets at 667 ps
----------------------

The recursion loop of section 3.3 and the bank read of section 3.4 at the
grade's period are listed below. Both are estimates in the same sense as
there.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Item
     - Loop, ps
     - Bank read, ps
   * - clk_dsp period
     - 667
     - 667
   * - Macro clock early (section 12.4)
     -
     - +60
   * - Setup uncertainty
     - -21
     - -21
   * - Clock-to-Q, derated
     - about -95
     -
   * - Macro access, 218 ps with the 10% macro derate
     -
     - -240
   * - Setup of the capturing flop
     - -22
     - -22
   * - Left
     - 529, about 504 after the 5% derate
     - 444, for the wire and the role select

The rst_dsp_n bound and the crossing bounds of section 6 are one clk_dsp
period, 667 ps. The minimum reset of section 7.2 stays 12 ns: a window of
12 ns holds at least floor(12 / 0.667) = 17 clk_dsp edges and 4 hclk edges.

12.4 Skew plan
--------------

The grade keeps the offsets of section 10.2, derived again at 667 ps from
the grade trial, whose clocks are ideal:

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 12 10 36

   * - Offset
     - Sinks
     - SS
     - FF
     - Tolerance
     - Reason at 667 ps
   * - Macro early
     - clock pins of all 24 macros
     - -60 ps
     - -35 ps
     - +/-15 ps
     - The macro inputs' 50 ps hold at FF is still the reason: without the
       offset every macro input would need a hold buffer (section 10.3).
       The write side can give 60 ps: its worst path had +291.3 ps at SS
       with ideal clocks. The read side gains 60 ps on +199.7 ps.
   * - None
     - port registers of coef_*, eq_block_start and AHB-Lite
     - 0 ps
     - 0 ps
     - +/-15 ps
     - The port budgets count from the mean arrival, and the delays in ps
       are the 1.41 GHz block's. coef_ready, the tightest port path
       (+41.2 ps at SS with ideal clocks), has no room for an offset.

No register gets an offset of its own: the worst register-to-register path
had +13.5 ps before the tree, and useful skew would take it from the
neighbouring stage of the same pipeline. Insertion stays at most 380 ps, skew
at most 60 ps apart from the offsets above, and each offset within 15 ps of
its plan at SS and FF.

12.5 Floorplan and cells
------------------------

The die, core, keep-out, macro places, pins, pin order and the supply grid
on M8 and M9 with its feed points are those of sections 9 and 11. The
floorplan takes the frozen die instead of solving it from the netlist, and
the grade's cells after scan must stay within 15,930 um2 at the floorplan,
3% over revision 1.1's 15,466.9 um2. Revision 1.1 routed at 16,161.5 um2 of
cells with 87 gcell edges over the router's reserve, none short of tracks,
at the corners of the work-buffer channels, and the grade's extra cells land
in the same channels. SLVT cells stay at most 25% of the cells.

13. The ECO-Ready Base of the 1.50 GHz Grade
============================================

13.1 Scope
----------

The base is the next layout of the 1.50 GHz grade (section 12), built so
that a later fix can be made in the metal layers alone. Its function is the
grade's: the same RTL behaviour, the same ID value (version 0x02), clk_dsp
at 667 ps and every target of section 12, in the same outline, with the same
pins, pin order and supply grid on M8 and M9, so that the DSP top swaps it
in. It is release 1.3, signed off from a clean clone. Sections 13.2
to 13.5 give the base, and sections 13.6 and 13.7 the metal-only ECO flow
and the dry run that proves it.

13.2 Version bits
-----------------

Each bit of the ID register's version field (*Deodar-CDCS Interface*, ID
register) is the output of a tie cell of its own: TIELOx1 for a 0 and
TIEHIx1 for a 1, instantiated in the RTL in a module whose instances
synthesis must keep (the dont_touch attribute), so that the bits are not
folded into constants in the read multiplexer. A metal change sets a new
version by moving a bit's net to a spare tie cell of the other value, which
a cluster within 24 um holds (section 13.4). The value stays 0x02.

13.3 Spare cells
----------------

The spares come in clusters. The mix follows the grade's routed netlist
(make base-mix), counted by function: of 106,254 cells, 22,033 inverters,
18,681 scan flip-flops, 16,260 AO32 (the registers' hold-and-reset gate),
6,149 buffers, 9,112 XOR and XNOR and, for control, 7,841 two-input AND,
OR, NAND and NOR gates and 3,734 AOI and OAI gates. A cluster holds:

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Cell
     - Count
     - Reason
   * - DFFHQNx1
     - 2
     - a register of the cluster's domain; a non-scan flop, since spares stay
       out of the chains
   * - AO32x1
     - 2
     - one for each spare flop: the block's registers hold and reset
       through an AO32 before D, since they reset synchronously and the
       gated units recirculate; a spare flop needs the same gate
   * - AOI21x1, OAI21x1
     - 1 each
     - control terms of three inputs
   * - NAND2x1, NOR2x1
     - 1 each
     - decodes and qualifiers of a control fix
   * - INVx2
     - 2
     - polarity, and the reset's inversion where a fix needs it
   * - XOR2x1, XNOR2x1
     - 1 each
     - compares, parity and counter bits
   * - BUFx4
     - 1
     - a strong buffer for a net that must reach another cluster
   * - HB1xp67
     - 2, and 2 more within 8 um of a macro
     - hold: a metal change can mend hold only with spares, and grade route
       02 put its hold buffers mostly on the macros' inputs (hold at FF was
       +5.1 ps)
   * - TIELOx1, TIEHIx1
     - 1 each
     - the tie-low cell ties every spare input of the cluster; the tie-high
       cell serves a new constant or a version bit

Sizes are x1 or x2, not the smallest xp sizes, which synthesis bars, so
that a spare drives a net of the reach's length (24 um) without a buffer;
the delay cell HB1xp67 is the one xp size. The dry run of the metal-only
ECO timed the spares it took (section 13.7): spare AOI21x1 gates driving
nets of 11 to 24 um into the write-enable registers in the crowded columns
left at least +113.1 ps of setup at SS, and a spare gate's net of 53 um
took a spare BUFx4.

There is no spare clock gate: its clock pin would have to join a clock net
in a metal change, and the flow holds every clock wire. A spare flop that
serves a gated unit (lanes, engine, cross-fade) recirculates through its
AO32 instead, and its reset comes from the spare gates as well.

The spare gates are dont_touch, with every input tied to the cluster's
tie-low cell and the outputs open. The spare flip-flops are clocked from the
ungated root of their domain (the clock mux's output) before the tree is
built, and left free for the tree builder, which takes them as ordinary
sinks and balances them into the skew plan of section 12.4; their D is tied
low and their outputs are open. They are in no scan chain and are therefore
untested by scan: a spare that is used by a metal change enters the chains
only if that change stitches it in.

13.4 Placement and reach
------------------------

The clusters are laid after global placement and the scan chains and before
legalization, so that the cells that they displace are legalized around
them. The clk_dsp clusters stand on a grid of 21 um over the core. A grid
point on a macro (within 2.5 um of one), in the PLL keep-out or in one of
the three crowded columns at the corners of the work-buffer channels (grade
route 02's gcell edges over the router's reserve) moves by up to 9 um to the
nearest place that holds the cluster, at least half a pitch from any other
cluster. The hclk clusters stand in the AHB-Lite region: one at the centre
of the hclk registers, then one beside the farthest hclk register while any
is more than 20 um from a hclk cluster, up to four.

Every register must have a spare flip-flop of its own domain, and a cluster,
within 24 um (Manhattan, between cell centres), and each version bit a spare
tie cell of the other value within 24 um. make base-reach measures the
spares' count, area and share by function and these distances, largest and
95th percentile, and fails on a layout with a cluster taken out (make
base-reach-fails). The crowded columns hold no cluster; the reach that is
left there is part of the measured largest distance.

13.5 Floorplan and budgets
--------------------------

The die, core, keep-out, macro places, pins, pin order and supply grid are
those of section 12.5. The floorplan's cell-area budget stays at 15,930 um2
for the logic, since the spares come after global placement and the
floorplan never counts them; the spares are judged at placement against the
placed-utilization band of the floorplan check (release 1.2 placed at
62.57%). The skew plan is the grade's (section 12.4), with the spare
flip-flops as ordinary sinks. Every target of the grade holds at every
corner in both modes.

13.6 Metal-only ECO flow
------------------------

A fix enters as a patch to the base's RTL with a change set that names the
registers whose next state changes and the registers that are new. The
flow (make dry-eco for the dry run) works on the base's routed database as
follows:

1. The patched copy is synthesized, and the fan-in cones of the named
   registers are spliced into the base's synthesized netlist, which gives
   the reference netlist that sign-off's equiv check compares the result
   with. A version bit whose tie cell changed value is found by comparing
   the two netlists.
2. The cones are synthesized again onto the spare gates' functions alone
   (AO32, AOI21, OAI21, NAND2, NOR2, INV, XOR2, XNOR2 and BUF).
3. Each gate goes to the nearest free spare of its cell to the centre of
   what it connects to, where the net that it drives counts three times, so
   that a spare of x1 drives a short net. A start point's value is taken
   from the nearest net of even parity in its buffer tree. A new register
   takes a spare flip-flop of the domain of a base register on the same
   clock net. A net of a spare gate that spans more than 40 um takes a
   spare BUFx4. A cell with no free spare within 60 um stops the flow and
   is reported (make dry-map-fails).
4. On the database, the old driver of each changed register's D net is
   disconnected and the new cone drives the net. Where that net also loads
   other logic, the register's D pin gets a net of its own instead. The
   replaced logic keeps its place, with its inputs tied to the nearest
   cluster's tie-low cell and its outputs open. A version bit's loads move
   onto the nearest spare tie cell of the new value. No cell is added,
   removed, resized or moved, and the stage stops if one is.
5. Every net whose pins changed loses its wiring and is routed in a scratch
   session from the DEF, in which every other net is held as special wiring
   with its own shapes. The changed nets' wiring is then spliced into the
   patched DEF, so every other net keeps the base's wiring exactly, clock
   nets included.
6. The changed endpoints are timed at SS and FF after extraction. An
   endpoint with less than 5 ps of hold at FF takes the nearest spare
   HB1xp67 ahead of its D pin, in a second round from the base. A missed
   setup has no spare to mend it and stops the flow.

The result is judged by its own sign-off configuration
(signoff/cdcs_dry_run.toml for the dry run). Its frozen table starts from
the base's routed DEF and keeps the base layers (every cell in its place,
fill included), the ports, pins, pin order and outline, and all that M8, V8
and M9 carry. Its goals bound cells_added, cells_removed, cells_resized and
cells_moved at 0, and the run records nets_rerouted.

13.7 Dry run
------------

The dry run is no release. It makes one change in each clock domain and
moves the version to 0x03 (*Deodar-CDCS Function Changes of the ECO Dry
Run*): in hclk, DONE is set only once BUSY has fallen, through a new
register that resets synchronously through spare gates; in clk_dsp, a new
register holds back the write enables of the three work-buffer macros whose
write-enable registers stand at the corners of the work-buffer channels,
the most crowded place of the layout, in the first cycle after reset
release. Its patched bench checks the new ID and DONE's timing. Its results
are in the run record of dry run 01.

14. Release 1.4
===============

14.1 Scope
----------

Release 1.4 is the base of section 13 with two mends of its function, laid
out anew. The cross-fade pipeline stalls only after a beat that was offered
and not taken (section 3.5), and the clk_dsp side keeps a START that waits
behind a running update, with its own copy of the snapshot, whatever hresetn
and later STARTs do (section 7.3, *Deodar-CDCS Interface*, section 8.3). The
version field reads 0x04. Everything else is the base's: clk_dsp at 667 ps
and every target of section 12, the outline, pins, pin order and supply grid
of release 1.3, and the spare clusters and their reach (sections 13.2 to
13.5), so that the DSP top swaps it in for release 1.3 and a later fix can
again be made in the metal layers alone.

The held snapshot alone adds 70 registers beside the snapshot register at
the north edge, each with a select. Of the base's 230 clk_dsp spare
flip-flops, 16 stand within 50 um (Manhattan) of the snapshot registers'
centre on base sign-off 01's layout, and the seventieth nearest at 114 um,
so the change is synthesized and laid out again with the base's flow and
settings rather than mapped onto the spares. Its figures are listed in the
README, with the runs that gave them.

14.2 Changes
------------

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Change
   * - cdcs_crossfade
     - The stall register is loaded with coef_ready | ~coef_valid in place of
       coef_ready.
   * - cdcs_cdc
     - A held request (flag, owner and a 70-bit copy of the snapshot, loaded
       when the request is first seen while an update runs) and a queued
       request (flag and owner). The snapshot register takes the held copy or
       the hclk snapshot. The queued flag reaches hclk through a two-flop
       synchronizer.
   * - cdcs_ahb_regs
     - BUSY includes the synchronized queued flag. The version is 0x04.
   * - Constraints
     - The held copy's D pins and the queued flag's synchronizer join the
       crossings' max-delay lists.
   * - Spare clusters
     - Up to six hclk clusters in place of four (section 13.4), because the
       held request's registers draw the crossing's hclk synchronizers
       toward the snapshot register, and four clusters left one of them
       27.2 um from the nearest hclk spare flip-flop.
   * - Clock trim
     - The trunk's last buffer, which drives the register tree and not the
       macro branch, may take another threshold flavor of its outline in the
       func repair round on the routed layout, chosen for the worst macro
       offset of section 12.4 at SS and FF; no wire or cell moves. The tree
       stage left two macros 0.3 ps past the plan's edge at SS, and the LVT
       flavor in place of SLVT brings them inside it.

14.3 Earlier releases
---------------------

Releases 1.0 to 1.3 differ in both places. Their pipeline stalls on a
registered copy of coef_ready, so a step whose beat 0 meets coef_ready at 0
takes 129 edges, and a sink that raises coef_ready one edge after coef_valid
gets one beat every second edge. Their clk_dsp side keeps a waiting request
only while req stays 1, and copies the snapshot only when the update starts,
so a second hresetn drops a START held behind a running update, and a later
START replaces its setting.
