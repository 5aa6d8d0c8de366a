--- a/model/pec_model.py
+++ b/model/pec_model.py
@@ -10,6 +10,7 @@
 MU0 = (10923, 32768, 54613)       # (k + 1/2) / 3
 ONE_THIRD = 21846                 # 1/3 in U0.16, rounded up
 POSITION_MAX = 3071               # slot 2, fine 1023
+NARROW_CODES = 16                 # shortest corrected pulse that is sent
 
 LANE_ENABLE_RESET = 0b111
 
@@ -168,6 +169,12 @@
     return clamp(position + correction, 0, POSITION_MAX)
 
 
+# NARROW PULSES
+def narrow(rise, fall):
+    """Corrected fall less than NARROW_CODES after the corrected rise, crossed codes included."""
+    return fall - rise < NARROW_CODES
+
+
 # EDGE WORD
 @dataclass(frozen=True)
 class LaneResult:
@@ -231,16 +238,25 @@
             return SUPPRESSED
 
         phase = phase_coefficients([phase_of(x) for x in window])
-        amplitude = amplitude_coefficients([amplitude_of(x) for x in window])
         mu = final_center(k, phase, self.iterations)
+        return self.lane_at_center(k, window, mu)
+
+    def lane_at_center(self, k, window, mu):
+        """The rest of lane k from its final center."""
+        amplitude = amplitude_coefficients([amplitude_of(x) for x in window])
         a = amplitude_at(amplitude, mu)
-        w = width_lookup(self.width_table, a)
+        return self.pulse(k, mu, a, width_lookup(self.width_table, a))
+
+    def pulse(self, k, mu, a, w):
+        """Lane k's pulse of width w around its final center, corrected and suppressed."""
         rise, fall, empty = compose(k, mu, w)
         if empty:
             return LaneResult(mu, a, w, rise, fall, 0, 0, True)
 
         rise_corrected = inl_correct(self.inl_tables[2 * k], rise)
         fall_corrected = inl_correct(self.inl_tables[2 * k + 1], fall)
+        if narrow(rise_corrected, fall_corrected):
+            return LaneResult(mu, a, w, rise, fall, 0, 0, True)
         return LaneResult(mu, a, w, rise, fall, rise_corrected, fall_corrected, False)
 
     def interval(self, window, valid=True):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -96,11 +96,14 @@
         fall_table[32] = pm.inl_entry(-3 * 64, 0)
         self.pec = configured(gc.linear_width_table(), [rise_table, fall_table] * 3)
 
-    def test_fine_510_514_with_opposing_corrections(self):
+    def test_fine_510_514_crossed_by_corrections(self):
         result = self.pec.lane(1, [pm.sample_word(0x0100, 0)] * 4)
         self.assertEqual((result.rise_uncorrected & 1023, result.fall_uncorrected & 1023), (510, 514))
-        self.assertEqual((result.rise, result.fall), (1537, 1535))
-        self.assertFalse(result.suppress)
+        rise = pm.inl_correct(self.pec.inl_tables[2], result.rise_uncorrected)
+        fall = pm.inl_correct(self.pec.inl_tables[3], result.fall_uncorrected)
+        self.assertEqual((rise, fall), (1537, 1535))
+        self.assertTrue(result.suppress)
+        self.assertEqual((result.rise, result.fall), (0, 0))
 
     def test_zero_width_suppressed(self):
         result = self.pec.lane(1, [pm.sample_word(0, 0x4000)] * 4)
@@ -117,6 +120,97 @@
         self.assertNotEqual(codes[0], (0, 0))
 
 
+class Narrow(unittest.TestCase):
+    def test_rule_edge(self):
+        self.assertTrue(pm.narrow(1500, 1515))
+        self.assertFalse(pm.narrow(1500, 1516))
+        self.assertTrue(pm.narrow(1500, 1500))
+        self.assertTrue(pm.narrow(1500, 1499))
+        self.assertTrue(pm.narrow(3071, 0))
+        self.assertFalse(pm.narrow(0, 3071))
+        self.assertTrue(pm.narrow(1020, 1035))
+        self.assertFalse(pm.narrow(1020, 1036))
+
+    def test_corrected_width_decides(self):
+        # Lane 1 at half scale spans 1451 to 1621 before correction, so the fall correction sets the corrected width.
+        for fall_codes, suppressed in ((-155, True), (-154, False), (-170, True), (-171, True)):
+            rise_table = constant_inl(0)
+            fall_table = constant_inl(fall_codes * 64)
+            pec = configured(inl_tables=[rise_table, fall_table] * 3)
+            with self.subTest(fall_codes=fall_codes):
+                result = pec.lane(1, [pm.sample_word(0x8000, 0)] * 4)
+                self.assertEqual((result.rise_uncorrected, result.fall_uncorrected), (1451, 1621))
+                self.assertEqual(result.suppress, suppressed)
+                suppress, lanes = pm.split_word(pec.interval([pm.sample_word(0x8000, 0)] * 4))
+                self.assertEqual(suppress, 0b111 if suppressed else 0b000)
+                self.assertEqual(lanes[1], (0, 0) if suppressed else (1451, 1621 + fall_codes))
+
+    def test_case_gives_its_codes(self):
+        # Every sample of the narrow case holds for NARROW_HOLD samples, so intervals 6j + 1 to 6j + 3 are its own.
+        config, beats = gc.case_narrow()
+        for iterations in (1, 2, 3):
+            pec = pm.Pec(iterations)
+            for beat in config:
+                pec.configure(beat)
+            words = pec.burst_words(beats)
+            history = [s for beat in beats for s in pm.beat_samples(beat)]
+            for j, (_, _, targets) in enumerate(gc.narrow_samples()):
+                first = gc.NARROW_HOLD * j + 1
+                for lane, target in enumerate(targets):
+                    with self.subTest(iterations=iterations, sample=j, lane=lane):
+                        result = pec.lane(lane, history[first - 1:first + 3])
+                        rise = pm.inl_correct(pec.inl_tables[2 * lane], result.rise_uncorrected)
+                        fall = pm.inl_correct(pec.inl_tables[2 * lane + 1], result.fall_uncorrected)
+                        self.assertEqual((rise, fall), target[:2])
+                        self.assertEqual(result.suppress, fall - rise < 16)
+                        for n in range(first, first + 3):
+                            self.assertEqual(pm.split_word(words[n])[1][lane], (result.rise, result.fall))
+
+    def test_case_sums(self):
+        # The sums of the correction in 1/1024 code, as the RTL forms them, carry the fractions of the targets.
+        config, beats = gc.case_narrow()
+        pec = pm.Pec()
+        for beat in config:
+            pec.configure(beat)
+        history = [s for beat in beats for s in pm.beat_samples(beat)]
+        for j, (_, _, targets) in enumerate(gc.narrow_samples()):
+            first = gc.NARROW_HOLD * j + 1
+            for lane, target in enumerate(targets):
+                if target.clamp:
+                    continue
+                result = pec.lane(lane, history[first - 1:first + 3])
+                sums = []
+                for converter, position in ((2 * lane, result.rise_uncorrected), (2 * lane + 1, result.fall_uncorrected)):
+                    entry = pec.inl_tables[converter][pm.field(position, 9, 4)]
+                    value = pm.signed(pm.field(entry, 15, 0), 16)
+                    slope = pm.signed(pm.field(entry, 27, 16), 12)
+                    sums.append(1024 * position + 16 * value + slope * (position % 16) + 512)
+                with self.subTest(sample=j, lane=lane):
+                    self.assertEqual(sums, [1024 * target.rise + target.rise_fraction,
+                                            1024 * target.fall + target.fall_fraction])
+
+    def test_case_differs_from_release_1_0(self):
+        # Without the rule each lane sends its narrow and crossed pulses.
+        config, beats = gc.case_narrow()
+        for iterations in (1, 2, 3):
+            expected = pm.edge_words(config, beats, iterations)
+            with mock.patch.object(pm, "narrow", lambda rise, fall: False):
+                release_1_0 = pm.edge_words(config, beats, iterations)
+            for j, (_, _, targets) in enumerate(gc.narrow_samples()):
+                for lane, target in enumerate(targets):
+                    mask = (1 << (72 + lane)) | (0xFFFFFF << (24 * lane))
+                    for n in range(gc.NARROW_HOLD * j + 1, gc.NARROW_HOLD * j + 4):
+                        with self.subTest(iterations=iterations, sample=j, lane=lane, interval=n):
+                            changed = (expected[n] ^ release_1_0[n]) & mask != 0
+                            self.assertEqual(changed, target.fall - target.rise < 16)
+
+    def test_workload_unchanged(self):
+        config, beats = gc.case_basic()
+        expected = pm.edge_words(config, beats, 3)
+        with mock.patch.object(pm, "narrow", lambda rise, fall: False):
+            self.assertEqual(pm.edge_words(config, beats, 3), expected)
+
+
 class Configuration(unittest.TestCase):
     def test_ignored_beats(self):
         pec = configured()
