--- a/model/cdcs_model.py
+++ b/model/cdcs_model.py
@@ -35,6 +35,15 @@
     return (x + (1 << (k - 1))) >> k
 
 
+def round_half_even(x, k):
+    if k == 0:
+        return x
+    half = 1 << (k - 1)
+    quotient = x >> k
+    rest = x & ((1 << k) - 1)
+    return quotient + ((rest > half) | ((rest == half) & (quotient & 1 == 1)))
+
+
 def to_signed(value, bits):
     value &= (1 << bits) - 1
     return value - (1 << bits) if value >> (bits - 1) else value
@@ -611,7 +620,8 @@
     return 0
 
 
-def butterfly(a_re, a_im, b_re, b_im, shift, twiddle=None, weights=None, rounding=rshr):
+def butterfly(a_re, a_im, b_re, b_im, shift, twiddle=None, weights=None,
+              rounding=round_half_even):
     # twiddle = (cos, sin) or None for twiddle 1, weights = (wa, wb) in pass 11
 
     # pre-shift
@@ -639,7 +649,7 @@
     return a_re + t_re, a_im + t_im, a_re - t_re, a_im - t_im
 
 
-def run_pass(pass_index, re, im, shift, weights=None, rounding=rshr):
+def run_pass(pass_index, re, im, shift, weights=None, rounding=round_half_even):
     stage = stage_of(pass_index)
     h = span(stage)
     groups = 1 << stage
@@ -702,9 +712,10 @@
         return commit_shift(self.exponent)
 
 
-def synthesize(disp, flat, taper, lanes=4, rounding=rshr):
-    # rounding stands in for rshr at the pre-shift and the commit, for tests
-    # that must see the accuracy bounds fail
+def synthesize(disp, flat, taper, lanes=4, pre_shift=round_half_even,
+               commit_rounding=rshr):
+    # The pre-shifts round half to even and the commit half up. Other
+    # roundings are for tests that must see the accuracy bounds fail.
     disp = int(disp) & PHASE_MASK
     flat = int(flat)
     taper = int(taper)
@@ -724,7 +735,7 @@
             order = np.array([bit_reverse(n, STAGES) for n in range(POINTS)])
             re, im = re[order], im[order]
         exponent += shift
-        re, im, peak = run_pass(pass_index, re, im, shift, weights, rounding)
+        re, im, peak = run_pass(pass_index, re, im, shift, weights, pre_shift)
         passes.append(PassResult(pass_index, shift, exponent, peak, re, im))
         shift = next_shift(peak)
 
@@ -732,7 +743,8 @@
     order = np.array([bit_reverse(k, STAGES) for k in range(POINTS)])
     z_re, z_im = re[order], im[order]
     return Synthesis(disp, flat, taper, exponent,
-                     commit(z_re, exponent, rounding), commit(z_im, exponent, rounding),
+                     commit(z_re, exponent, commit_rounding),
+                     commit(z_im, exponent, commit_rounding),
                      passes, weights, z_re, z_im)
 
 
--- a/model/accuracy.py
+++ b/model/accuracy.py
@@ -49,8 +49,9 @@
     return committed - np.clip(reference, model.COEF_MIN, model.COEF_MAX)
 
 
-def set_errors(disp, flat, taper, rounding=model.rshr):
-    result = model.synthesize(disp, flat, taper, rounding=rounding)
+def set_errors(disp, flat, taper, pre_shift=model.round_half_even, commit_rounding=model.rshr):
+    result = model.synthesize(disp, flat, taper, pre_shift=pre_shift,
+                              commit_rounding=commit_rounding)
     return result, part_errors(result, reference_parts(disp, flat, taper))
 
 # ------------------------------------------------------------------------------
@@ -148,22 +149,21 @@
           "max_part", "squares", "set_rms", "bin0", "low", "other", "saturated", "ideal_peak")
 
 
-def round_half_even(x, k):
-    if k == 0:
-        return x
-    half = 1 << (k - 1)
-    quotient = x >> k
-    rest = x & ((1 << k) - 1)
-    return quotient + ((rest > half) | ((rest == half) & (quotient & 1 == 1)))
-
-
-ROUNDINGS = {"half-up": model.rshr, "half-even": round_half_even}
-rounding = model.rshr
+# pre-shift and commit rounding of release 1.1, release 1.0 and a what-if
+ROUNDINGS = {
+    "even-pre-shift": (model.round_half_even, model.rshr),
+    "half-up":        (model.rshr, model.rshr),
+    "half-even":      (model.round_half_even, model.round_half_even),
+}
+DEFAULT_ROUNDING = "even-pre-shift"
+rounding = ROUNDINGS[DEFAULT_ROUNDING]
 
 
 def evaluate(setting):
     disp, flat, taper = setting
-    result = model.synthesize(disp, flat, taper, rounding=rounding)
+    pre_shift, commit_rounding = rounding
+    result = model.synthesize(disp, flat, taper, pre_shift=pre_shift,
+                              commit_rounding=commit_rounding)
     reference = reference_parts(disp, flat, taper)
     error = part_errors(result, reference)
     size = np.abs(error)
@@ -194,7 +194,7 @@
     rounding = ROUNDINGS[name]
 
 
-def evaluate_all(settings, jobs, rounding_name="half-up"):
+def evaluate_all(settings, jobs, rounding_name=DEFAULT_ROUNDING):
     use_rounding(rounding_name)
     if jobs == 1:
         return [evaluate(setting) for setting in settings]
@@ -330,9 +330,9 @@
     parser.add_argument("--random", type=int, default=RANDOM_SETTINGS,
                         help="random settings after the corners")
     parser.add_argument("--seed", type=int, default=SEED)
-    parser.add_argument("--rounding", choices=sorted(ROUNDINGS), default="half-up",
-                        help="pre-shift and commit rounding; half-even is a what-if, "
-                             "not the design")
+    parser.add_argument("--rounding", choices=sorted(ROUNDINGS), default=DEFAULT_ROUNDING,
+                        help="even-pre-shift is release 1.1, half-up release 1.0 and "
+                             "half-even (also at the commit) a what-if")
     parser.add_argument("--out", default=OUTPUT, help="folder for the per-setting list")
     args = parser.parse_args(argv)
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,12 +1,13 @@
 #!/usr/bin/env python3
 # ------------------------------------------------------------------------------
-# gen_cases.py  Writes the expected coefficient sets for the testbench
+# gen_cases.py  Writes the expected sets and references for the testbench
 # ------------------------------------------------------------------------------
 
 import os
 import sys
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+import accuracy  # noqa: E402
 import cdcs_model as model  # noqa: E402
 
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -29,6 +30,28 @@
 DUMPED = ("zero", "typical")
 
 
+def read_saturating():
+    # the saturating cases are chosen by hand and only their sets are generated
+    settings = []
+    with open(os.path.join(CASES, "saturation.txt")) as handle:
+        for line in handle:
+            if line.startswith("//") or not line.strip():
+                continue
+            name, disp, flat, taper = line.split()
+            settings.append((name, int(disp, 16), int(flat), int(taper)))
+    return settings
+
+
+def write_reference(path, disp, flat, taper):
+    parts = accuracy.reference_parts(disp, flat, taper)
+    with open(path, "w", newline="\n") as handle:
+        handle.write(f"// {NOTICE}\n")
+        handle.write("// double-precision reference in Q1.14 LSBs, real and imaginary "
+                     "part of coefficient k on line k\n")
+        for re, im in zip(parts[:model.POINTS], parts[model.POINTS:]):
+            handle.write(f"{re:.9f} {im:.9f}\n")
+
+
 def write_listing(path):
     with open(path, "w", newline="\n") as handle:
         handle.write(f"// {NOTICE}\n")
@@ -36,9 +59,9 @@
             handle.write(f"{name} {disp:012x} {flat} {taper}\n")
 
 
-def write_readme(path, results):
+def write_readme(path, settings, results):
     rows = [("case", "A", "N1", "T", "E", "commit shift")]
-    for (name, disp, flat, taper), result in zip(SETTINGS, results):
+    for (name, disp, flat, taper), result in zip(settings, results):
         rows.append((name, f"{disp:012x}", str(flat), str(taper),
                      str(result.exponent), str(result.shift)))
     widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
@@ -48,15 +71,20 @@
         "Expected coefficient sets",
         "=========================",
         "",
-        "``cases.txt``, the ``set_<name>.hex`` files and this README are",
-        "generated by model/gen_cases.py and must not be edited. Regenerate",
-        "them with ``python3 model/gen_cases.py``.",
+        "``cases.txt``, the ``set_<name>.hex`` and ``reference_<name>.txt``",
+        "files and this README are generated by model/gen_cases.py and must not",
+        "be edited. Regenerate them with ``python3 model/gen_cases.py``.",
+        "``saturation.txt`` is written by hand, and its cases are generated",
+        "like the others.",
         "",
         "``cases.txt`` lists one case a line: name, dispersion A (12 hex digits,",
         "48-bit two's complement), WIN_FLAT (N1) and WIN_TAPER (T) in decimal.",
         "``set_<name>.hex`` holds the committed set for that case, read by",
         "``$readmemh``. After the comment line, line k is coefficient k as 8 hex",
         "digits, imaginary part in the upper half and real part in the lower half.",
+        "``reference_<name>.txt`` holds the double-precision reference of the",
+        "same case in LSBs of Q1.14. After the comment lines, line k is the real",
+        "and then the imaginary part of coefficient k, in decimal.",
         "",
         "The block exponent E and the commit shift (19 - E) of each case are",
         "listed below.",
@@ -74,18 +102,20 @@
 
 def main():
     os.makedirs(CASES, exist_ok=True)
+    settings = SETTINGS + read_saturating()
     results = []
-    for name, disp, flat, taper in SETTINGS:
+    for name, disp, flat, taper in settings:
         result = model.synthesize(disp, flat, taper)
         results.append(result)
         model.write_set(os.path.join(CASES, f"set_{name}.hex"), result, NOTICE)
+        write_reference(os.path.join(CASES, f"reference_{name}.txt"), disp, flat, taper)
         if name in DUMPED:
             model.write_pass_dumps(DUMPS, name, result)
         print(f"{name:15s} A {disp:012x}  N1 {flat:4d}  T {taper:4d}  "
               f"E {result.exponent:2d}  commit shift {result.shift}")
 
     write_listing(os.path.join(CASES, "cases.txt"))
-    write_readme(os.path.join(CASES, "README.rst"), results)
+    write_readme(os.path.join(CASES, "README.rst"), settings, results)
     print(f"pass dumps of {', '.join(DUMPED)} in {os.path.relpath(DUMPS, REPOSITORY)}")
     return 0
 
--- a/model/test_cdcs_model.py
+++ b/model/test_cdcs_model.py
@@ -20,11 +20,13 @@
 # Bounds
 # ------------------------------------------------------------------------------
 
-# The stated accuracy in Q1.14 LSBs, per part and as the RMS of one set
-# (specification, section 4.10). The reference's own rounding stays far
-# below 1e-6 LSB, so a part exactly at the bound is allowed that much.
-COEF_MAX_ERROR   = 17.0
-COEF_RMS_ERROR   = 0.52
+# The stated accuracy of release 1.1 in Q1.14 LSBs, per part, at bin 0 and
+# as the RMS of one set (specification, section 4.10). The reference's own
+# rounding stays far below 1e-6 LSB, so a part exactly at the bound is
+# allowed that much.
+COEF_MAX_ERROR   = 4.2
+BIN0_MAX_ERROR   = 0.75
+COEF_RMS_ERROR   = 0.48
 REFERENCE_NOISE  = 1e-6
 
 # Observed exhaustively over all 2^24 phases: 5.07 LSB, RMS 0.88 LSB
@@ -34,10 +36,10 @@
 # Observed over every taper point of every T: 2.63 LSB
 WINDOW_MAX_ERROR = 3.0
 
-# Mantissa LSBs after 2^-E, full-scale random input. Observed: inverse 43
-# (at n = 0, pre-shift bias again) and RMS 2.7, forward 34 and RMS 2.6.
-ENGINE_MAX_ERROR = 64.0
-ENGINE_RMS_ERROR = 4.0
+# Mantissa LSBs after 2^-E, full-scale random input. Observed: inverse 7.6
+# and RMS 2.1, forward 8.6 and RMS 2.3.
+ENGINE_MAX_ERROR = 16.0
+ENGINE_RMS_ERROR = 3.0
 
 # Fractions of 1.0 against the unwindowed chirp. Observed: |H| 1.0000 at
 # f = +-512, error 0.0049 at f = 998 where the window cuts the band-edge ripple.
@@ -352,6 +354,35 @@
             shift = model.next_shift(peak)
 
 
+def round_bit(value, amount):
+    # the butterfly's round bit, on the 24-bit pattern of the component
+    bit = [(value >> index) & 1 for index in range(4)]
+    if amount == 0:
+        return 0
+    if amount == 1:
+        return bit[0] & bit[1]
+    if amount == 2:
+        return bit[1] & (bit[0] | bit[2])
+    return bit[2] & (bit[1] | bit[0] | bit[3])
+
+
+def test_pre_shift_matches_round_bit():
+    rng = np.random.default_rng(17)
+    values = list(range(-4096, 4096)) + [int(v) for v in rng.integers(-(1 << 23), 1 << 23, 4096)]
+    for amount in range(4):
+        for value in values:
+            split = (value >> amount) + round_bit(value & 0xFFFFFF, amount)
+            assert model.round_half_even(value, amount) == split, (value, amount)
+
+
+def test_pre_shift_rounds_half_to_even():
+    # b = 0 and no twiddle, so out0 is the rounded a
+    a = np.array([1, 3, -1, -3, 2, 6, 10, -6, 5, 7])
+    zero = np.zeros_like(a)
+    assert list(model.butterfly(a, zero, zero, zero, 1)[0]) == [0, 2, 0, -2, 1, 3, 5, -3, 2, 4]
+    assert list(model.butterfly(a, zero, zero, zero, 2)[0]) == [0, 1, 0, -1, 0, 2, 2, -2, 1, 2]
+
+
 def test_commit_rounding():
     z = np.array([0, 1, 32, 33, -32, -33, 1 << 22, -(1 << 22), 5])
     assert list(model.commit(z, 13)) == [0, 0, 1, 1, 0, -1, 32767, -32768, 0]
@@ -371,9 +402,14 @@
 # Accuracy
 # ------------------------------------------------------------------------------
 
-# From accuracy sweep 01: the two worst dispersions, the worst set RMS, two
-# more sets at 13 LSB, A = -1 and the bench cases with the saturating one
+# The worst sets of accuracy sweep 03, then those of accuracy sweep 01 (the
+# two worst dispersions, the worst set RMS, two more sets at 13 LSB), A = -1
+# and the bench cases with the saturating one
 ACCURACY_CASES = [
+    (0xFFFFFD4891E4,    2, 1878),
+    (0x555555555555,    2, 1024),
+    (0x000040000000,    0,    1),
+    (0x000006AB5554, 1797, 1228),
     (0x000000000070, 1014,   18),
     (0x000000000020, 1014,   18),
     (0xFFFFFFFDC563, 1834, 2002),
@@ -396,15 +432,17 @@
     return x >> k
 
 
-def accuracy_misses(cases, rounding=model.rshr):
+def accuracy_misses(cases, pre_shift=model.round_half_even, commit_rounding=model.rshr):
     misses = []
     for disp, flat, taper in cases:
-        result, error = accuracy.set_errors(disp, flat, taper, rounding)
+        result, error = accuracy.set_errors(disp, flat, taper, pre_shift, commit_rounding)
         worst = np.abs(error).max()
+        bin0 = max(abs(error[0]), abs(error[model.POINTS]))
         rms = math.sqrt(np.mean(error ** 2))
         print(f"A {disp:012x} N1 {flat:4d} T {taper:4d}  E {result.exponent:2d}  "
-              f"max {worst:6.2f} LSB  rms {rms:.3f} LSB")
-        if worst > COEF_MAX_ERROR + REFERENCE_NOISE or rms > COEF_RMS_ERROR:
+              f"max {worst:6.2f} LSB  bin 0 {bin0:5.2f} LSB  rms {rms:.3f} LSB")
+        if (worst > COEF_MAX_ERROR + REFERENCE_NOISE or bin0 > BIN0_MAX_ERROR + REFERENCE_NOISE
+                or rms > COEF_RMS_ERROR):
             misses.append((disp, flat, taper))
     return misses
 
@@ -415,12 +453,30 @@
 
 
 def test_accuracy_check_rejects_truncation():
-    # floor instead of half up at the pre-shift and the commit
+    # floor instead of rounding at the pre-shift and the commit
     print()
-    misses = accuracy_misses(ACCURACY_CASES, truncate)
+    misses = accuracy_misses(ACCURACY_CASES, truncate, truncate)
     assert misses == [case for case in ACCURACY_CASES if case[0] != 0]
 
 
+# Sets within the bounds with either pre-shift rounding: four without any
+# error, and A = 2^30 with the single-point window at 0.50 LSB.
+HALF_UP_KEPT = [
+    (0x000040000000,    0,    1),
+    (0xFFFFFFFFFFFF, 2047,    0),
+    (0x7FFFFFFFFFFF,    0,    1),
+    (0x800000000000,  200,  824),
+    (0x000000000000, 1024,    0),
+]
+
+
+def test_accuracy_check_rejects_half_up_pre_shift():
+    # the pre-shift of release 1.0
+    print()
+    misses = accuracy_misses(ACCURACY_CASES, model.rshr)
+    assert misses == [case for case in ACCURACY_CASES if case not in HALF_UP_KEPT]
+
+
 # ------------------------------------------------------------------------------
 # Delay and commit format
 # ------------------------------------------------------------------------------
@@ -568,21 +624,32 @@
     return [int(line, 16) for line in lines]
 
 
+def read_reference(path):
+    with open(path) as handle:
+        rows = [line.split() for line in handle if not line.startswith("//")]
+    parts = np.array(rows, dtype=float)
+    return np.concatenate([parts[:, 0], parts[:, 1]])
+
+
 def test_bench_cases_are_current():
-    listing = os.path.join(CASES, "cases.txt")
-    assert os.path.exists(listing), "tests/cases is empty, run model/gen_cases.py"
     cases = []
-    with open(listing) as handle:
-        for line in handle:
-            if line.startswith("//") or not line.strip():
-                continue
-            name, disp, flat, taper = line.split()
-            cases.append((name, int(disp, 16), int(flat), int(taper)))
-    assert len(cases) >= 7
+    for name in ("cases.txt", "saturation.txt"):
+        listing = os.path.join(CASES, name)
+        assert os.path.exists(listing), "tests/cases is empty, run model/gen_cases.py"
+        with open(listing) as handle:
+            for line in handle:
+                if line.startswith("//") or not line.strip():
+                    continue
+                name, disp, flat, taper = line.split()
+                cases.append((name, int(disp, 16), int(flat), int(taper)))
+    assert len(cases) >= 8
     for name, disp, flat, taper in cases:
         words = read_set(os.path.join(CASES, f"set_{name}.hex"))
         assert len(words) == model.POINTS
         assert words == model.coefficient_words(model.synthesize(disp, flat, taper)), name
+        reference = read_reference(os.path.join(CASES, f"reference_{name}.txt"))
+        assert reference.size == 2 * model.POINTS
+        assert np.abs(reference - accuracy.reference_parts(disp, flat, taper)).max() < 1e-6, name
 
 
 def test_command_line(tmp_path):
