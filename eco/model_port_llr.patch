Reference model: the port's LLRs (release 3.3)

The model sends each LLR of -16 as -15 in the beats it packs for the port, and
keeps -16 to 15 in the detection, the store words and the statistic. The model
tests check beat 0 of the packing test at -15, each field of 10000 becoming
10001 with no other bit moved, and the store word still holding 10000.

Apply with patch -p1 to a copy of the sources.

--- a/model/itd_model.py
+++ b/model/itd_model.py
@@ -37,6 +37,7 @@
 BRANCH_LIMIT = 63
 LLR_MIN = -16
 LLR_MAX = 15
+PORT_LLR_MIN = -15
 SOFT_LIMIT = 8
 RESIDUAL_MIN = -32
 RESIDUAL_MAX = 31
@@ -354,8 +355,12 @@
 
 
 # LLR beats
+def port_llr(value):
+    return max(int(value), PORT_LLR_MIN)
+
+
 def beats_of_sector(llrs):
-    llrs = [int(value) for value in llrs]
+    llrs = [port_llr(value) for value in llrs]
     assert len(llrs) == SECTOR_SAMPLES
     beats = [pack_fields(llrs[i:i + LLRS_PER_BEAT], 5)
              for i in range(0, SECTOR_SAMPLES, LLRS_PER_BEAT)]
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -353,11 +353,29 @@
     beats = im.beats_of_sector(llrs)
     assert len(beats) == im.BEATS
     assert [im.unpack_beat(beat)[:2] for beat in (beats[0], beats[-1])] == [(0, 0), (0, 1)]
+    assert im.unpack_beat(beats[0])[2] == [-15] + list(range(-15, -8))
     assert im.unpack_beat(beats[1])[2] == list(range(-8, 0))
     assert im.DROP_BEAT == 0x30000000000
     assert im.MARKER_BEAT == 0x30000000001
 
 
+def test_port_llrs():
+    assert im.port_llr(-16) == -15
+    assert [im.port_llr(value) for value in range(-15, 16)] == list(range(-15, 16))
+
+    # each field of 10000 becomes 10001 and no other bit moves
+    for field in range(im.LLRS_PER_BEAT):
+        llrs = np.resize(np.arange(-15, 16), im.SECTOR_SAMPLES)
+        llrs[field::im.LLRS_PER_BEAT * 4] = -16
+        kept = np.where(llrs == -16, -15, llrs)
+        assert im.beats_of_sector(llrs) == im.beats_of_sector(kept)
+        word = im.beats_of_sector(llrs)[0]
+        assert (word >> (5 * field)) & 31 == 0b10001
+
+    # the store keeps -16
+    assert im.llr_store_words([-16] * im.WINDOW_SAMPLES)[0] & 31 == 0b10000
+
+
 def test_commands():
     assert im.taps_command((4, 12, 8, 2)) == 0x10000000 | 4 | 12 << 5 | 8 << 10 | 2 << 15
     assert im.taps_command((-1, 0, 0, -16)) == 0x10000000 | 31 | 16 << 15
