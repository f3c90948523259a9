--- a/model/ceq_model.py
+++ b/model/ceq_model.py
@@ -24,6 +24,7 @@
 ADDRESS_CHIPS = 0x000C
 ADDRESS_DROPS = 0x0010
 ADDRESS_LEAD = 0x0014
+ADDRESS_SAT = 0x0018
 ADDRESS_CAR_CFG = (0x0020, 0x0030)
 ADDRESS_CAR_CODE = (0x0024, 0x0034)
 ADDRESS_CLUSTER = 0x0100
@@ -34,6 +35,8 @@
 STATUS_FE_OVERFLOW = 1 << 2
 STATUS_READY = 1 << 8
 
+REVISION = 1
+
 
 def signed(value, bits):
     value &= (1 << bits) - 1
@@ -73,7 +76,7 @@
     return round_shift(product_i, shift), round_shift(product_q, shift)
 
 
-def filter_chip(taps):
+def filter_sums(taps):
     """taps: (coefficient I, coefficient Q, sample I, sample Q) of every enabled tap"""
     accumulator_i = 0
     accumulator_q = 0
@@ -82,9 +85,17 @@
         used_q = coefficient_q >> 4
         accumulator_i += used_i * sample_i - used_q * sample_q
         accumulator_q += used_i * sample_q + used_q * sample_i
-    chip_i = saturate((accumulator_i + 32) >> 6, 12)
-    chip_q = saturate((accumulator_q + 32) >> 6, 12)
-    return chip_i, chip_q
+    return (accumulator_i + 32) >> 6, (accumulator_q + 32) >> 6
+
+
+def filter_chip(taps):
+    rounded_i, rounded_q = filter_sums(taps)
+    return saturate(rounded_i, 12), saturate(rounded_q, 12)
+
+
+def clipped(rounded):
+    """whether sat12 clips the rounded I and Q of a chip"""
+    return tuple(saturate(value, 12) != value for value in rounded)
 
 
 def reference(amplitude, code_i, code_q):
@@ -165,13 +176,18 @@
 
 
 class Chip:
-    def __init__(self, carrier, entry, word, edge, strobe, checked):
+    def __init__(self, carrier, entry, word, edge, strobe, checked, rounded=(0, 0)):
         self.carrier = carrier
         self.entry = entry
         self.word = word
         self.edge = edge
         self.strobe = strobe
         self.checked = checked
+        self.rounded = rounded
+        self.clipped = clipped(rounded)
+
+    def saturated(self):
+        return any(self.clipped)
 
 
 # edges are rising edges of clk: an input is given at the edge that samples it
@@ -205,6 +221,8 @@
         self.tainted = False
         self.queue_words = 0
         self.queue_peak = 0
+        self.saturation = [0, 0]
+        self.counts_due = []
 
     def add_beat(self, edge, data):
         assert edge > self.edge, "beat added behind the model"
@@ -219,6 +237,10 @@
         return edge >= self.release + CLEAR_EDGES
 
     def _cycle(self, edge):
+        for due in [due for due in self.counts_due if due[0] == edge]:
+            self.saturation[due[1]] += 1
+        self.counts_due = [due for due in self.counts_due if due[0] > edge]
+
         strobe = None
         data = self.beats.pop(edge, None)
         if data is not None and self._counting(edge):
@@ -293,11 +315,14 @@
         count = self.processed
         self.processed += 1
         for carrier in (0, 1):
-            chip, error, taps = self._carrier(carrier, strobe)
+            chip, error, taps, rounded = self._carrier(carrier, strobe)
             word = entry_word(strobe["strobe"], chip)
             entry = count % CHIP_BUFFER_ENTRIES
-            self.chips.append(Chip(carrier, entry, word, edge + WRITE_EDGE[carrier],
-                                   strobe["strobe"], not self.tainted))
+            written = Chip(carrier, entry, word, edge + WRITE_EDGE[carrier], strobe["strobe"],
+                           not self.tainted, rounded)
+            self.chips.append(written)
+            if written.saturated():
+                self.counts_due.append((written.edge, carrier))
             if self.config.adapt(carrier):
                 step = self.config.step(carrier)
                 for cluster, tap, sample, stream in taps:
@@ -322,10 +347,15 @@
                 coefficient = self.coefficients[cluster][tap]
                 products.append((coefficient[0], coefficient[1], sample[0], sample[1]))
                 taps.append((cluster, tap, sample, stream))
-        chip = filter_chip(products)
+        rounded = filter_sums(products)
+        chip = (saturate(rounded[0], 12), saturate(rounded[1], 12))
         code_i, code_q = strobe["codes"][carrier]
         wanted = reference(self.config.amplitude(carrier), code_i, code_q)
-        return chip, chip_error(wanted, chip), taps
+        return chip, chip_error(wanted, chip), taps, rounded
+
+    def chip_at(self, carrier, position):
+        """rounded I and Q that carrier would make from sample position T with the table and coefficients now"""
+        return self._carrier(carrier, {"position": position, "codes": [(0, 0), (0, 0)]})[3]
 
     def busy_until(self):
         """last edge at which the running and held schedules still act"""
@@ -352,7 +382,7 @@
         address &= 0xFFFC
         if strobes != 0xF:
             return SLVERR
-        if address in (ADDRESS_ID, ADDRESS_CHIPS, ADDRESS_DROPS, ADDRESS_LEAD):
+        if address in (ADDRESS_ID, ADDRESS_CHIPS, ADDRESS_DROPS, ADDRESS_LEAD, ADDRESS_SAT):
             return OKAY
         if address == ADDRESS_CTRL:
             self.config.ctrl = data & 0x3
@@ -383,7 +413,7 @@
     def read(self, address):
         address &= 0xFFFC
         if address == ADDRESS_ID:
-            return OKAY, 0xCE010000 | self.lanes
+            return OKAY, 0xCE010000 | (REVISION << 8) | self.lanes
         if address == ADDRESS_CTRL:
             return OKAY, self.config.ctrl
         if address == ADDRESS_STATUS:
@@ -399,6 +429,8 @@
             for stream in range(STREAMS):
                 value |= self.leads[stream] << (4 * stream)
             return OKAY, value
+        if address == ADDRESS_SAT:
+            return OKAY, ((self.saturation[1] & 0xFFFF) << 16) | (self.saturation[0] & 0xFFFF)
         for carrier in (0, 1):
             if address == ADDRESS_CAR_CFG[carrier]:
                 return OKAY, self.config.cfg[carrier]
@@ -466,6 +498,12 @@
     check("chip rounding below half", filter_chip([(16, 0, 31, 0)]), (0, 0))
     check("coefficient top bits", filter_chip([(-1, 0, 64, 0)]), (-1, 0))
 
+    # clipping by sat12, at both ends of each of I and Q
+    check("largest chip not clipped", clipped(filter_sums([(-32768, 0, -64, 0), (-16, 0, 33, 0)])), (False, False))
+    check("one above the largest clipped", clipped(filter_sums([(-32768, 0, -64, 0), (-16, 0, 32, 0)])), (True, False))
+    check("smallest chip not clipped", clipped(filter_sums([(-32768, 0, 0, 64), (-16, 0, 0, 32)])), (False, False))
+    check("one below the smallest clipped", clipped(filter_sums([(-32768, 0, 0, 64), (-16, 0, 0, 33)])), (False, True))
+
     # error and reference
     check("reference", reference(100, 0, 1), (200, 0))
     check("reference both", reference(1023, 1, 1), (0, -2046))
@@ -503,6 +541,35 @@
     check("burst keeps two chips", model.processed, 2)
     check("burst schedule starts", model.starts, [start + 2, start + 36])
 
+    # saturation counts: made at the chip's write, not for the dropped chip, cleared by the core reset only
+    def clipping_model():
+        clipping = Model()
+        clipping.run_to(200)
+        clipping.active[0] = Cluster(0, 1, DELAY_MIN)
+        clipping.coefficients[0][0] = (32767, 0)
+        for edge in edges:
+            clipping.add_beat(edge, 0x7F7F)
+        return clipping
+
+    edges = [300 + 24 * number for number in range(36)] + [1200 + offset for offset in range(6)]
+    model = clipping_model()
+    model.run_to(edges[-1] + 200)
+    counted = [chip.edge for chip in model.chips if chip.saturated()]
+    check("clipped chips", (len(counted), model.dropped), (4, 1))
+    model = clipping_model()
+    model.run_to(counted[0] - 1)
+    check("no count before the write", model.read(ADDRESS_SAT), (OKAY, 0))
+    model.run_to(counted[0])
+    check("count at the write", model.read(ADDRESS_SAT), (OKAY, 1))
+    model.run_to(edges[-1] + 200)
+    check("dropped chip not counted", model.read(ADDRESS_SAT), (OKAY, 4))
+    check("write to the counts", (model.write(ADDRESS_SAT, 0xFFFFFFFF), model.read(ADDRESS_SAT)), (OKAY, (OKAY, 4)))
+    model.axi_reset()
+    check("counts after a register reset", model.read(ADDRESS_SAT), (OKAY, 4))
+    model.core_reset(model.edge + 1, 2)
+    check("counts after a core reset", model.read(ADDRESS_SAT), (OKAY, 0))
+    check("revision in the identification", model.read(ADDRESS_ID), (OKAY, 0xCE010100 | LANES))
+
     passed = sum(1 for _, ok in results if ok)
     failed = len(results) - passed
     print("%d passed, %d failed" % (passed, failed))
