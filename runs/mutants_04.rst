.. ----------------------------------------------------------------------------
.. mutants_04.rst  Answers to the five surviving mutants
.. ----------------------------------------------------------------------------

=====================================
Mutants 04: the five survivors
=====================================

Sign-off 03 left five of its 50 mutants alive, and sign-off 04 (commit
6cb6b3f) drew the same five again, with 27 of 30 and 18 of 20 caught. The
mutant check counts a mutant as caught only when a bench run fails or hangs.
It replaces one that a short proof shows equal to the design, and its proofs
on the whole block settled none of these five. The RTL did not change. Each
survivor was run beside the design, and the runs were compared at every
output and clock edge, valid or not.

1. Cross-fade clock gate
========================

Mutant 15 holds the cross-fade gate's enable at 1. The comparison showed
coef_data changing while no fade runs, in 9 of the 11 bench runs. The
design's gate is closed between fades, so coef_data holds the last word of
the previous fade. The open gate lets the blend pipeline load whatever the
bank macros return, and during a commit they return the old word of every
address written.

.. code-block:: text

   workload: 68400 edges, 1020 differ, the first at line 47107: dsp 26019000 0 0 xxxx...
   ERROR 26383.608 ns [workload] coef_data changed 514 clk_dsp edges before the first beat of a fade, with no fade running

The specification (section 3.6) now states when each gated clock runs, and
the interface (section 6.3) gives the span in which coef_data holds between
fades. The testbench checks this span in every run. ``make bench-hold-fails`` sees the
workload run fail on the RTL with the gate held open, and the mutant check
now catches mutant 15 in the scan_clock run. The new check also passed on
the synthesized and the routed netlists of sign-off 04, in all 11 runs from
a random start and from all ones.

2. Lanes clock gate
===================

Mutant 95 holds the lanes gate open after reset. ``make mutant-compare``
ran every bench run on the design and on a copy with the gate held open, and
no output differed at any edge of clk_dsp or hclk. The same runs built in
Verilator as the mutant check builds them, from random start values at two
seeds, gave identical traces too. The lanes and the engine are enabled
together, and only engine registers read the lanes, so a lane that runs on
while the engine is stopped loads nothing. A proof was not tried, because
the unit in which the open gate is hidden takes in the lanes, the sin/cos
units, the butterflies and the work memory, and the equality rests on the
pass schedule. It stays a survivor.

The rule itself is checked outside the sign-off testbench. ``make
gate-rule`` probes the gated clocks of the RTL and counts their edges before
START, in one update and after its fade: 0, 11,558 and 0 for the lanes clock
and 0, 141 and 0 for the cross-fade clock. ``make gate-rule-fails`` sees it
reject the lanes gate held open (401 edges before START, 399 after the fade)
and the cross-fade gate held open. The mutant check cannot use this test,
because its testbench may not reach inside the block.

3. Word-bit bound, exponent compare and exponent-update flag
============================================================

Mutant 30 lowers the bound 9 - s of the sequencer's word mapping to 8 - s.
The branch before it already takes k = 9 - s, so no word bit moves. ``make
mutant-proofs`` patches the sequencer and proves it equal to the sequencer as
written, from reset with free registers, in 0.9 s. ``make
mutant-proofs-fails`` sees a bound of 10 - s proved different in 68 s. The
patch changes the mapping of the writes as well as of the reads, and the
mutant changes only the reads. read_word is an output that nothing in the
sequencer reads, so the proof covers the mutant too.

Mutant 22 holds off the compare exponent_next > 35, which sets zero_only.
The block exponent follows the data's peaks, and it was 12 or 13 in every
case of the case generator. The exponent depends on the data through the
whole inverse and forward transform, so no unit smaller than the block has
a bound on it, and no proof was tried. It stays a survivor.

Mutant 102 sets the exponent-update flag in reset. The engine clock runs in
reset, so the work memory then writes its exponent, commit shift, zero flag
and fit mask, none of which has a reset. The first pass of every update
writes them again before any commit reads them, so no test can see it. The
equivalence check on a unit of the sequencer, the work memory and the engine
gate gave no answer (exit 2) after 240 to 250 s, and named the flag's reset
value as the only point that differs. The same unit without the patch proves
equal in 4 s. Open model checks were tried next, each on an unbounded
property, and none finished.

* A miter of the two units, with four reset edges first, under PDR: no
  result after 40 minutes.
* One sequencer feeding two work memories, the second taking the patched
  flag, which is the design's flag ORed with the reset of the edge before,
  because nothing else in the sequencer reads it: no result from PDR after
  49 minutes.
* The same split into a lemma on the design alone, that no commit and no
  exponent update reads a value not rewritten since the last reset, and an
  induction over the two memories that assumes it. The induction passed its
  base case, but its step failed after 18 minutes from a state that no run
  reaches, so its invariant needs more terms. PDR on the lemma had no result
  after 27 minutes.

It stays a survivor.

4. Result
=========

The survivors and what now answers each are listed below.

======  =================================  =======================================  ================================
Mutant  Change                             Answer                                   Run
======  =================================  =======================================  ================================
15      cross-fade gate enable held at 1   caught, coef_data changes between fades  mutants 04, ``bench-hold-fails``
95      lanes gate enable held at 1        open, no port differs in 11 runs;        ``mutant-compare``,
                                           the gated-clock probes reject it         ``gate-rule-fails``
30      bound 9 - s lowered to 8 - s       proved equal at the sequencer            ``mutant-proofs``
22      exponent_next > 35 held off        open, exponent 12 or 13 in every case    case generator
102     exponent-update flag set in reset  open, no proof finished                  unit check, model check
======  =================================  =======================================  ================================

The mutant check on the new testbench (mutants 04, commit f2fcb0d) caught
28 of 30 and 18 of 20, against 27 of 30 and 18 of 20 in sign-off 04, with
survivors 22, 30, 95 and 102. It keeps counting 30 as a survivor, because
its own proof runs on the whole block. The bench and coverage checks passed
on the new testbench, its 11 runs taking 9.1 s of the 40 s allowed, with
99.9% of lines and 98.9% of branches covered. The gate-level runs of
sign-off were not repeated. The new check was run instead on sign-off 04's
netlists, built as sign-off builds them, and passed there.
