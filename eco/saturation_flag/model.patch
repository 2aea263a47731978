--- a/model/como_rbf_model.py
+++ b/model/como_rbf_model.py
@@ -21,6 +21,7 @@
 SKIP_BOUND = 24
 
 RF_LATENCY = 36
+HALFBAND_LATENCY = 23
 IDLE_AFTER_LINE = 29
 CHANNEL_FAULT_LATENCY = 5
 GAP_FAULT_LATENCY = 2
@@ -128,10 +129,20 @@
     return ((np.asarray(values, dtype=np.int64) + 32768) & 0xFFFF) - 32768
 
 
+def round_half_up(totals):
+    """floor((total + 1024) / 2048), before saturation."""
+    return (np.asarray(totals, dtype=np.int64) + 1024) >> 11
+
+
 def round_saturate(totals):
     """sat16(floor((total + 1024) / 2048)), the halfband and FIR output rule."""
-    totals = np.asarray(totals, dtype=np.int64)
-    return np.clip((totals + 1024) >> 11, -32768, 32767)
+    return np.clip(round_half_up(totals), -32768, 32767)
+
+
+def out_of_range(rounded):
+    """True where a rounded result is clipped by the saturation to 16 bits."""
+    rounded = np.asarray(rounded, dtype=np.int64)
+    return (rounded > 32767) | (rounded < -32768)
 
 
 def _gather(values, index):
@@ -146,20 +157,30 @@
     return wrap16(_gather(np.asarray(y, dtype=np.int64), index) @ CIC_TAPS)
 
 
-def halfband_range(c, start, stop):
-    """Halfband outputs H[start:stop] from C (needs C[0 .. 2 stop - 1])."""
+def halfband_rounded(c, start, stop):
+    """Halfband outputs H[start:stop] before saturation (needs C[0 .. 2 stop - 1])."""
     j = np.arange(start, stop, dtype=np.int64)
     index = 2 * j[:, None] + 1 - np.arange(HALFBAND_TAPS.size)[None, :]
-    return round_saturate(
+    return round_half_up(
         _gather(np.asarray(c, dtype=np.int64), index) @ HALFBAND_TAPS)
 
 
-def fir_range(h, coefs, start, stop):
-    """FIR outputs F[start:stop] from H with coefficients g_0 .. g_T-1."""
+def halfband_range(c, start, stop):
+    """Halfband outputs H[start:stop] from C (needs C[0 .. 2 stop - 1])."""
+    return np.clip(halfband_rounded(c, start, stop), -32768, 32767)
+
+
+def fir_rounded(h, coefs, start, stop):
+    """FIR outputs F[start:stop] before saturation, from the saturated H."""
     coefs = np.asarray(coefs, dtype=np.int64)
     j = np.arange(start, stop, dtype=np.int64)
     index = j[:, None] - np.arange(coefs.size)[None, :]
-    return round_saturate(_gather(np.asarray(h, dtype=np.int64), index) @ coefs)
+    return round_half_up(_gather(np.asarray(h, dtype=np.int64), index) @ coefs)
+
+
+def fir_range(h, coefs, start, stop):
+    """FIR outputs F[start:stop] from H with coefficients g_0 .. g_T-1."""
+    return np.clip(fir_rounded(h, coefs, start, stop), -32768, 32767)
 
 
 def cic(y):
@@ -186,6 +207,11 @@
     32 dicts with the channel_packet argument names) and the coefficients.
     Input words are appended in count order with add_word; rf_sample(j)
     computes as much of the chain as the words received so far allow.
+
+    The chain runs on through the drain with y = 0 from count 8 N on, so the
+    halfband also forms H[N], which no RF sample uses. halfband_saturated(j)
+    for j = 0 .. N and fir_saturated(j) for j < N tell whether that result
+    was clipped to 16 bits.
     """
 
     def __init__(self, line_samples, mask, channels, coefs):
@@ -217,10 +243,13 @@
         self.weights = weights
         self.columns = np.array(self.enabled, dtype=np.int64)[:, None]
 
-        self.y = np.zeros(self.count, dtype=np.int64)
-        self.c = np.zeros(2 * line_samples, dtype=np.int64)
-        self.h = np.zeros(line_samples, dtype=np.int64)
+        self.samples = line_samples
+        self.y = np.zeros(self.count + 8, dtype=np.int64)
+        self.c = np.zeros(2 * line_samples + 2, dtype=np.int64)
+        self.h = np.zeros(line_samples + 1, dtype=np.int64)
+        self.h_clipped = np.zeros(line_samples + 1, dtype=bool)
         self.f = np.zeros(line_samples, dtype=np.int64)
+        self.f_clipped = np.zeros(line_samples, dtype=bool)
         self.y_done = 0
         self.c_done = 0
         self.h_done = 0
@@ -254,20 +283,25 @@
                 self.y[start:y_stop] = (
                     self.weights[:, start:y_stop] * (2 * bits - 1)).sum(axis=0)
             self.y_done = y_stop
+        # the drain adds zeros after the last count
         c_stop = self.y_done // 4
+        if self.y_done == self.count:
+            c_stop = self.c.size
         if c_stop > self.c_done:
             self.c[self.c_done:c_stop] = cic_range(self.y, self.c_done, c_stop)
             self.c_done = c_stop
         h_stop = self.c_done // 2
         if h_stop > self.h_done:
-            self.h[self.h_done:h_stop] = halfband_range(self.c, self.h_done,
-                                                        h_stop)
+            rounded = halfband_rounded(self.c, self.h_done, h_stop)
+            self.h[self.h_done:h_stop] = np.clip(rounded, -32768, 32767)
+            self.h_clipped[self.h_done:h_stop] = out_of_range(rounded)
             self.h_done = h_stop
-        if self.h_done > self.f_done:
-            self.f[self.f_done:self.h_done] = fir_range(self.h, self.coefs,
-                                                        self.f_done,
-                                                        self.h_done)
-            self.f_done = self.h_done
+        f_stop = min(self.h_done, self.samples)
+        if f_stop > self.f_done:
+            rounded = fir_rounded(self.h, self.coefs, self.f_done, f_stop)
+            self.f[self.f_done:f_stop] = np.clip(rounded, -32768, 32767)
+            self.f_clipped[self.f_done:f_stop] = out_of_range(rounded)
+            self.f_done = f_stop
 
     def rf_sample(self, j):
         if j >= self.f_done:
@@ -276,6 +310,17 @@
             raise RuntimeError("RF sample %d needed before its inputs" % j)
         return int(self.f[j])
 
+    def halfband_saturated(self, j):
+        if j >= self.h_done:
+            self.advance()
+        if j >= self.h_done:
+            raise RuntimeError("halfband output %d needed before its inputs" % j)
+        return bool(self.h_clipped[j])
+
+    def fir_saturated(self, j):
+        self.rf_sample(j)
+        return bool(self.f_clipped[j])
+
     def run(self):
         self.advance()
         return self.f.copy()
@@ -320,7 +365,10 @@
     The RF samples are computed per count from the tables, the line fields
     and the input words (LineDatapath), and are driven in cycle t0 + 36 + 8 j.
     A term needs p(n) >= 0, so it always takes a sample of the line itself
-    and no SRAM content reaches rf_data.
+    and no SRAM content reaches rf_data. A halfband output H[j] (j = 0 .. N,
+    the last one formed in the drain) that is clipped to 16 bits sets
+    rf_error from cycle t0 + 23 + 8 j, after the halfband output register
+    has loaded it, and a clipped F[j] from t0 + 36 + 8 j, with the sample.
 
     The SRAM contents (8 macros of 256 rows of 32 bits) start unknown. Each
     row keeps a value and a mask of known bits (memory_row). memtest_read_data
@@ -459,6 +507,7 @@
                 elif n > 0:
                     self.error_cycles.add(t + GAP_FAULT_LATENCY - 1)
                 line.datapath.add_word(line.last_word)
+            set_error |= self._saturated(line, n)
             if t == line.end_cycle:
                 self._write_line_rows(line, None)
                 self.line = None
@@ -492,6 +541,19 @@
         if bs_valid:
             self.bs_data_1 = bs_data
 
+    def _saturated(self, line, n):
+        # a clipped result is registered at the end of cycle t0 + n
+        # the halfband loads of j = -2 and -1 come from the cleared chain and are zero
+        datapath = line.datapath
+        j, phase = divmod(n - (HALFBAND_LATENCY - 1), 8)
+        if phase == 0 and 0 <= j <= line.samples:
+            if datapath.halfband_saturated(j):
+                return True
+        j, phase = divmod(n - (RF_LATENCY - 1), 8)
+        if phase == 0 and 0 <= j < line.samples:
+            return datapath.fir_saturated(j)
+        return False
+
     def _start_line(self, t0):
         datapath = LineDatapath(self.armed_samples, self.armed_mask,
                                 self.channels, self.coefs)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -44,9 +44,10 @@
         return [self.step(**inputs) for _ in range(cycles)]
 
 
-def literal_line(words, line_samples, mask, channels, coefs):
+def literal_chain(words, line_samples, mask, channels, coefs):
+    """Halfband outputs H[0 .. N] and FIR outputs F[0 .. N - 1] before saturation."""
     count = 8 * line_samples
-    y = [0] * count
+    y = [0] * (count + 8)
     for c in range(32):
         if not (mask >> c) & 1:
             continue
@@ -78,13 +79,17 @@
     def wrap(value):
         return ((value + 32768) & 0xFFFF) - 32768
 
-    def round_saturate(total):
-        return max(-32768, min(32767, (total + 1024) >> 11))
+    def round_half_up(total):
+        return (total + 1024) >> 11
+
+    def saturate(value):
+        return max(-32768, min(32767, value))
 
+    # the drain runs the chain on with a zero sum
     integrators = [0, 0, 0]
     combs = [0, 0, 0]
     cic_out = []
-    for n in range(count):
+    for n in range(count + 8):
         integrators[0] = wrap(integrators[0] + y[n])
         integrators[1] = wrap(integrators[1] + integrators[0])
         integrators[2] = wrap(integrators[2] + integrators[1])
@@ -94,12 +99,28 @@
                 value, combs[stage] = wrap(value - combs[stage]), value
             cic_out.append(value)
     taps = model.HALFBAND_TAPS.tolist()
-    half = [round_saturate(sum(taps[k] * cic_out[2 * j + 1 - k]
-                               for k in range(23) if 2 * j + 1 - k >= 0))
-            for j in range(line_samples)]
-    return [round_saturate(sum(coefs[i] * half[j - i]
-                               for i in range(len(coefs)) if j - i >= 0))
-            for j in range(line_samples)]
+    half = [round_half_up(sum(taps[k] * cic_out[2 * j + 1 - k]
+                              for k in range(23) if 2 * j + 1 - k >= 0))
+            for j in range(line_samples + 1)]
+    fir = [round_half_up(sum(coefs[i] * saturate(half[j - i])
+                             for i in range(len(coefs)) if j - i >= 0))
+           for j in range(line_samples)]
+    return half, fir
+
+
+def literal_line(words, line_samples, mask, channels, coefs):
+    _, fir = literal_chain(words, line_samples, mask, channels, coefs)
+    return [max(-32768, min(32767, value)) for value in fir]
+
+
+def literal_error_cycle(words, line_samples, mask, channels, coefs, t0):
+    """First cycle of rf_error set by a clipped halfband or FIR result, or None."""
+    half, fir = literal_chain(words, line_samples, mask, channels, coefs)
+    cycles = [t0 + 23 + 8 * j for j, value in enumerate(half)
+              if not -32768 <= value <= 32767]
+    cycles += [t0 + 36 + 8 * j for j, value in enumerate(fir)
+               if not -32768 <= value <= 32767]
+    return min(cycles) if cycles else None
 
 
 def program(bench, channels, coefs, line_samples, mask):
@@ -511,6 +532,115 @@
     assert sum(o["rf_valid"] for o in bench.trace) == line_samples
 
 
+# saturation flag
+
+def test_round_limits():
+    totals = [32767 * 2048 + 1023, 32767 * 2048 + 1024,
+              -32768 * 2048 - 1024, -32768 * 2048 - 1025]
+    rounded = model.round_half_up(totals)
+    assert rounded.tolist() == [32767, 32768, -32768, -32769]
+    assert model.out_of_range(rounded).tolist() == [False, True, False, True]
+
+
+def shaped_line(words, line_samples, coefs, weights, first_word=None):
+    """All channels at delay 48, so that the sum follows the words."""
+    channels = [{"start_depth": 0, "start_delay": 48, "weight": weight,
+                 "rate": 0, "rate_step": 0} for weight in weights]
+    bench = Bench()
+    bench.reset()
+    program(bench, channels, coefs, line_samples, 0xFFFFFFFF)
+    bench.idle(3)
+    t0 = bench.cycle
+    for n, word in enumerate(words):
+        inputs = {"bs_valid": 1, "bs_data": word}
+        if n == 0 and first_word is not None:
+            inputs.update(cmd_valid=1, cmd_data=first_word)
+        bench.step(**inputs)
+    bench.idle(40)
+    errors = [o["rf_error"] for o in bench.trace]
+    first = errors.index(1) if 1 in errors else None
+    expected = literal_error_cycle(words, line_samples, 0xFFFFFFFF, channels,
+                                   coefs, t0)
+    return bench, t0, first, expected
+
+
+def steps(line_samples, period, offset=0):
+    return [0xFFFFFFFF if ((n + offset) // period) % 2 else 0
+            for n in range(8 * line_samples)]
+
+
+def test_halfband_saturation_sets_error_after_the_output_register():
+    bench, t0, first, expected = shaped_line(steps(40, 96), 40, [1024], [15] * 32)
+    assert expected is not None and first == expected
+    assert (first - t0 - 23) % 8 == 0
+    assert all(o["rf_error"] for o in bench.trace[first:])
+    rf = [o["rf_data"] for o in bench.trace if o["rf_valid"]]
+    assert 16384 in rf and -16384 & 0xFFFF in rf
+
+
+def test_fir_saturation_sets_error_with_the_sample():
+    coefs = [2047, 2047, 2047]
+    bench, t0, first, expected = shaped_line(steps(40, 96), 40, coefs, [7] * 32)
+    channels = [{"start_depth": 0, "start_delay": 48, "weight": 7,
+                 "rate": 0, "rate_step": 0}] * 32
+    half, _ = literal_chain(steps(40, 96), 40, 0xFFFFFFFF, channels, coefs)
+    assert max(abs(value) for value in half) < 32767
+    assert expected is not None and first == expected
+    assert (first - t0 - 36) % 8 == 0
+    assert bench.trace[first]["rf_valid"] == 1
+    assert bench.trace[first]["rf_data"] in (0x7FFF, 0x8000)
+
+
+def test_near_full_scale_without_saturation_leaves_error_low():
+    _, _, first, expected = shaped_line(steps(40, 96), 40, [1024], [14] * 32)
+    channels = [{"start_depth": 0, "start_delay": 48, "weight": 14,
+                 "rate": 0, "rate_step": 0}] * 32
+    half, _ = literal_chain(steps(40, 96), 40, 0xFFFFFFFF, channels, [1024])
+    assert max(abs(value) for value in half) > 31000
+    assert first is None and expected is None
+
+
+def test_drain_halfband_output_sets_error():
+    line_samples = 24
+    for offset in range(96):
+        words = steps(line_samples, 96, offset)
+        channels = [{"start_depth": 0, "start_delay": 48, "weight": 15,
+                     "rate": 0, "rate_step": 0}] * 32
+        half, _ = literal_chain(words, line_samples, 0xFFFFFFFF, channels, [1024])
+        clipped = [j for j, value in enumerate(half) if not -32768 <= value <= 32767]
+        if clipped == [line_samples]:
+            break
+    else:
+        pytest.fail("no step phase saturates H[N] alone")
+    bench, t0, first, expected = shaped_line(words, line_samples, [1024], [15] * 32)
+    assert first == expected == t0 + 23 + 8 * line_samples
+
+
+def test_random_saturation_against_literal_reference():
+    causes = set()
+    for seed in range(10):
+        rng = random.Random(100 + seed)
+        weights = [15 if rng.random() < 0.9 else rng.randrange(8, 15) for _ in range(32)]
+        coefs = [rng.randrange(1024, 2048) * rng.choice((-1, 1))
+                 for _ in range(rng.randrange(1, 4))]
+        words = steps(40, rng.choice((64, 96, 128)), rng.randrange(96))
+        _, t0, first, expected = shaped_line(words, 40, coefs, weights)
+        assert first == expected, seed
+        causes.add(None if first is None else (first - t0) % 8)
+    assert causes == {None, 23 % 8, 36 % 8}
+
+
+def test_clear_taken_in_t0_clears_saturation_after_the_drain():
+    line_samples = 40
+    bench, t0, first, expected = shaped_line(steps(line_samples, 96), line_samples,
+                                             [1024], [15] * 32,
+                                             first_word=model.clear()[0])
+    errors = [o["rf_error"] for o in bench.trace]
+    assert first == expected
+    assert all(errors[first:t0 + 8 * line_samples + 30])
+    assert not any(errors[t0 + 8 * line_samples + 30:])
+
+
 # memory-test port
 
 def test_memtest_read_latency_and_hold():
