--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -30,6 +30,9 @@
 DET_LO = 0x8
 DET_HI = 0x9
 
+CHIP_ID = 0xDA1D
+THRESH_RESET = 3
+
 SOFT_RESET = 1 << 0
 BIST_START = 1 << 1
 CLEAR_STICKY = 1 << 2
@@ -192,7 +195,7 @@
 class Dwell:
     """One channel's dwell at report level, from the working registers and the code memory."""
 
-    def __init__(self, channel, work, shift, memory, rounding=scale_round):
+    def __init__(self, channel, work, shift, memory, rounding=scale_round, threshold=None):
         self.channel = channel
         self.start_seg = work[START_SEG]
         self.code_phase = work[CODE_PHASE]
@@ -204,6 +207,7 @@
         self.sec_len = work[SEC_LEN]
         self.shift = shift
         self.rounding = rounding
+        self.threshold = threshold
         if not 2 <= self.period <= 511 or not 1 <= self.periods <= 255 or not 1 <= self.sec_len <= 2047:
             raise ModelError("channel %d armed with registers out of range" % channel)
         self.samples = self.period * TAPS
@@ -364,7 +368,7 @@
         self.snapshot = self.visible()
 
     def clear_state(self):
-        self.glob = {SMP_THRESH: 4, DET_LO: 0, DET_HI: 0x0010}
+        self.glob = {SMP_THRESH: THRESH_RESET, DET_LO: 0, DET_HI: 0x0010}
         self.regs = [dict(FIELD_RESET) for _ in range(CHANNELS)]
         for registers in self.regs:
             registers[CONFIG] = 0
@@ -389,7 +393,7 @@
         status = self.sticky | (BIST_BUSY if self.bist_busy else 0) | (SMP_ACTIVE if self.active else 0)
         for c in range(CHANNELS):
             status |= (int(self.running[c]) << (8 + c)) | (int(self.armed[c]) << (12 + c))
-        view = {ID: 0xDA1C, CONTROL: 0, STATUS: status, SEG_COUNT: self.seg_count, SWEEP_LEN: 0, BIST_MAP: self.bist_map,
+        view = {ID: CHIP_ID, CONTROL: 0, STATUS: status, SEG_COUNT: self.seg_count, SWEEP_LEN: 0, BIST_MAP: self.bist_map,
                 SMP_THRESH: self.glob[SMP_THRESH], DET_LO: self.glob[DET_LO], DET_HI: self.glob[DET_HI]}
         for c in range(CHANNELS):
             base = ch_addr(c, 0)
@@ -590,10 +594,11 @@
         i = decimate([c >> 2 for c in self.group], threshold)
         q = decimate([c & 3 for c in self.group], threshold)
         first = self.group_first
+        group = self.group
         self.group = []
-        self.decimated(t, i, q, first, index)
+        self.decimated(t, i, q, first, index, group)
 
-    def decimated(self, t, i, q, first, last):
+    def decimated(self, t, i, q, first, last, group):
         if self.last_decimated is not None and not self.stopped:
             gap = t - self.last_decimated
             if STOP_TIMEOUT - 200000 < gap < STOP_TIMEOUT + STOP_SLACK:
@@ -605,7 +610,7 @@
         self.last_decimated = t
         if not self.assembly:
             self.assembly_first = first
-        self.assembly.append((i, q))
+        self.assembly.append((i, q, group))
         if len(self.assembly) == TAPS:
             self.complete(t, last)
             self.assembly = []
@@ -696,6 +701,9 @@
             if self.run.floor_shadow:
                 self.dwells[c].shadows.append(("floor rounding", Dwell(
                     c, self.regs[c], self.regs[c][CONFIG], self.memory[c], scale_floor)))
+            for threshold in self.run.threshold_shadows:
+                self.dwells[c].shadows.append(("SMP_THRESH %d" % threshold, Dwell(
+                    c, self.regs[c], self.regs[c][CONFIG], self.memory[c], threshold=threshold)))
             if expected is not None and expected.get("secondary"):
                 self.dwells[c].shadows += self.secondary_variants(c)
         self.commit(t, t + SEG_LAT)
@@ -705,7 +713,10 @@
             if not self.running[c] or dwell is None:
                 continue
             for _, shadow in dwell.shadows:
-                shadow.segment(xi, xq)
+                if shadow.threshold is None:
+                    shadow.segment(xi, xq)
+                else:
+                    shadow.segment(*self.redecimate(shadow.threshold))
             if dwell.segment(xi, xq):
                 words, best = dwell.decide(self.det())
                 for label, shadow in dwell.shadows:
@@ -725,6 +736,11 @@
         self.seg_times[seg] = t
         self.completions.append((t, seg, reported))
 
+    def redecimate(self, threshold):
+        groups = [s[2] for s in self.assembly]
+        return ([decimate([c >> 2 for c in g], threshold) for g in groups],
+                [decimate([c & 3 for c in g], threshold) for g in groups])
+
     # Every other channel's SEC_LEN and SEC_PHASE, and their neighbours, must give another report.
     # Code words that were never written are taken as 0 here.
     def secondary_variants(self, c):
@@ -888,6 +904,7 @@
         self.write_windows = []
         self.figures = False
         self.floor_shadow = False
+        self.threshold_shadows = ()
         self.t_end = 0
         self.emit(OP_SETUP)
 
@@ -1740,6 +1757,10 @@
 
 def run_resets():
     run = Run("resets", 19)
+
+    # Samples are decimated at the reset threshold throughout. Four odd raw values always sum to
+    # an even number, so 3 decimates like 4 and the nearest thresholds that differ are 2 and 5.
+    run.threshold_shadows = (2, 5)
     sat = new_satellite(run, 2, sec_len=3, amplitude=0.5, doppler=800, offset=4 * 33)
     run.bring_up()
     run.set_det(0x0000C000)
@@ -1750,6 +1771,7 @@
     run.dwell(0, sat, s0, 2, detected=True)
     run.at(s0 + 2, LATE)
     run.reset(SMP_RST_N, low_ns=500, base=fresh_base(run, 500), delay_ns=40)
+    run.read(SMP_THRESH, expect=THRESH_RESET)
     run.write(DET_LO, 0x0200)
     run.read(DET_LO)
     seg = run.chip.seg_count
@@ -1763,6 +1785,7 @@
     run.read(ch_addr(1, START_SEG))
     run.read(ch_addr(1, CODE_PHASE))
     run.read(ch_addr(1, PERIOD_SEGS))
+    run.read(SMP_THRESH, expect=THRESH_RESET)
 
     # SOFT_RESET in the middle of a dwell
     run.at(seg + 2, 100)
@@ -1771,6 +1794,7 @@
     run.control(SOFT_RESET)
     run.write(DET_LO, 0x0300)
     run.read(DET_LO)
+    run.read(SMP_THRESH, expect=THRESH_RESET)
     run.read(SEG_COUNT, expect=0)
     run.read(ch_addr(0, CH_STATUS), expect=0, mask=0x3)
     run.read(STATUS, expect=0, mask=0xFF00 | BIST_BUSY)
@@ -1793,6 +1817,7 @@
         run.read(ch_addr(2, offset), expect=FIELD_RESET[offset])
     run.read(ch_addr(0, START_SEG), expect=0)
     run.read(DET_HI, expect=0x0010)
+    run.read(SMP_THRESH, expect=THRESH_RESET)
     run.read(code_addr(0, 1, 2))
     run.set_det(0x0000C000)
     run.dwell(0, sat, 2, 1, detected=True)
@@ -1809,6 +1834,7 @@
     run.wait_ns(500)
     run.read(DET_LO, expect=0)
     run.read(DET_HI, expect=0x0010)
+    run.read(SMP_THRESH, expect=THRESH_RESET)
     run.read(SEG_COUNT, expect=0)
     run.write(DET_LO, 0x1234)
     run.read(DET_LO, expect=0x1234)
@@ -1819,7 +1845,7 @@
 def run_spi():
     run = Run("spi", 20)
     run.bring_up(smp=False)
-    globals_reset = {ID: 0xDA1C, SMP_THRESH: 4, DET_HI: 0x0010}
+    globals_reset = {ID: CHIP_ID, SMP_THRESH: THRESH_RESET, DET_HI: 0x0010}
     for addr in range(0x10):
         run.read(addr, expect=globals_reset.get(addr, 0))
     for c in range(CHANNELS):
@@ -1919,6 +1945,13 @@
     run.control(CLEAR_STICKY)
     run.read(STATUS, expect=0)
 
+    # rst_n over a written threshold
+    run.read(SMP_THRESH, expect=5)
+    run.reset(RST_N)
+    run.wait_ns(100)
+    run.read(SMP_THRESH, expect=THRESH_RESET)
+    run.read(ID, expect=CHIP_ID)
+
     # Samples on
     run.reset_high(SMP_RST_N)
     run.wait_ns(3000)
@@ -2262,6 +2295,7 @@
     assert scale_round(-96, 0) == -2 and scale_round(-95, 0) == -1 and scale_round(128, 1) == 1
     assert decimate([1, 1, 2, 2], 4) == 3 and decimate([0, 0, 2, 0], 4) == 1 and decimate([3, 3, 0, 0], 4) == -3
     assert decimate([0, 2, 0, 2], 0) == 3 and decimate([0, 2, 0, 2], 1) == 1 and decimate([2, 2, 2, 0], 4) == -1 and decimate([2, 2, 0, 0], 4) == 1
+    assert decimate([1, 0, 0, 2], 3) == 3 and decimate([0, 0, 0, 2], 3) == 1 and decimate([0, 0, 0, 2], 2) == 3
     rng = random.Random(5)
     satellite = Satellite(rng, 2, sec_len=3, amplitude=1.0, doppler=5000, offset=4 * 57, data=0.5)
     signal = Signal(6, noise=0.0)
