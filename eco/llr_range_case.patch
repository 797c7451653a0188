Top-level run llr_range (release 3.3)

The base's data holds -16 in one sector only, sector E of config_midstream. A
sixth sector F goes through a channel whose target is the strong taps (15, -16,
15, 15), and the run llr_range detects it with those taps, with two iterations
and then one, so that more than a quarter of its LLRs are -16 in every field of
a beat. llr_ready is random and held low inside the first sector, and a resync
cuts the second F, which gives a drop beat and a marker. The run is written by
model/make_cases.py after the twelve runs of release 1.1, so the numbers of
their sector and expected files stay as they are, and a model test checks that
sector F reaches both limits in every field.

Apply with patch -p1 to a copy of the sources.

--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -75,9 +75,14 @@
 # sector inputs: channel seeds, chosen so that the workload's carried offset
 # is the same after sectors 1 and 2, which keeps the expected stream valid
 # when a sector is dropped there
-SECTOR_SEEDS = {"A": 104, "B": 204, "C": 304, "D": 404, "E": 504}
+SECTOR_SEEDS = {"A": 104, "B": 204, "C": 304, "D": 404, "E": 504, "F": 604}
 CHANNEL_NOISE = 2.0
 
+# Sector F goes through a channel with the strong taps as its target. Detected
+# with those taps, more than a quarter of its LLRs are -16, in every field of a
+# beat.
+SECTOR_TARGETS = {"F": STRONG_TAPS}
+
 
 def word(operation, a=0, b=0):
     return (operation << 56) | ((a & 0xFFFFFF) << 32) | (b & 0xFFFFFFFF)
@@ -88,8 +93,9 @@
         self.names = sorted(SECTOR_SEEDS)
         self.samples = {}
         for name in self.names:
-            source = channel.Channel(SECTOR_SEEDS[name], noise=CHANNEL_NOISE,
-                                     edge_contrast=True)
+            source = channel.Channel(SECTOR_SEEDS[name],
+                                     taps=SECTOR_TARGETS.get(name, im.DEFAULT_TAPS),
+                                     noise=CHANNEL_NOISE, edge_contrast=True)
             self.samples[name] = source.sector().samples
         self.results = {}
         self.expected = []
@@ -1150,10 +1156,56 @@
 """
 
 
+def llr_range(library):
+    run = Scenario(library, "llr_range", "LLRs at both ends of their range", 300)
+
+    # strong taps from the first sector on, sent well before its first word
+    run.hold(after_ps=500000)
+    run.resync()
+    run.marker()
+    run.ready(READY_RANDOM, percent=60, seed=21)
+    run.command(im.taps_command(STRONG_TAPS))
+    first = run.send("F")
+    run.gap(2000)
+    run.send("F", 0, 5000)
+    run.hold()
+    run.send("F")
+
+    # one iteration from the second sector on
+    run.wait_adc(first, 4000)
+    run.command(im.iterations_command(1))
+
+    # hold the port inside the first sector
+    run.wait_beats(1 + 1000)
+    run.ready(READY_LOW)
+    run.wait_ns(3000)
+    run.ready(READY_RANDOM, percent=60, seed=22)
+
+    # cut the second sector after its 5,000 words
+    run.resync()
+
+    run.sector("F", taps=STRONG_TAPS)
+    run.drop("the second F cut by a resync")
+    run.marker()
+    run.sector("F", taps=STRONG_TAPS, iterations=1)
+    return run, """
+Sector F is drawn through a channel whose target is the strong taps (15, -16,
+15, 15) and is detected with the same taps, so its LLRs take every value from
+-16 to 15 and sit at both limits in every field of a beat. At the port an LLR
+of -16 is sent as -15, and the expected beats hold -15 there. The taps are sent
+500 ns before the first F, which is detected with two iterations, and one
+iteration is sent while it fills. llr_ready is random with 60% of cycles high,
+and low for 3 us from beat 1000 of the first F, so that beats with -16 in the
+store wait at the port. A resync cuts the second F after its first 5,000
+words, which gives a drop beat and a marker, and the third F is detected with
+one iteration and the offset that the first carries.
+"""
+
+
 SCENARIOS = (workload, detector_period, one_iteration, iteration_switch, config_midstream,
              backpressure, reset_adc, reset_det, reset_fab, resync_limits, token_queue,
              reset_overlap, resyncs_in_detection, sectors_after_full_queue,
-             resync_pairs_in_detection, sector_after_full_token_memory)
+             resync_pairs_in_detection, sector_after_full_token_memory, llr_range)
 
 
 def write_words(path, values, digits, count):
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -12,6 +12,7 @@
 import channel  # noqa: E402
 import engine_vectors  # noqa: E402
 import itd_model as im  # noqa: E402
+import make_cases  # noqa: E402
 
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
 
@@ -373,6 +374,21 @@
     assert [(word >> shift) & 63 for shift in (12, 6, 0)] == [32, 31, 63]
 
 
+# sector at both LLR limits
+def test_range_sector():
+    library = make_cases.Library()
+    result = im.detect_sector(library.samples["F"], make_cases.STRONG_TAPS, 2, 2, 0)
+    llrs = np.asarray(result.llrs).reshape(-1, im.LLRS_PER_BEAT)
+    lowest = (llrs == im.LLR_MIN).sum(axis=0)
+    assert lowest.min() > 1000
+    assert (llrs == im.LLR_MAX).sum() > 1000
+
+    # the port sends -15 in place of every -16 and all else as the store holds it
+    sent = [im.unpack_beat(beat)[2] for beat in im.beats_of_sector(result.llrs)]
+    assert np.array_equal(np.asarray(sent), np.maximum(llrs, im.PORT_LLR_MIN))
+    print(f"sector F: -16 in each field {lowest.min()} to {lowest.max()} times, none at the port")
+
+
 # generated unit vectors
 def read_hex(path):
     with open(path) as handle:
