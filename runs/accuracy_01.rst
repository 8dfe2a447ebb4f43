.. ----------------------------------------------------------------------------
.. accuracy_01.rst  Coefficient error against double precision, sweep 01
.. ----------------------------------------------------------------------------

=================
Accuracy sweep 01
=================

Accuracy sweep 01 measured the error of the committed set against the
double-precision reference of the specification, section 4.10, over the
whole register range. It ran the bit-exact model of commit ce44706 with the
command below, on four processes, in 284 s.

::

    python3 model/accuracy.py --jobs 4 --out build/accuracy_01

The figures are of the model. The RTL matches the model bit for bit on the
bench cases, which are part of the sweep.

Settings
--------

The settings are built in the groups listed below. Seed 20261223 drives the
random sample and the search. Settings that occur in two groups are run
once.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Group
     - Settings
     - Content
   * - Bench cases
     - 9
     - every case of ``tests/cases``, the saturating one included
   * - Corners
     - 3,330
     - 37 values of A (0, 1, -1, 2^47 - 1, -2^47, +2^k and -2^k for 15
       values of k from 8 to 46, 0x555555555555 and 0xAAAAAAAAAAAA), times
       10 values of N1 (0 to 2,047), times 9 values of T (0 to 2,047)
   * - Small dispersions
     - 24,579
     - every A from -4,096 to 4,096 at three windows, (N1, T) = (2,047, 0),
       (600, 300) and (1,000, 100)
   * - Random
     - 8,000
     - A uniform over the register for one half and log-uniform in
       magnitude for the other, N1 and T uniform over 0 to 2,047 for one
       half and with N1 + T <= 1,024 for the other
   * - Search
     - 2,281
     - six rounds around the 24 worst dispersions, N1 and T moved by 1, 7
       and 61, A scaled by a random factor near 1

The first three groups and the random sample hold 35,905 distinct settings,
and the search brings the total to 38,186.

Results
-------

Errors are in LSBs of Q1.14 against the reference saturated to the
coefficient range. Max is over every part, RMS over every part of the
region, and the worst set RMS over the 4,096 parts of one set. The results
by dispersion are listed below.

::

    Region                  Settings    Max    RMS  Worst set RMS  Bin 0  Bins 1-7  Other bins  Saturating
    A = 0                         91   0.00  0.000          0.000   0.00      0.00        0.00           0
    0 < abs(A) <= 4,096        26141  17.00  0.333          0.444  17.00      6.00       15.99           0
    4,096 < abs(A) < 2^24       3530  13.00  0.448          0.514  13.00      8.00        5.00           0
    2^24 <= abs(A) < 2^30        828   9.00  0.342          0.399   9.00      6.00        3.21           0
    2^30 <= abs(A) < 2^36       1397   2.25  0.291          0.475   2.25      1.66        1.22           0
    2^36 <= abs(A) < 2^42       1183   2.22  0.277          0.354   1.96      2.22        1.40           0
    2^42 <= abs(A) <= 2^47      5016   8.07  0.279          0.454   8.07      5.45        2.70           1

The results by window are listed below.

::

    Region                        Settings    Max    RMS  Worst set RMS  Bin 0  Bins 1-7  Other bins  Saturating
    zero (N1 = T = 0)                   37   0.00  0.000          0.000   0.00      0.00        0.00           0
    inside (0 < N1 + T <= 1,024)     14408  16.00  0.314          0.494  16.00      8.00       14.99           1
    cut (N1 <= 1,024 < N1 + T)       11248  17.00  0.337          0.493  17.00      8.00       15.99           0
    all flat (N1 > 1,024)            12493  17.00  0.359          0.514  17.00      7.00       15.99           0

The totals are listed below.

::

    Region           Settings    Max    RMS  Worst set RMS  Bin 0  Bins 1-7  Other bins  Saturating
    all settings        38186  17.00  0.336          0.514  17.00      8.00       15.99           1
    abs(A) <= 4,096     26232  17.00  0.333          0.444  17.00      6.00       15.99           0
    abs(A) > 4,096      11954  13.00  0.343          0.514  13.00      8.00        5.00           1

The block exponent E was 13 in 32,724 sets and 12 in 5,127, and 7 to 11 in
the other 335, which all have abs(A) >= 2^28.

Worst cases
-----------

The worst setting of each of the worst dispersions is listed below.

::

    A 000000000070  N1 1014  T   18  E 13  E11 13  max  17.00 LSB at bin    0 im  set rms 0.363  other bins 14.96
    A 000000000020  N1 1014  T   18  E 13  E11 13  max  16.00 LSB at bin    0 im  set rms 0.353  other bins 15.99
    A fffffffef85f  N1 1000  T    1  E 13  E11 13  max  13.00 LSB at bin    0 re  set rms 0.489  other bins 1.64
    A 00000001559f  N1  839  T  595  E 13  E11 13  max  13.00 LSB at bin    0 im  set rms 0.492  other bins 1.99
    A 00000001515f  N1  900  T  595  E 13  E11 13  max  13.00 LSB at bin    0 im  set rms 0.488  other bins 2.00
    A fffffffdc563  N1 1834  T 2002  E 13  E11 13  max  13.00 LSB at bin    0 re  set rms 0.514  other bins 2.01

Only A = 0x20 and A = 0x70 exceed 13 LSB, in 123 sets between them. For
both, the error of the imaginary part of bin 1,024 is nearly as large
(15.99 and 14.96 LSB). Every other dispersion stays at or below 13 LSB,
with its largest errors at bin 0 and at most 8 LSB at bins 1 to 7. Beyond
bin 7 the error reaches 9 LSB at A = -128 and stays at or below 5 LSB for
abs(A) > 4,096. The
bench's saturating case (A = 0xE440F90D7E6C, N1 = 802, T = 0, exact peak
2.018) is the only saturating set of the sweep and has 1.05 LSB of error.

Cause
-----

The error at bin 0 is the bias of rounding half up at the pre-shifts of
passes 0 to 11, which the forward transform sums into bin 0 (specification,
section 4.10). Rounding the pre-shift and the commit half to even instead
removes it in the model (accuracy sweep 02). The sets of A = 0x20 and 0x70
have imaginary inputs of at most 4 and 12 LSBs, so many components of the
inverse passes are 1, which rounding half up never halves.

The README's earlier figure, 12 LSB at bin 0 and 0.30 LSB RMS, came from the
14 settings of the model test that this sweep replaces. The true worst case
found is 17 LSB, and 13 LSB for abs(A) > 4,096.

Not checked
-----------

The bounds are the worst cases found, not proved. Dispersions up to 4,096 in
magnitude were run at three windows only, and the search then moved the
windows of the worst of them. The search climbed on the largest error of a
set, so the figures beyond bin 7 and the worst set RMS were not searched
for. Only one set of the sweep saturates, so
saturation rests on the bench's case. Lane counts other than four were not
run, because the passes are the same at every lane count and the phases are
exact at 2, 4 and 8 lanes.
