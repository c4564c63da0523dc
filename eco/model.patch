diff -ru a/model/check_model.py c/model/check_model.py
--- a/model/check_model.py
+++ c/model/check_model.py
@@ -1,6 +1,8 @@
+import argparse
 import dataclasses
 import math
 import sys
+from pathlib import Path
 
 import numpy as np
 
@@ -258,6 +260,87 @@
     return zero == [13, 14, 15], f"fullscale frames with every fs, I and Q zero {zero}"
 
 
+# FIR CLIP FLAG
+def direct_clips(samples, coef, S):
+    """FIR results of the frame clamped in I or Q, in arrival order, summed tap by tap from the samples."""
+    taps = model.full_taps(coef)
+    clipped = []
+    for k in reversed(range(model.BINS)):
+        acc_i = sum(taps[k + model.BINS * m] * samples[S - k - model.BINS * m][0] for m in range(model.BRANCH_TAPS))
+        acc_q = sum(taps[k + model.BINS * m] * samples[S - k - model.BINS * m][1] for m in range(model.BRANCH_TAPS))
+        rounded = ((acc_i + 256) >> 9, (acc_q + 256) >> 9)
+        clipped.append(any(value != model.sat16(value) for value in rounded))
+    return clipped
+
+
+@check
+def clip_flag():
+    summary = []
+    wrong = []
+    for name in gen_cases.CASES:
+        case, session, counters = case_session(name)
+        direct = [direct_clips(case.samples, case.coef, S) for S in session.hop_samples]
+        flags = session.frame_clipped()
+        same = ([list(clipped) for clipped in session.clips] == direct
+                and sum(session.clip_counts) == counters.get("fir", 0)
+                and flags == [count > 0 for count in session.clip_counts]
+                and session.status_clipped() == [any(flags[:frame + 1]) for frame in range(len(flags))])
+        if not same:
+            wrong.append(name)
+        clipped = {frame: int(session.clips[frame].sum()) for frame in range(len(flags)) if flags[frame]}
+        summary.append(f"{name} {clipped}")
+    fm_am_clean = not any(any(case_session(name)[1].frame_clipped()) for name in ("fm", "am"))
+    every_result = bool(case_session("fullscale")[1].clips[1].all())
+
+    # the clip case clips in I alone, in Q alone, and not at all in one frame after a clip
+    clip_case, clip_session, _ = case_session("clip")
+    parts = []
+    for S in clip_session.hop_samples:
+        history = np.zeros((model.SLOTS, 2), dtype=np.int64)
+        for c in range(S - model.SLOTS + 1, S + 1):
+            history[c % model.SLOTS] = clip_case.samples[c]
+        parts.append(model.fir_clips(history, clip_case.coef, S))
+    i_alone = sum(int(np.count_nonzero(clip_i & ~clip_q)) for clip_i, clip_q in parts)
+    q_alone = sum(int(np.count_nonzero(clip_q & ~clip_i)) for clip_i, clip_q in parts)
+    flags = clip_session.frame_clipped()
+    clean_after = [frame + 1 for frame in range(len(flags) - 1) if flags[frame] and not flags[frame + 1]]
+    ok = not wrong and fm_am_clean and every_result and i_alone and q_alone and clean_after
+    return ok, ("results clamped per clipped frame, equal to a tap-by-tap sum and to the fir counter: "
+                + ", ".join(summary) + f"; differing in {wrong}; clip case results clamped in I alone "
+                f"{i_alone}, in Q alone {q_alone}, clean frames after a clip {clean_after}")
+
+
+@check
+def clip_edges():
+    # One frame whose bin 0 has two nonzero taps, h[0] and h[256], with I and Q
+    # each set just inside or just outside the 16-bit range, I at the top and
+    # Q at the bottom. Bin 0 is the last result to enter the FFT.
+    S = model.SLOTS - 1
+    coef = [0] * model.UNIQUE_TAPS
+    coef[0] = 8191
+    coef[model.BINS] = 7
+    settings = model.Settings(gen_cases.ctrl(), 0, 0)
+    second = {"i": {False: 1353, True: 1427}, "q": {False: -300, True: -330}}
+    outcome = {}
+    expected = {}
+    for clip_i in (False, True):
+        for clip_q in (False, True):
+            samples = [(0, 0)] * (S + 1)
+            samples[S] = (2047, -2048)
+            samples[S - model.BINS] = (second["i"][clip_i], second["q"][clip_q])
+            session = model.run_session(samples, coef, settings)
+            history = np.array(samples, dtype=np.int64)
+            rounded_i, rounded_q = model.fir_rounded(history, coef, S)
+            positions = [int(j) for j in np.flatnonzero(session.clips[0])]
+            label = f"I {'out' if clip_i else 'in'}, Q {'out' if clip_q else 'in'}"
+            outcome[label] = (int(rounded_i[0]), int(rounded_q[0]), positions, session.clip_counts[0])
+            expected[label] = (32768 if clip_i else 32767, -32769 if clip_q else -32768,
+                               [255] if clip_i or clip_q else [], clip_i + clip_q)
+    ok = outcome == expected
+    return ok, ("bin 0 before saturation (I, Q), clamped results in arrival order, values clamped: "
+                + ", ".join(f"{label} {values}" for label, values in outcome.items()))
+
+
 # FIELD-STRENGTH OFFSET
 OFFSET_CASES = ("offset_fm", "offset_am")
 
@@ -408,6 +491,10 @@
 
 
 def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--cases", type=Path, default=gen_cases.CASE_DIR,
+                        help="folder of the case folders, tests/cases beside this model by default")
+    gen_cases.CASE_DIR = parser.parse_args().cases.resolve()
     failures = 0
     for function in CHECKS:
         try:
diff -ru a/model/gen_cases.py c/model/gen_cases.py
--- a/model/gen_cases.py
+++ c/model/gen_cases.py
@@ -1,3 +1,4 @@
+import argparse
 import math
 import sys
 from dataclasses import dataclass, field
@@ -6,6 +7,7 @@
 import nyanza_model as model
 
 HEADER = "// Generated by model/gen_cases.py from the reference model; do not edit."
+CLIP_HEADER = "// Generated by model/gen_cases.py with eco/model.patch from the reference model; do not edit."
 CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
 
 RUN = 1
@@ -219,6 +221,17 @@
     return Case("offset_am", settings, samples, fs_offsets=offsets)
 
 
+# FIR CLIP FLAG
+# Full-scale DC on I, then on Q. Some branch sums of the prototype exceed 8192
+# by up to 5, so a few bins clip in I alone, then more in Q alone, and the
+# frames between clip in one part or the other with a clean frame among them.
+def case_clip():
+    samples = [(2047, 0)] * model.SLOTS + [(0, -2048)] * model.SLOTS
+    samples += [(0, 0)] * (samples_for(14) - len(samples))
+    settings = model.Settings(ctrl(), shifts(2, 3, 4), shifts(9, 1, 6))
+    return Case("clip", settings, samples)
+
+
 CASES = {
     "fm": case_fm,
     "am": case_am,
@@ -228,6 +241,7 @@
     "phases": case_phases,
     "offset_fm": case_offset_fm,
     "offset_am": case_offset_am,
+    "clip": case_clip,
 }
 
 
@@ -249,10 +263,28 @@
         files["expect_bin.hex"] = [f"{case.expect_bin:02x}"]
     if case.fs_offsets is not None:
         files["offset.hex"] = [f"{value:08x}" for value in case.fs_offsets]
-    return {name: "\n".join([HEADER] + lines) + "\n" for name, lines in files.items()}
+    texts = {name: "\n".join([HEADER] + lines) + "\n" for name, lines in files.items()}
+
+    # STATUS.CLIPPED, release 3.1
+    # clip_mask.hex has bit j set when FIR result j (bin 255 - j, the jth to
+    # enter the FFT) was clamped.
+    clip_files = {}
+    clip_files["clipped.hex"] = [f"{int(clipped)}" for clipped in session.frame_clipped()]
+    clip_files["clip_mask.hex"] = [f"{clip_mask(clipped):064x}" for clipped in session.clips]
+    texts.update({name: "\n".join([CLIP_HEADER] + lines) + "\n" for name, lines in clip_files.items()})
+    return texts
+
+
+def clip_mask(clipped):
+    return sum(1 << j for j in range(model.BINS) if clipped[j])
 
 
 def main():
+    global CASE_DIR
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--cases", type=Path, default=CASE_DIR,
+                        help="folder of the case folders, tests/cases beside this model by default")
+    CASE_DIR = parser.parse_args().cases.resolve()
     for make_case in CASES.values():
         case = make_case()
         session = run_case(case)
@@ -262,7 +294,8 @@
         directory.mkdir(parents=True, exist_ok=True)
         for name, text in case_files(case, session).items():
             (directory / name).write_text(text)
-        print(f"{case.name}: N = {len(case.samples)}, F = {len(session.frames)}")
+        clipped = [frame for frame, count in enumerate(session.clip_counts) if count]
+        print(f"{case.name}: N = {len(case.samples)}, F = {len(session.frames)}, FIR clips in frames {clipped}")
 
 
 if __name__ == "__main__":
diff -ru a/model/nyanza_model.py c/model/nyanza_model.py
--- a/model/nyanza_model.py
+++ c/model/nyanza_model.py
@@ -91,8 +91,8 @@
 
 
 # FIR
-def fir_frame(history, coef, S, counters=None):
-    """FIR outputs u[0..255] of the frame whose hop-completing sample is S.
+def fir_rounded(history, coef, S):
+    """(acc + 256) >> 9 of I and Q for bins 0..255, before saturation.
 
     history holds the 1,536 slots as (i, q) rows, slot c mod 1536 for sample c,
     as they stand once sample S is written.
@@ -105,11 +105,26 @@
     slots = (S - k - BINS * m) % SLOTS
     acc_i = (weights * history[slots, 0]).sum(axis=1)
     acc_q = (weights * history[slots, 1]).sum(axis=1)
-    u_i = _saturate((acc_i + FIR_ROUND) >> FIR_SHIFT, counters, "fir")
-    u_q = _saturate((acc_q + FIR_ROUND) >> FIR_SHIFT, counters, "fir")
+    return (acc_i + FIR_ROUND) >> FIR_SHIFT, (acc_q + FIR_ROUND) >> FIR_SHIFT
+
+
+def fir_frame(history, coef, S, counters=None):
+    """FIR outputs u[0..255] of the frame whose hop-completing sample is S."""
+    rounded_i, rounded_q = fir_rounded(history, coef, S)
+    u_i = _saturate(rounded_i, counters, "fir")
+    u_q = _saturate(rounded_q, counters, "fir")
     return u_i, u_q
 
 
+def fir_clips(history, coef, S):
+    """Bins 0..255 whose I, and whose Q, the FIR's saturation clamps.
+
+    A bin clamped in either sets STATUS.CLIPPED as its result enters the FFT.
+    """
+    rounded_i, rounded_q = fir_rounded(history, coef, S)
+    return rounded_i != np.clip(rounded_i, -32768, 32767), rounded_q != np.clip(rounded_q, -32768, 32767)
+
+
 # FFT
 def _butterfly(x0_re, x0_im, x1_re, x1_im, counters):
     sum_re = _saturate((x0_re + x1_re + 1) >> 1, counters, "butterfly")
@@ -310,6 +325,24 @@
     snap_count: int = 0
     history: np.ndarray = None
     state: list = None
+    clips: list = field(default_factory=list)           # per frame, FIR results clamped in I or Q, arrival order
+    clip_counts: list = field(default_factory=list)     # per frame, FIR values clamped, I and Q apart
+
+    def frame_clipped(self):
+        """Per frame, whether any FIR result was clamped."""
+        return [bool(clipped.any()) for clipped in self.clips]
+
+    def status_clipped(self):
+        """STATUS.CLIPPED once each frame's last FIR result has entered the FFT.
+
+        The bit is taken as 0 when the session starts, and no clearing write is made.
+        """
+        status = []
+        sticky = False
+        for clipped in self.frame_clipped():
+            sticky = sticky or clipped
+            status.append(sticky)
+        return status
 
     def quality_words(self):
         """The two quality memories as 256 64-bit words each, unwritten slots as 0."""
@@ -340,6 +373,9 @@
         frame = len(session.frames)
         hop = (c + 1) // HOP
         u_i, u_q = fir_frame(session.history, coef, c, counters)
+        clip_i, clip_q = fir_clips(session.history, coef, c)
+        session.clips.append((clip_i | clip_q)[::-1])
+        session.clip_counts.append(int(np.count_nonzero(clip_i) + np.count_nonzero(clip_q)))
         position_i, position_q = fft256(u_i[::-1], u_q[::-1], counters)
         fs_offset = None if fs_offsets is None else fs_offsets[frame]
         records, snapshots = detect_frame(position_i, position_q, session.state, hop & 1, settings.shift,
