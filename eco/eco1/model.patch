--- a/model/asfe_model.py
+++ b/model/asfe_model.py
@@ -332,3 +332,29 @@
 
 def common_spacing(seed_spacing, offset):
     return saturate(seed_spacing + offset, SPACING_MIN, SPACING_MAX)
+
+
+# LOST LOCK FLAG
+
+def lock_lost(locks, reads, resets=None):
+    """EST_STATUS bit 21 of revision 2 in every cycle (revision 1 reads 0).
+
+    locks[t] is the 16-bit lane lock word and reads[t] the EST_STATUS read
+    strobe of cycle t, and a true resets[t] holds the sample domain in reset
+    in cycle t. Entry t of the result is the flag in cycle t, which is what a
+    read in that cycle returns. A fall in the cycle of a read wins over the
+    read, so the next read returns 1.
+    """
+    history, flag, flags = 0, False, []
+    for t, (lock, read) in enumerate(zip(locks, reads)):
+        if resets is not None and resets[t]:
+            history, flag = 0, False
+            flags.append(flag)
+            continue
+        flags.append(flag)
+        if history & ~lock:
+            flag = True
+        elif read:
+            flag = False
+        history = lock & 0xFFFF
+    return flags
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -128,6 +128,27 @@
     assert model.common_spacing(0xFFFFF0, 0x100) == 0xFFFFFF
 
 
+def test_lock_lost_flag():
+    # set from the cycle after a fall, cleared by a read
+    locks = [0x0000, 0x8001, 0x8001, 0x0001, 0x0001, 0x0001, 0x0001]
+    reads = [False] * 5 + [True, False]
+    assert model.lock_lost(locks, reads) == [False] * 4 + [True, True, False]
+
+    # a fall in the cycle of the clearing read wins
+    locks = [0xFFFF, 0xFFFE, 0xFFFE, 0xFFFC, 0xFFFC, 0xFFFC, 0xFFFC]
+    reads = [False, False, False, True, False, True, False]
+    assert model.lock_lost(locks, reads) == [False, False, True, True, True, True, False]
+
+    # each of the 16 lanes
+    for lane in range(16):
+        assert model.lock_lost([0xFFFF, 0xFFFF ^ (1 << lane), 0], [False] * 3) == [False, False, True]
+
+    # the sample reset clears the flag and the lock history
+    locks = [0x0010, 0x0000, 0x0010, 0x0010, 0x0000, 0x0000]
+    resets = [False, False, False, True, False, False]
+    assert model.lock_lost(locks, [False] * 6, resets) == [False, False, True, False, False, False]
+
+
 def test_generated_cases_are_current():
     header = generate_cases.Header()
     with tempfile.TemporaryDirectory() as directory:
