.. ----------------------------------------------------------------------------
.. accuracy_03.rst  Coefficient error of release 1.1, sweep 03
.. ----------------------------------------------------------------------------

=================
Accuracy sweep 03
=================

Accuracy sweep 03 measured the error of release 1.1 against the
double-precision reference of the specification, section 4.10, with the
settings and seed of accuracy sweep 01. Release 1.1 rounds the pre-shifts
half to even and the commit half up. The sweep ran the model of the patched
copy of commit 70d53b9 (``make rounding-copy``), on four processes, in 273 s.

::

    python3 build/rounding/src/model/accuracy.py --jobs 4 --out build/accuracy_03

The copy's ``accuracy.py`` takes the rounding of release 1.1 by default
(``--rounding even-pre-shift``). The figures are of the model. The RTL of the
copy matches the model bit for bit on the bench cases, which are part of the
sweep.

The settings are those of accuracy sweep 01, 35,905 distinct ones before the
search. The search follows the worst cases of this rounding and added 2,273,
so the sweep ended at 38,178 settings.

Results
-------

The totals are listed below beside those of accuracy sweeps 01 and 02.
Errors are in LSBs of Q1.14 against the reference saturated to the
coefficient range.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Error (LSB of Q1.14)
     - Release 1.0 (sweep 01)
     - Half even at both (sweep 02)
     - Release 1.1 (sweep 03)
   * - Max, any part
     - 17.00
     - 4.04
     - 4.10
   * - Max at bin 0
     - 17.00
     - 0.70
     - 0.70
   * - Max at bins 1 to 7
     - 8.00
     - 1.01
     - 1.01
   * - Max, abs(A) <= 4,096
     - 17.00
     - 0.69
     - 0.68
   * - RMS over the sweep
     - 0.336
     - 0.205
     - 0.205
   * - Worst set RMS
     - 0.514
     - 0.473
     - 0.473
   * - Settings
     - 38,186
     - 38,176
     - 38,178

The run's own region tables are listed below.

::

    Region                  Settings   Max    RMS  Worst set RMS  Bin 0  Bins 1-7  Other bins  Saturating
    A = 0                         91  0.00  0.000          0.000   0.00      0.00        0.00           0
    0 < abs(A) <= 4,096        26001  0.68  0.152          0.196   0.03      0.03        0.68           0
    4,096 < abs(A) < 2^24       1804  2.82  0.259          0.338   0.46      0.86        2.82           0
    2^24 <= abs(A) < 2^30       2686  4.10  0.330          0.356   0.51      1.01        4.10           0
    2^30 <= abs(A) < 2^36       1397  0.74  0.288          0.473   0.53      0.64        0.74           0
    2^36 <= abs(A) < 2^42       1183  0.75  0.275          0.349   0.55      0.60        0.75           0
    2^42 <= abs(A) <= 2^47      5016  1.34  0.276          0.454   0.70      0.78        1.34           1

    Region                        Settings   Max    RMS  Worst set RMS  Bin 0  Bins 1-7  Other bins  Saturating
    zero (N1 = T = 0)                   37  0.00  0.000          0.000   0.00      0.00        0.00           0
    inside (0 < N1 + T <= 1,024)     14294  2.90  0.207          0.473   0.69      1.00        2.90           1
    cut (N1 <= 1,024 < N1 + T)       12577  4.10  0.213          0.454   0.70      1.00        4.10           0
    all flat (N1 > 1,024)            11270  2.81  0.193          0.356   0.00      1.01        2.81           0

    all settings        38178  4.10  0.205          0.473   0.70      1.01        4.10           1

The block exponent E was 13 in 30,069 sets and 12 in 7,772, and 7 to 11 in
the other 337. Against sweep 01 about 2,600 more sets end at E = 12.

Worst cases
-----------

The worst setting of each of the worst dispersions is listed below.

::

    A fffffd4891e4  N1    2  T 1878  E 12  E11 12  max   4.10 LSB at bin 1024 re  set rms 0.334  other bins 4.10
    A fffffd3fd29b  N1    1  T 1878  E 12  E11 12  max   4.05 LSB at bin 1024 re  set rms 0.337  other bins 4.05
    A fffffd3a85b9  N1    1  T 1939  E 12  E11 12  max   4.05 LSB at bin 1024 re  set rms 0.341  other bins 4.05
    A fffffd41bbc3  N1    1  T 1939  E 12  E11 12  max   4.04 LSB at bin 1024 re  set rms 0.337  other bins 4.04

Every worst setting has A near -4.6 x 10^7 (about -2^25.4), a window of one
to three flat points with a taper past the half length, and its error in the
real part of bin 1,024. Sweep 02 found the same kind of set (A = 0xFFFFFD7CCCFB, 4.04
LSB), so the commit's rounding does not cause it. With the pre-shift of
release 1.0 the worst set has 8.00 LSB at bin 0. The largest error at bin 0
(0.70 LSB) is at A = 0x555555555555, N1 = 2, T = 1,024, at bins 1 to 7
(1.01 LSB) at A = 0x6AB5554, N1 = 1,797, T = 1,228, and the worst set RMS
(0.473 LSB) at A = 2^30, N1 = 0, T = 1.

The bench's saturating case is again the only saturating set, with 0.60 LSB
of error (1.05 LSB in sweep 01).

Bench cases
-----------

The bench cases of the copy have the errors listed below, from the model of
this sweep. The copy's testbench measures the same errors on coef_data and
prints them as the figures coef_error_lsb and bin0_error_lsb.

::

    case            E   max     bin 0      release 1.0 max / bin 0
    zero            13  0.0000  0.0000     0.0000 / 0.0000
    typical         12  1.4026  0.0000     7.0000 / 7.0000
    largest         13  0.0000  0.0000     0.0000 / 0.0000
    most_negative   13  0.0000  0.0000     0.0000 / 0.0000
    small_negative  12  1.2989  0.0002     7.0000 / 7.0000
    mid_positive    13  0.5889  0.0000     1.0029 / 1.0000
    mid_negative    13  0.5877  0.0000     1.0005 / 1.0000
    delay_quarter   13  0.5812  0.0001     1.0193 / 1.0000
    saturating      13  0.6003  0.0485     1.0485 / 1.0485

Not checked
-----------

The bounds are the worst cases found, not proved. The search climbed on the
largest error of a set, so the figures at bin 0, at bins 1 to 7 and the worst
set RMS were not searched for. The limits of sweep 01 hold here too: small
dispersions at three windows only, one saturating set, and four lanes only.
The cell count and timing of the half-to-even round bits are not part of
this sweep.
