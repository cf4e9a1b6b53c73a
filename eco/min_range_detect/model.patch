--- a/model/psc_model.py	2026-12-22 16:23:30.782644857 +0000
+++ b/model/psc_model.py	2026-12-22 16:23:30.909533339 +0000
@@ -185,9 +185,9 @@
     return (history << 8) | new_average, detect
 
 
-def update_uncorrelated(amplitude, threshold):
+def update_uncorrelated(amplitude, threshold, inside_minimum_range=False):
     hit = int(amplitude >= threshold)
-    return (hit << 8) | amplitude, hit
+    return (hit << 8) | amplitude, hit & int(not inside_minimum_range)
 
 
 # PACKING
@@ -306,7 +306,7 @@
 REGISTER_BLANK_SECTOR = 0x34
 STATUS_REGISTERS = (0x1C, 0x20, 0x24, 0x28, 0x2C)
 
-IDENTIFIER = 0x50534332
+IDENTIFIER = 0x50534333
 BLANK_SECTOR_BITS = 0x87FF07FF
 
 
@@ -490,7 +490,8 @@
                 priors = self.prior_states(memory_row, shift, d, rho)
                 state, detect = update_correlated(amplitudes[r], settings.threshold, settings.m, settings.n, priors)
             else:
-                state, detect = update_uncorrelated(amplitudes[r], settings.threshold)
+                state, detect = update_uncorrelated(amplitudes[r], settings.threshold,
+                                                    cell_class == INSIDE_MINIMUM_RANGE)
             states.append(state)
             detects.append(detect)
             classes.append(cell_class)
--- a/model/test_psc_model.py	2026-12-22 16:23:30.782695392 +0000
+++ b/model/test_psc_model.py	2026-12-22 16:23:45.001786037 +0000
@@ -290,6 +290,12 @@
         self.assertEqual(model.update_uncorrelated(127, 128), (127, 0))
         self.assertEqual(model.update_uncorrelated(0, 0), (0x100, 1))
 
+    def test_inside_minimum_range(self):
+        self.assertEqual(model.update_uncorrelated(200, 128, True), (0x100 | 200, 0))
+        self.assertEqual(model.update_uncorrelated(127, 128, True), (127, 0))
+        self.assertEqual(model.update_uncorrelated(0, 0, True), (0x100, 0))
+        self.assertEqual(model.update_uncorrelated(200, 128, False), (0x100 | 200, 1))
+
 
 class PackingTest(unittest.TestCase):
     def test_interleaved_order(self):
@@ -406,9 +412,9 @@
 class BlankingRegisterTest(unittest.TestCase):
     def test_identifier(self):
         scan = ScanCorrelator()
-        self.assertEqual(scan.read_register(0x00), 0x50534332)
+        self.assertEqual(scan.read_register(0x00), 0x50534333)
         scan.write_register(0x00, 0)
-        self.assertEqual(scan.read_register(0x00), 0x50534332)
+        self.assertEqual(scan.read_register(0x00), 0x50534333)
 
     def test_read_back(self):
         scan = ScanCorrelator()
@@ -616,7 +622,7 @@
             expected = 0
             for p in range(4):
                 amplitude = r
-                field = (int(amplitude >= 128) << 8) | amplitude
+                field = amplitude
                 if 256 * p + r == 1023:
                     field = model.average(0, amplitude)
                 expected |= field << (9 * p)
@@ -626,6 +632,30 @@
         self.assertEqual(result.writeback[1], model.pack_word([0, 1, 2, 3]))
         self.assertEqual(result.writeback, [scan.memory[2048 + 9][model.interleaved_word(k)] for k in range(256)])
 
+    def test_minimum_range_detect(self):
+        events = [("write", 0x18, 300), ("write", 0x04, 1), ("row", 2032, uniform_beats(0)),
+                  ("row", 9, uniform_beats(200))]
+        results, _ = model.run_scan(events)
+        result = results[1]
+        for r in range(1024):
+            if r < 300:
+                self.assertEqual(result.classes[r], INSIDE_MINIMUM_RANGE, r)
+                self.assertEqual(result.detects[r], 0, r)
+                self.assertEqual(result.states[r], 0x0100 | 200, r)
+        self.assertNotIn(INSIDE_MINIMUM_RANGE, result.classes[300:])
+        self.assertEqual(result.converter[0] & model.DETECT_BITS, 0)
+
+    def test_window_miss_detect(self):
+        results, _ = model.run_scan([("write", 0x08, 8 * 256), ("write", 0x18, 16), ("write", 0x04, 1),
+                                     ("row", 2032, uniform_beats(0)), ("row", 512, uniform_beats(200))])
+        result = results[1]
+        misses = [r for r in range(1024) if result.classes[r] == WINDOW_MISS]
+        self.assertTrue(misses)
+        for r in misses:
+            self.assertEqual(result.detects[r], 1, r)
+        for r in range(16):
+            self.assertEqual(result.detects[r], 0, r)
+
     def test_window_miss_count(self):
         results, _ = model.run_scan([("write", 0x08, 8 * 256), ("write", 0x04, 1),
                                      ("row", 2032, uniform_beats(0)), ("row", 512, uniform_beats(0))])
