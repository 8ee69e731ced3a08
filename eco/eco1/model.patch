--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -211,7 +211,7 @@
 
 
 def partial32():
-    steps = procedure_steps("partial32", 32, 8, {0, 4}, {3, 7}, [9, 23, 36, 48, 2, 57, 66, 75], 0x30)
+    steps = procedure_steps("partial32", 32, 8, {0, 4}, {3, 7}, [9, 26, 36, 48, 2, 57, 66, 75], 0x30)
     return steps, 0xC0, 0x80
 
 
@@ -222,8 +222,8 @@
 
 def mixed():
     layout = [
-        (96, 0, 1, 1), (32, 78, 1, 1), (64, 12, 1, 0), (32, 40, 0, 0), (96, 41, 0, 1),
-        (64, 5, 0, 0), (96, 78, 0, 0), (32, 0, 0, 1), (64, 33, 1, 0), (96, 20, 0, 1),
+        (96, 2, 1, 1), (32, 76, 1, 1), (64, 12, 1, 0), (32, 40, 0, 0), (96, 41, 0, 1),
+        (64, 5, 0, 0), (96, 76, 0, 0), (32, 2, 0, 1), (64, 33, 1, 0), (96, 20, 0, 1),
         (32, 60, 0, 0), (64, 61, 1, 1),
     ]
     rnd = random.Random("mixed")
@@ -262,6 +262,34 @@
     return steps, 0xE0, 0x80
 
 
+# the sequence ends with the sum closed, so that the bench can issue it again
+
+def reserved():
+    layout = [
+        (32, 2, 1, 0), (32, 1, 0, 0), (32, 22, 0, 0), (None, 23, 0, 0), (32, 26, 0, 1),
+        (32, 76, 1, 0), (64, 24, 1, 0), (32, 22, 0, 0), (32, 2, 0, 1),
+        (32, 26, 1, 0), (32, 25, 0, 1), (32, 76, 0, 1),
+        (32, 2, 1, 0), (None, 77, 1, 1), (32, 26, 0, 0), (None, 22, 0, 0), (96, 78, 0, 0),
+        (32, 76, 0, 1), (None, 0, 0, 1),
+        (64, 0, 0, 0), (None, 1, 1, 0), (32, 23, 0, 0), (None, 24, 0, 0), (32, 25, 0, 0),
+        (32, 77, 0, 1), (32, 78, 1, 0), (32, 22, 0, 1),
+        (32, 2, 1, 0), (32, 0, 0, 0), (None, 78, 0, 0), (32, 26, 0, 0), (32, 24, 0, 1),
+        (32, 22, 0, 0), (None, 1, 1, 0), (32, 76, 0, 1),
+    ]
+    rnd = random.Random("reserved")
+    delays = procedure_delays(rnd, [first for _, _, first, _ in layout], 7.0, 32.0)
+    steps = []
+    for k, (bits, channel, first, last) in enumerate(layout):
+        spec = {"channel": channel, "first": first, "last": last, "tag": 0x88 + k,
+                "delay": delays[k], "extra": 1 + k % 2}
+        if bits is None:
+            spec["length_code"] = 3
+        else:
+            spec["bits"] = bits
+        steps.append(spec)
+    return steps, 0xC0, 0x80
+
+
 def edge():
     steps = [
         {"edge": "s0", "bits": 32, "channel": 14, "first": 1, "amplitude": 1.1, "sigma": 0.3,
@@ -269,11 +297,11 @@
         {"edge": "nopath", "bits": 96, "channel": 15, "kind": "noise", "delay": 0.0},
         {"edge": "start", "bits": 96, "channel": 16, "extra": 0,
          "sweep": lambda attempt: round(0.8 + 0.05 * attempt, 3)},
-        {"edge": "peak0", "bits": 96, "channel": 0, "extra": 2,
+        {"edge": "peak0", "bits": 96, "channel": 2, "extra": 2,
          "sweep": lambda attempt: round(0.1 * (attempt % 11) - 1.0, 3)},
         {"edge": "frac15", "bits": 96, "channel": 17, "extra": 1,
          "sweep": lambda attempt: round(14.0 + 0.013 * attempt, 3)},
-        {"edge": "s13", "bits": 96, "channel": 78, "kind": "full_scale", "amplitude": 400.0,
+        {"edge": "s13", "bits": 96, "channel": 76, "kind": "full_scale", "amplitude": 400.0,
          "sigma": 20.0, "extra": 0, "sweep": lambda attempt: 23.0 + attempt % 9},
         {"edge": "any", "bits": 64, "channel": 18, "last": 1, "extra": 2, "delay": 27.5},
     ]
@@ -295,7 +323,7 @@
     rnd = random.Random("faint")
     firsts = [k in (0, 4) for k in range(8)]
     delays = procedure_delays(rnd, firsts, 7.0, 24.0)
-    channels = [24, 25, 26, 27, 62, 63, 64, 65]
+    channels = [26, 27, 28, 29, 62, 63, 64, 65]
     steps = []
     for k in range(8):
         steps.append({"edge": "faint", "bits": 32, "channel": channels[k], "tag": 0xE0 + k,
@@ -327,6 +355,7 @@
     "edge": edge,
     "faint": faint,
     "bright": bright,
+    "reserved": reserved,
 }
 
 
@@ -452,7 +481,7 @@
      - 32-bit steps in two procedures of four
    * - ``mixed``
      - 12
-     - all three lengths, channels 0 and 78, single-step procedures, procedures back to back,
+     - all three lengths, channels 2 and 76, single-step procedures, procedures back to back,
        steps without ``FIRST`` after a closed sum, ignored descriptor bits set in step 6
    * - ``illegal``
      - 18
@@ -463,9 +492,9 @@
      - one procedure of two 64-bit steps
    * - ``edge``
      - 23
-     - *s* = 0 (step 0), ``NOPATH`` (1), ``START`` (2), a peak at point 0 (3), a crossing at
-       fraction 15 (4), the largest *s* (13) from full-scale input (5), a saturating sum over
-       steps 7 to 22
+     - *s* = 0 (step 0), ``NOPATH`` (1), ``START`` (2), a peak at point 0 on channel 2 (3), a
+       crossing at fraction 15 (4), the largest *s* (13) from full-scale input on channel 76 (5),
+       a saturating sum over steps 7 to 22
    * - ``faint``
      - 8
      - 32-bit steps of weak samples against a weak reference in two procedures of four, with
@@ -474,6 +503,15 @@
      - 10
      - one procedure of strong 32-bit steps with ``NF_START`` = 0 and ``THR_SCALE`` = 255, whose
        sum saturates and whose threshold is held at 2^24 - 1
+   * - ``reserved``
+     - 35
+     - descriptors on each reserved channel, with and without beats, with neither flag inside
+       a procedure, with ``FIRST``, with ``LAST`` and with both, between legal steps on the
+       neighbouring channels 2, 22, 26 and 76, and ``LENGTH`` = 3 on channel 22
+
+Channels 0, 1, 23 to 25, 77 and 78 are reserved. Only ``reserved`` places descriptors on them,
+so no step of another sequence turns illegal. The calibration table keeps the words of every
+channel from 0 to 78.
 
 Each result is computed by ``model/rtt_model.py``. The intermediates of one step are printed by
 ``python3 model/rtt_model.py tests/cases/S --step K``.
--- a/model/rtt_model.py
+++ b/model/rtt_model.py
@@ -8,7 +8,9 @@
 POINTS = 256
 CALIBRATION_WORDS = 512
 INTERP_BASE = 480
+# channels 0 to 78 keep their calibration words, but descriptors on the seven reserved ones are illegal
 MAX_CHANNEL = 78
+RESERVED_CHANNELS = frozenset({0, 1, 23, 24, 25, 77, 78})
 SUM_MAX = (1 << 32) - 1
 THRESHOLD_MAX = (1 << 24) - 1
 
@@ -36,8 +38,12 @@
     }
 
 
+def channel_legal(channel):
+    return channel <= MAX_CHANNEL and channel not in RESERVED_CHANNELS
+
+
 def descriptor_legal(fields):
-    return fields["channel"] <= MAX_CHANNEL and fields["length"] != 3
+    return channel_legal(fields["channel"]) and fields["length"] != 3
 
 
 def beats_of(fields):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,11 +10,12 @@
 import rtt_model as model
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
+UNIT_CHANNEL = 2
 
 
 def unit_calibration():
     table = gen_cases.calibration_table()
-    table[0:6] = [16384 << 16, 0, 0, 0, 0, 0]
+    table[6 * UNIT_CHANNEL:6 * UNIT_CHANNEL + 6] = [16384 << 16, 0, 0, 0, 0, 0]
     return table
 
 
@@ -34,7 +35,7 @@
     thr_scale = 128
     samples, references = impulse_step(delay)
     engine = model.RttEngine(unit_calibration(), thr_scale, 1)
-    record = engine.step(0x00001000, samples, references)
+    record = engine.step(0x00001000 | UNIT_CHANNEL, samples, references)
 
     height = (127 * 127) >> 3
     phases = gen_cases.interp_phases()
@@ -123,20 +124,97 @@
 def test_sum_state():
     samples, references = impulse_step(12)
     engine = model.RttEngine(unit_calibration(), 0xC040, 1)
-    first = engine.step(0x00001000, samples, references)
-    second = engine.step(0x01000000, samples, references)
+    first = engine.step(0x00001000 | UNIT_CHANNEL, samples, references)
+    second = engine.step(0x01000000 | UNIT_CHANNEL, samples, references)
     assert second["a"] == [2 * m for m in first["m"]]
     assert not second["overwrite"]
 
     illegal = engine.step(0x0200104F, *impulse_step(12))
     assert illegal["result"] == model.error_result(2)
-    third = engine.step(0x03002000, samples, references)
+    third = engine.step(0x03002000 | UNIT_CHANNEL, samples, references)
     assert third["overwrite"] and third["a"] == third["m"]
     assert model.unpack_result(third["result"])["acc"] == 1
-    fourth = engine.step(0x04000000, samples, references)
+    fourth = engine.step(0x04000000 | UNIT_CHANNEL, samples, references)
     assert fourth["overwrite"]
 
 
+# channel rule
+
+def test_channel_rule():
+    for channel in range(128):
+        legal = 2 <= channel <= 22 or 26 <= channel <= 76
+        for length in range(4):
+            fields = model.decode_descriptor(0xA5003000 | length << 8 | channel)
+            assert model.descriptor_legal(fields) == (legal and length != 3), (channel, length)
+    assert sum(model.channel_legal(channel) for channel in range(128)) == 72
+
+
+def test_every_channel_result():
+    samples, references = impulse_step(12)
+    engine = model.RttEngine(gen_cases.calibration_table(), 0xC040, 1)
+    for channel in range(128):
+        record = engine.step(0x5A000000 | channel, samples, references)
+        fields = model.unpack_result(record["result"])
+        assert fields["tag"] == 0x5A
+        assert fields["err"] == (not model.channel_legal(channel)), channel
+        if fields["err"]:
+            assert record["result"] == model.error_result(0x5A)
+
+
+# a reserved descriptor leaves the sum alone without flags and closes it with either flag
+
+@pytest.mark.parametrize("channel", sorted(model.RESERVED_CHANNELS))
+@pytest.mark.parametrize("flags", [0, 1, 2, 3])
+@pytest.mark.parametrize("length", [0, 3])
+def test_reserved_descriptor(channel, flags, length):
+    samples, references = impulse_step(12)
+    engine = model.RttEngine(unit_calibration(), 0xC040, 1)
+    opened = engine.step(0x01001000 | UNIT_CHANNEL, samples, references)
+
+    beats = ([], []) if length == 3 else (samples, references)
+    illegal = engine.step(0x02000000 | flags << 12 | length << 8 | channel, *beats)
+    assert illegal["result"] == model.error_result(0x02)
+    assert engine.accumulated == opened["a"]
+    assert engine.sum_open == (flags == 0)
+
+    closing = engine.step(0x03002000 | UNIT_CHANNEL, samples, references)
+    assert closing["overwrite"] == (flags != 0)
+    assert closing["a"] == (opened["m"] if flags else [2 * m for m in opened["m"]])
+    assert model.unpack_result(closing["result"])["acc"] == 1
+    with pytest.raises(ValueError):
+        engine.step(0x04000000 | length << 8 | channel, samples[:-1], references)
+
+
+def test_reserved_sequence():
+    case = model.load_case(CASES / "reserved")
+    keep = set(range(len(case["descriptors"])))
+    results, records = model.run_case(case, keep)
+    assert results == case["results"]
+    channels = set()
+    with_beats = set()
+    sum_open = False
+    for number, descriptor in enumerate(case["descriptors"]):
+        fields = model.decode_descriptor(descriptor)
+        record = records[number]
+        reserved = fields["channel"] in model.RESERVED_CHANNELS
+        legal = not reserved and fields["length"] != 3
+        channels.add(fields["channel"])
+        if fields["length"] != 3:
+            with_beats.add(fields["channel"])
+        assert model.unpack_result(results[number])["err"] == (not legal)
+        assert model.unpack_result(results[number])["tag"] == fields["tag"]
+        if legal:
+            assert record["overwrite"] == (bool(fields["first"]) or not sum_open)
+            sum_open = not fields["last"]
+        elif fields["first"] or fields["last"]:
+            sum_open = False
+    assert not sum_open
+    assert channels == model.RESERVED_CHANNELS | {2, 22, 26, 76}
+
+    # each channel has a descriptor with a legal LENGTH, on which the channel alone decides
+    assert with_beats == channels
+
+
 # generated cases
 
 def test_cases_match_model():
