Reference model: reset values of the SSS shift adjustment and the loop gain

--- a/model/block.py
+++ b/model/block.py
@@ -51,14 +51,14 @@
 
         self.shift = 3
         self.loop_enabled = True
-        self.gain = 16
+        self.gain = 3
         self.valid = [False] * BEAMS
         self.ssb_counts = [0] * BEAMS
         self.saturation_count = 0
         self.buffers = [[None] * BUFFER_WORDS for _ in range(BEAMS)]
         self.ssbs = [None] * BEAMS
 
-        self.sss_adjustment = 0
+        self.sss_adjustment = 10
         self.threshold = 53
         self.reference_loaded = False
         self.reference_words = [0] * WINDOW
