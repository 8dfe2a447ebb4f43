.. ----------------------------------------------------------------------------
.. accuracy_02.rst  Accuracy with round half to even, a model what-if
.. ----------------------------------------------------------------------------

=================
Accuracy sweep 02
=================

Accuracy sweep 02 repeated accuracy sweep 01 with one change to the model.
The pre-shifts and the commit round half to even instead of half up. The
block does not do this, and the RTL was not changed. The sweep ran the model
of commit ce44706 with the command below, on four processes, in 291 s.

::

    python3 model/accuracy.py --jobs 4 --rounding half-even --out build/accuracy_02

The settings are those of accuracy sweep 01, with the same seed, apart from
the search, which follows the worst cases of this rounding and so ended at
38,176 settings.

Results
-------

The totals are listed below beside those of accuracy sweep 01.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Error (LSB of Q1.14)
     - Half up (sweep 01)
     - Half even (sweep 02)
     - Change
   * - Max, any part
     - 17.00
     - 4.04
     - -12.96
   * - Max at bin 0
     - 17.00
     - 0.70
     - -16.30
   * - Max at bins 1 to 7
     - 8.00
     - 1.01
     - -6.99
   * - Max, abs(A) <= 4,096
     - 17.00
     - 0.69
     - -16.31
   * - RMS over the sweep
     - 0.336
     - 0.205
     - -0.131
   * - Worst set RMS
     - 0.514
     - 0.473
     - -0.041

The run's own region tables are listed below.

::

    Region                  Settings   Max    RMS  Worst set RMS  Bin 0  Bins 1-7  Other bins  Saturating
    A = 0                         91  0.00  0.000          0.000   0.00      0.00        0.00           0
    0 < abs(A) <= 4,096        26001  0.69  0.153          0.199   0.03      0.03        0.69           0
    4,096 < abs(A) < 2^24       1789  2.91  0.259          0.337   0.46      0.86        2.91           0
    2^24 <= abs(A) < 2^30       2699  4.04  0.331          0.355   0.51      1.01        4.04           0
    2^30 <= abs(A) < 2^36       1397  0.74  0.288          0.473   0.52      0.64        0.74           0
    2^36 <= abs(A) < 2^42       1183  0.75  0.275          0.349   0.55      0.60        0.75           0
    2^42 <= abs(A) <= 2^47      5016  1.32  0.276          0.454   0.70      0.78        1.32           1

    all settings        38176  4.04  0.205          0.473   0.70      1.01        4.04           1

The worst set left is A = 0xFFFFFD7CCCFB with N1 = 2 and T = 1,939, with
4.04 LSB in the real part of bin 1,024. With rounding half up the same set
has 8.00 LSB at bin 0 and 3.04 LSB beyond bin 7, so the error at bin 1,024
is not part of the bias.

The bias at bin 0 is gone with round half to even, which confirms its cause
(specification, section 4.10). The remaining error is spread over the bins.

Not checked
-----------

Rounding half to even costs a parity term at each of the four pre-shift
rounders of a butterfly and at the commit, whose cell count and timing were
not estimated. The what-if is of the model only.
