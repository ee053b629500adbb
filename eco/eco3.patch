diff --git a/constraints/burwell_vd.func.sdc b/constraints/burwell_vd.func.sdc
index c8c86d6..41545e1 100644
--- a/constraints/burwell_vd.func.sdc
+++ b/constraints/burwell_vd.func.sdc
@@ -85,9 +85,10 @@ set_max_delay 12.5 -ignore_clock_latency -from $resets
 set_false_path -hold -from $resets
 
 # Configuration, ring clock to core clock
-set configuration [get_cells {u_ring_node.u_config_sync.stage[0]* u_ring_node.cfg_window[*]* u_ring_node.cfg_threshold[*]*}]
+set configuration [get_cells {u_ring_node.u_config_sync.stage[0]* u_ring_node.cfg_window[*]* u_ring_node.cfg_threshold[*]*
+    u_ring_node.cfg_erase_enable*}]
 
-# The ring holds window and threshold a ring cycle before it flips
+# The ring holds window, erase_enable and threshold a ring cycle before it flips
 # config_toggle, and the core loads them two core edges after the toggle
 # reaches u_config_sync. One core period (12.5 ns) on each path leaves the
 # held bits settled at least a core period ahead of the load.
diff --git a/constraints/burwell_vd.shift.sdc b/constraints/burwell_vd.shift.sdc
index 57b252f..6ebbb2a 100644
--- a/constraints/burwell_vd.shift.sdc
+++ b/constraints/burwell_vd.shift.sdc
@@ -71,7 +71,8 @@ set_max_delay 50.0 -ignore_clock_latency -from $resets
 set_false_path -hold -from $resets
 
 # Configuration, ring clock to core clock
-set configuration [get_cells {u_ring_node.u_config_sync.stage[0]* u_ring_node.cfg_window[*]* u_ring_node.cfg_threshold[*]*}]
+set configuration [get_cells {u_ring_node.u_config_sync.stage[0]* u_ring_node.cfg_window[*]* u_ring_node.cfg_threshold[*]*
+    u_ring_node.cfg_erase_enable*}]
 
 # Shift never uses these paths, but their data pins are still timed. We keep
 # the functional bound of one core period (12.5 ns).
diff --git a/design.json b/design.json
index ee7e9eb..d70eeee 100644
--- a/design.json
+++ b/design.json
@@ -35,15 +35,15 @@
       "+test=workload",
       "+test=remerge",
       "+test=gaps",
-      "+test=bubbles",
-      "+test=extremes",
       "+test=resets",
       "+test=status_reset",
       "+test=registers",
       "+test=monitor",
       "+test=rotations",
       "+test=erasures",
-      "+test=sticky"
+      "+test=sticky",
+      "+test=switch_write",
+      "+test=switch_resets"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index 19310b3..56bbd9d 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -48,8 +48,9 @@ Ports
      - 1
      - ``clk``
      - west
-     - erasure mark: with ``in_valid`` high, the 16 branch metrics of this
-       step are zero; ignored while ``in_valid`` is low
+     - erasure mark: with ``in_valid`` high and ``ERASE_EN`` at 1, the 16
+       branch metrics of this step are zero; ignored while ``in_valid`` is
+       low or ``ERASE_EN`` is 0
    * - ``out_valid``
      - out
      - 1
@@ -129,13 +130,16 @@ cycle with ``in_valid`` high is a step of the code. A cycle with
 shows the same bubble. The output of a pass is complete a fixed latency after
 its last symbol, whatever follows it.
 
-A cycle with ``in_valid`` and ``in_erase`` high is an erased step. It is a
-step of the code with all branch metrics zero, and it gives an output word
+A cycle with ``in_valid`` and ``in_erase`` high is an erased step. While
+``ERASE_EN`` (``WINDOW`` bit 4) is 1, it is a step of the code with all
+branch metrics zero, and it gives an output word
 with the same latency as any other step. The word's coded bits (w1 to w3)
 come from the decoded path and its other bits from the received symbols, and
 the next valid step takes w4, w8 and w11 against the erased step's point
 (specification, "Erasures"). The step counts toward the monitor's window and
-adds no growth. ``in_erase`` in a cycle with ``in_valid`` low has no effect.
+adds no growth. While ``ERASE_EN`` is 0, its reset value, the mark is
+ignored and the step decodes as any other step, exactly as in the base
+revision. ``in_erase`` in a cycle with ``in_valid`` low has no effect.
 
 Resets
 ------
@@ -218,8 +222,10 @@ Registers
      - ``WINDOW``
      - read/write
      - 0x06
-     - bits 3:0: window code k, a window of 2^(k+4) valid steps; bits 7:4
-       read 0
+     - bits 3:0: window code k, a window of 2^(k+4) valid steps; bit 4
+       (``ERASE_EN``): erased steps are forced to zero metrics; bits 7:5
+       read 0. A read returns the ring's copy, so a write reads back at
+       once
    * - 0x02
      - ``THRESHOLD0``
      - read/write
@@ -265,7 +271,7 @@ Registers
      - 0x00
      - number of window results received, modulo 256
 
-The window code and the threshold form the configuration. Every write to
+The window code, ``ERASE_EN`` and the threshold form the configuration. Every write to
 0x01 to 0x04 updates the ring's copy and, one ring cycle later, flips the
 configuration toggle. The core loads the whole configuration when it sees the
 toggle change, restarts the window and keeps the new values. The order of
@@ -280,6 +286,51 @@ change. The shortest window (16 steps, 200 ns) is longer than the ring needs
 to take a result (two ring cycles for the synchronizer and one to capture),
 so no result is lost.
 
+Erasure switch
+--------------
+
+``ERASE_EN`` reaches the core with the rest of the configuration, so a write
+of ``WINDOW`` switches the forcing a few core cycles after its data byte. Let
+E be the ring edge that takes the data byte. The core loads the new bit on
+its third edge after the toggle flips at E + 40 ns, which is between E + 65
+and E + 90 ns, and an erased step takes the bit that the core holds when the
+step reaches the branch metric unit's last stage, six core cycles after it
+enters.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Erased step entering (``in_valid`` edge)
+     - Forcing
+   * - at E - 10 ns or earlier
+     - old setting
+   * - at E + 15 ns or later
+     - new setting
+   * - in between (at most two steps)
+     - either
+
+For example, with E 3 ns after a core edge t, the toggle flips at t + 43 ns,
+the core loads on t + 75 ns, and the step that enters on t is the first one
+with the new setting. In a simulation without delays the switching step is
+always the first one that enters at or after L - 75 ns, where L is the load
+edge.
+
+A ring reset clears the ring's copy at once, and the core follows in one of
+two ways, as it does for the window code and the threshold. If the
+configuration toggle was 1, it falls with the reset and the core loads 0 a
+few core cycles later, while the ring is still in reset. If the toggle was
+0, the core keeps its bit through the reset. Let R be the ring edge at which
+the node leaves reset, the second ring edge after ``ring_rst_n`` rises. The
+toggle then flips on the next ring edge and the core holds 0 by R + 90 ns.
+Erased steps that enter from R + 15 ns on decode as the base, and earlier
+ones may still be forced. The toggle is 1 after an even number of
+configuration writes since the ring left reset, and 0 after an odd number.
+
+A core reset clears the core's copy and leaves the ring's copy as it is. The
+startup load, on the fourth core edge after the core leaves reset, takes the
+ring's copy before the first step after the release reaches the last stage,
+so every step after a core reset takes the bit that the ring holds.
+
 Sticky bit
 ----------
 
@@ -357,6 +408,25 @@ Requests that meet
        one ring cycle after the reset ends
    * - ``in_erase`` high with ``in_valid`` low
      - ignored: the cycle is a bubble, and no step is erased
+   * - Write of ``ERASE_EN`` in mid-traffic
+     - erased steps up to E - 10 ns keep the old setting, those from
+       E + 15 ns take the new one, and at most two steps in between take
+       either (see "Erasure switch")
+   * - Write of ``ERASE_EN`` within 90 ns of the startup load after a core
+       reset
+     - a data byte taken before the load edge is loaded at startup, and a
+       later one by its own toggle, so the core ends on the written bit by
+       E + 90 ns either way
+   * - Write of bit 4 to any register other than ``WINDOW``, or to
+       ``WINDOW`` of another node
+     - ``ERASE_EN`` is unchanged; a threshold write loads the unchanged bit
+       again
+   * - Ring reset while ``ERASE_EN`` is 1
+     - the bit reads 0 from the first ring cycle after the reset; the core
+       stops forcing while the ring is in reset (toggle at 1) or by R +
+       90 ns (toggle at 0)
+   * - Core reset while ``ERASE_EN`` is 1
+     - the bit still reads 1, and every step after the release is forced
    * - Frames for other nodes
      - forwarded unchanged, one cycle later
    * - A read of ``GROWTH0`` while a new result arrives
diff --git a/doc/spec.rst b/doc/spec.rst
index 6536ce5..4eec42a 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -712,6 +712,33 @@ metric of its predecessors, and the state that holds the smallest metric is
 a predecessor of eight states. A window with many erased steps therefore
 grows less than its symbols alone would make it grow.
 
+Erasure switch
+~~~~~~~~~~~~~~
+
+The demodulator's erasure criterion still awaits approval, so the third
+functional change lets the operator turn the forcing off. ``WINDOW`` bit 4
+(``ERASE_EN``) resets to 0, and at 0 stage 5 ignores ``stage_erase[4]`` and
+an erased step decodes as the base decodes it. The erase pipeline keeps
+running either way.
+
+The bit lives twice. ``erase_enable`` is the ring's copy, written with the
+window code and read back from it. ``cfg_erase_enable`` is the core's copy,
+loaded with ``cfg_window`` and ``cfg_threshold`` on ``config_clk``, the gated
+clock of the configuration load, and it drives the forcing term
+``stage_erase[4] & erase_enable`` of ``bvd_branch_metric``. We use the
+configuration load rather than a synchronizer of its own because it costs one
+flop in the core against two, and because the bit then changes on the same
+core edge as the rest of the configuration.
+
+The crossing is the configuration's. The ring holds ``erase_enable`` a ring
+cycle before the toggle flips, and the clock gate opens only after the
+toggle has passed ``u_config_sync``, so the path from ``erase_enable`` to
+``cfg_erase_enable`` joins the configuration's bound of one core period with
+no hold check in the constraints. A step that enters on core edge t reaches
+stage 5 on t + 7 and takes the bit as it stood after t + 6, so a load on edge
+L reaches every step from L - 75 ns on. The interface description turns this
+into the times around a write and a reset.
+
 
 Clocks, resets and modes
 ------------------------
diff --git a/model/cases.py b/model/cases.py
index 200aabc..82c9cfa 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -43,6 +43,7 @@ class Case:
     valid: list = field(default_factory=list)
     data: list = field(default_factory=list)
     erased: set = field(default_factory=set)
+    unforced: set = field(default_factory=set)
     sent: list = field(default_factory=list)
     transmitter: Transmitter = field(default_factory=Transmitter)
     states: list = field(default_factory=list)
@@ -104,6 +105,10 @@ class Case:
     def erase_marks(self):
         return [slot in self.erased for slot in range(len(self.valid))]
 
+    def forced_marks(self):
+        """Marks that reach stage 5 with ERASE_EN set; the marks in unforced are ignored."""
+        return [slot in self.erased and slot not in self.unforced for slot in range(len(self.valid))]
+
     def sparse(self, words, period, esn0=None):
         for symbol in self.received(words, esn0):
             self.valid.append(1)
@@ -113,7 +118,7 @@ class Case:
     def decode(self):
         decoder = Decoder(window_code=self.window_code, threshold=self.threshold,
                           window_start=self.window_start)
-        return decoder.run(self.valid, self.data, erase=self.erase_marks())
+        return decoder.run(self.valid, self.data, erase=self.forced_marks())
 
 
 def bit_differences(a, b):
@@ -125,8 +130,10 @@ def write_case(case, out):
     folder = Path(out) / case.name
     folder.mkdir(parents=True, exist_ok=True)
 
-    lines = [f"{(e << 41) | (v << 40) | d:011x}"
-             for e, v, d in zip(case.erase_marks(), case.valid, case.data)]
+    # Bit 42 marks an erased step that the bench drives while ERASE_EN is 0.
+    ignored = [e and not f for e, f in zip(case.erase_marks(), case.forced_marks())]
+    lines = [f"{(i << 42) | (e << 41) | (v << 40) | d:011x}"
+             for i, e, v, d in zip(ignored, case.erase_marks(), case.valid, case.data)]
     (folder / "input.hex").write_text("\n".join(lines) + "\n")
     (folder / "expect.hex").write_text("".join(f"{w:03x}\n" for w in result.outputs))
     (folder / "sent.hex").write_text("".join(f"{w:03x}\n" for w in case.sent))
@@ -530,6 +537,136 @@ def erasures(seed):
     return case
 
 
+# Erasure switch
+# WINDOW bit 4 (ERASE_EN) decides whether an erased step is forced. The bench
+# times each write and reset so that the switch falls exactly where these cases
+# put it, and unforced holds the marks that reach stage 5 with the bit at 0.
+SWITCH_BURST = 4
+SWITCH_REGIONS = 16
+SWITCH_ATTEMPTS = 40
+
+
+def erasures_off(seed):
+    """The erasures case with every mark ignored, as the base decodes it."""
+    case = erasures(seed)
+    case.name = "erasures_off"
+    case.identifier = 24
+    case.unforced = {slot for slot in case.erased if case.valid[slot]}
+    return case
+
+
+def burst_words(case, first, count, patterns):
+    """Words decoded from first - 40 on under each forcing pattern of a burst."""
+    start = max(0, first - 40)
+    valid = case.valid[start:] + [0] * TRAILING_BUBBLES
+    data = case.data[start:] + [0] * TRAILING_BUBBLES
+    marks = case.forced_marks()[start:]
+    outputs = []
+    for pattern in patterns:
+        erase = list(marks) + [False] * TRAILING_BUBBLES
+        for k in range(count):
+            erase[first - start + k] = pattern[k]
+        outputs.append(Decoder().run(valid, data, erase=erase).outputs)
+    return outputs
+
+
+def tells_apart(case, first, count, pattern, alternatives):
+    outputs = burst_words(case, first, count, [pattern] + alternatives)
+    return all(words != outputs[0] for words in outputs[1:])
+
+
+def forced_burst(case, count, pattern, alternatives, before=38, after=38):
+    """Clean steps, a burst of erased steps forced as pattern says, and clean steps.
+
+    The burst is drawn again until every alternative pattern decodes to other
+    words, so that the bench sees a switch that lands one step off. The
+    caller checks the finished case again.
+    """
+    for _ in range(SWITCH_ATTEMPTS):
+        trial = copy.deepcopy(case)
+        trial.stretch(trial.words(before))
+        first = len(trial.valid)
+        trial.erase(trial.words(count), None, "other")
+        trial.unforced |= {first + k for k in range(count) if not pattern[k]}
+        trial.stretch(trial.words(after))
+        if tells_apart(trial, first, count, pattern, alternatives):
+            return trial, (first, count, pattern, alternatives)
+        case.rng.integers(0, 2)
+    raise CaseError(f"{case.name}: no burst at slot {first} tells its forcing apart")
+
+
+def check_bursts(case, bursts):
+    for first, count, pattern, alternatives in bursts:
+        if not tells_apart(case, first, count, pattern, alternatives):
+            raise CaseError(f"{case.name}: the burst at slot {first} no longer tells its forcing apart")
+
+
+def erasure_switch(seed):
+    """Bursts of four erased steps, with ERASE_EN written in the middle of each.
+
+    Writes alternate 1 and 0, so odd regions switch the forcing on at their
+    third step and even ones switch it off.
+    """
+    case = Case("erasure_switch", 25, np.random.default_rng([seed, 25]), window_code=2)
+    case.bubbles(LEADING_BUBBLES)
+    case.stretch(case.words(100))
+    half = SWITCH_BURST // 2
+    bursts = []
+    for region in range(SWITCH_REGIONS):
+        enable = region % 2 == 0
+
+        def switched(at):
+            return [(k >= at) == enable for k in range(SWITCH_BURST)]
+
+        case, burst = forced_burst(case, SWITCH_BURST, switched(half), [switched(half - 1), switched(half + 1)])
+        bursts.append(burst)
+    case.stretch(case.words(40))
+    case.bubbles(TRAILING_BUBBLES)
+    check_bursts(case, bursts)
+    return case
+
+
+def switch_ring(seed):
+    """Bursts around two ring resets, the first with the configuration toggle at 1, the second at 0.
+
+    The first reset drops the forcing while the ring is in reset. The second
+    keeps it through the reset and the first cycle after, until the load that
+    follows the release.
+    """
+    case = Case("switch_ring", 26, np.random.default_rng([seed, 26]), window_code=2)
+    case.bubbles(LEADING_BUBBLES)
+    case.stretch(case.words(60))
+    # Bursts start 40 and 8 slots before the first release, 60 slots after
+    # it, and 8 slots before, at and 12 slots after the second release, which
+    # comes 120 slots after the first.
+    on, off = [True] * SWITCH_BURST, [False] * SWITCH_BURST
+    layout = [(on, 38), (off, 24), (off, 0), (on, 52), (on, 44), (on, 0), (off, 4)]
+    bursts = []
+    for pattern, before in layout:
+        case, burst = forced_burst(case, SWITCH_BURST, pattern, [[not f for f in pattern]], before, 4)
+        bursts.append(burst)
+    case.stretch(case.words(40))
+    case.bubbles(TRAILING_BUBBLES)
+    check_bursts(case, bursts)
+    return case
+
+
+def switch_start(seed, name, identifier, first_forced):
+    """A pass from a core reset: three erased steps from slot 0, then four at slot 40, forced."""
+    case = Case(name, identifier, np.random.default_rng([seed, 27]), window_code=2)
+    case.erase(case.words(3), None, "other")
+    if not first_forced:
+        case.unforced |= {0, 1, 2}
+    case, burst = forced_burst(case, SWITCH_BURST, [True] * SWITCH_BURST, [[False] * SWITCH_BURST], 37, 60)
+    case.bubbles(TRAILING_BUBBLES)
+    check_bursts(case, [burst])
+    return case
+
+
+def decode_words(case):
+    return case.decode().outputs
+
+
 def build_all(seed, out):
     for builder in (workload, remerge, gaps, reset_a, reset_b):
         write_case(builder(seed), out)
@@ -565,6 +702,15 @@ def build_all(seed, out):
     write_case(near_ties(seed), out)
     write_case(pair_ties(seed), out)
 
+    write_case(erasures_off(seed), out)
+    write_case(erasure_switch(seed), out)
+    write_case(switch_ring(seed), out)
+    new, old = switch_start(seed, "switch_start_new", 27, True), switch_start(seed, "switch_start_old", 28, False)
+    if new.data != old.data or decode_words(new) == decode_words(old):
+        raise CaseError("switch_start: the startup cases do not tell the first burst's forcing apart")
+    write_case(new, out)
+    write_case(old, out)
+
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
diff --git a/model/check.py b/model/check.py
index c45b1ad..9d972a6 100644
--- a/model/check.py
+++ b/model/check.py
@@ -20,9 +20,10 @@ from .trellis import (GROUP, INPUTS, NEXT, PRED, STATES, SUBSET, bit, encoder_st
 
 CASE_FILES = ("input.hex", "expect.hex", "sent.hex", "windows.hex", "params.hex")
 CASE_DIGITS = {"input.hex": 11, "expect.hex": 3, "sent.hex": 3, "windows.hex": 7, "params.hex": 8}
-WINDOW_START = {"reset_b": 20, "erasures": 20}
+WINDOW_START = {"reset_b": 20, "erasures": 20, "erasures_off": 20}
 MISALIGNED_CASES = ("monitor_misaligned", "monitor_misaligned_2", "monitor_misaligned_3")
-ERASURE_CASES = ("erasures",)
+SWITCH_CASES = ("erasures_off", "erasure_switch", "switch_ring", "switch_start_new", "switch_start_old")
+ERASURE_CASES = ("erasures",) + SWITCH_CASES
 
 
 class CheckError(Exception):
@@ -397,7 +398,7 @@ def check_case_files(folder):
     expected_names = sorted(["workload", "remerge", "gaps", "reset_a", "reset_b", "monitor_aligned",
                              "monitor_rotated", "monitor_alternating", "extremes", "erasures", "near_ties",
                              "pair_ties"]
-                            + list(MISALIGNED_CASES) + [f"rotation_{k}" for k in range(cases.ROTATIONS)])
+                            + list(SWITCH_CASES) + list(MISALIGNED_CASES) + [f"rotation_{k}" for k in range(cases.ROTATIONS)])
     expect(names == expected_names, f"case folders {names}")
     default_growths = []
     for name in names:
@@ -406,10 +407,14 @@ def check_case_files(folder):
         expect(len(params) == 8, f"{name}: params.hex has {len(params)} lines")
         slots, valid_count, window_count, window_code, threshold, _, differences, _ = params
         expect(len(files["input.hex"]) == slots, f"{name}: slot count")
-        expect(all(word >> 42 == 0 for word in files["input.hex"]), f"{name}: input wider than 42 bits")
+        expect(all(word >> 43 == 0 for word in files["input.hex"]), f"{name}: input wider than 43 bits")
         valid = [(word >> 40) & 1 for word in files["input.hex"]]
         data = [word & ((1 << 40) - 1) for word in files["input.hex"]]
         erase = [(word >> 41) & 1 for word in files["input.hex"]]
+        ignored = [(word >> 42) & 1 for word in files["input.hex"]]
+        expect(all(e and v for i, e, v in zip(ignored, erase, valid) if i), f"{name}: bit 42 on an unmarked slot")
+        expect(any(ignored) == (name in SWITCH_CASES and name != "switch_start_new"),
+               f"{name}: ERASE_EN {'at 0 for some' if any(ignored) else 'at 1 for every'} erased step")
         expect(sum(valid) == valid_count == len(files["expect.hex"]) == len(files["sent.hex"]),
                f"{name}: valid slot counts")
         expect(any(erase) == (name in ERASURE_CASES),
@@ -418,7 +423,8 @@ def check_case_files(folder):
                f"{name}: fewer than {cases.TRAILING_BUBBLES} trailing bubbles")
 
         result = Decoder(window_code=window_code, threshold=threshold,
-                         window_start=WINDOW_START.get(name, 0)).run(valid, data, erase=erase)
+                         window_start=WINDOW_START.get(name, 0)).run(
+            valid, data, erase=[e and not i for e, i in zip(erase, ignored)])
         expect(result.outputs == files["expect.hex"], f"{name}: expect.hex differs from the model")
         windows = [(flag << 24) | growth for flag, growth in result.windows] or [0]
         expect(windows == files["windows.hex"] and len(result.windows) == window_count,
@@ -434,7 +440,9 @@ def check_case_files(folder):
                    f"{name}: bound broken")
             extremes = (true.max_candidate_difference, true.max_spread)
 
-        if name in ERASURE_CASES:
+        if name == "erasures_off":
+            expect(all(i == e for i, e, v in zip(ignored, erase, valid) if v), f"{name}: a mark is forced")
+        if name == "erasures":
             misses = cases.erasure_misses(valid, erase, files["sent.hex"], files["expect.hex"])
             expect(not misses, f"{name}: steps outside the erased ones missed at slots {misses[:10]}")
             erased = [k for k in range(slots) if erase[k] and valid[k]]
diff --git a/rtl/burwell_vd.sv b/rtl/burwell_vd.sv
index e790575..21198a7 100644
--- a/rtl/burwell_vd.sv
+++ b/rtl/burwell_vd.sv
@@ -95,12 +95,16 @@ module burwell_vd (
     .sm_choice (sm_choice)
   );
 
+  // Erasure switch, from the register ring
+  logic         cfg_erase_enable;
+
   bvd_branch_metric u_branch_metric (
     .clk       (clk),
     .rst_n     (core_rst_n),
     .scan_en   (scan_en),
     .sm_valid  (sm_valid),
     .sm_erase  (sm_erase),
+    .erase_enable (cfg_erase_enable),
     .sm_slot   (sm_slot),
     .sm_metric (sm_metric),
     .sm_choice (sm_choice),
@@ -215,7 +219,8 @@ module burwell_vd (
     .status_toggle  (status_toggle),
     .cfg_window     (cfg_window),
     .cfg_threshold  (cfg_threshold),
-    .cfg_load       (cfg_load)
+    .cfg_load       (cfg_load),
+    .cfg_erase_enable (cfg_erase_enable)
   );
 
   // Scan chains are stitched after placement.
diff --git a/rtl/bvd_branch_metric.sv b/rtl/bvd_branch_metric.sv
index 495cbc7..bfc15d0 100644
--- a/rtl/bvd_branch_metric.sv
+++ b/rtl/bvd_branch_metric.sv
@@ -7,7 +7,8 @@
 // minimum over a. Stage 4 subtracts the smallest subset metric (the sum of the
 // per-symbol minima, carried alongside), shifts and clips, and stage 5 turns
 // the winning combination and its coset choice bits into the uncoded bits.
-// Stage 5 loads zero metrics for an erased step and keeps its choices.
+// Stage 5 loads zero metrics for an erased step while erase_enable is set,
+// and keeps its choices.
 
 module bvd_branch_metric #(
   parameter int SHIFT = 6,
@@ -18,6 +19,7 @@ module bvd_branch_metric #(
   input  logic         scan_en,
   input  logic         sm_valid,
   input  logic         sm_erase,
+  input  logic         erase_enable,
   input  logic [7:0]   sm_slot,
   input  logic [207:0] sm_metric,
   input  logic [15:0]  sm_choice,
@@ -282,7 +284,7 @@ module bvd_branch_metric #(
   logic [15:0][METRIC_BITS-1:0] stage5_metric;
 
   always_ff @(posedge stage_clk[5]) begin
-    stage5_metric <= stage_erase[4] ? '0 : stage4_metric;
+    stage5_metric <= (stage_erase[4] & erase_enable) ? '0 : stage4_metric;
     bm_choice     <= uncoded;
   end
 
diff --git a/rtl/bvd_ring_node.sv b/rtl/bvd_ring_node.sv
index a35027d..7b1cf94 100644
--- a/rtl/bvd_ring_node.sv
+++ b/rtl/bvd_ring_node.sv
@@ -21,7 +21,8 @@ module bvd_ring_node (
   input  logic        status_toggle,
   output logic [3:0]  cfg_window,
   output logic [23:0] cfg_threshold,
-  output logic        cfg_load
+  output logic        cfg_load,
+  output logic        cfg_erase_enable
 );
 
   localparam logic [5:0]  NODE_ADDRESS      = 6'h15;
@@ -95,16 +96,22 @@ module bvd_ring_node (
   assign config_written = write_access & (register_address >= ADDR_WINDOW) & (register_address <= ADDR_THRESHOLD2);
 
   // Ring copy of the configuration
+  // WINDOW bit 4 enables the erasure forcing, and is off after a ring reset.
   logic [3:0]  window;
+  logic        erase_enable;
   logic [23:0] threshold;
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
-      window    <= WINDOW_DEFAULT;
-      threshold <= THRESHOLD_DEFAULT;
+      window       <= WINDOW_DEFAULT;
+      erase_enable <= 1'b0;
+      threshold    <= THRESHOLD_DEFAULT;
     end else if (write_access) begin
       case (register_address)
-        ADDR_WINDOW:     window          <= ring_in_data[3:0];
+        ADDR_WINDOW: begin
+          window       <= ring_in_data[3:0];
+          erase_enable <= ring_in_data[4];
+        end
         ADDR_THRESHOLD0: threshold[7:0]   <= ring_in_data;
         ADDR_THRESHOLD1: threshold[15:8]  <= ring_in_data;
         ADDR_THRESHOLD2: threshold[23:16] <= ring_in_data;
@@ -251,7 +258,7 @@ module bvd_ring_node (
   always_comb begin
     case (register_address)
       ADDR_ID:         read_data = BLOCK_ID;
-      ADDR_WINDOW:     read_data = {4'h0, window};
+      ADDR_WINDOW:     read_data = {3'b000, erase_enable, window};
       ADDR_THRESHOLD0: read_data = threshold[7:0];
       ADDR_THRESHOLD1: read_data = threshold[15:8];
       ADDR_THRESHOLD2: read_data = threshold[23:16];
@@ -334,11 +341,13 @@ module bvd_ring_node (
 
   always_ff @(posedge config_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      cfg_window    <= WINDOW_DEFAULT;
-      cfg_threshold <= THRESHOLD_DEFAULT;
+      cfg_window       <= WINDOW_DEFAULT;
+      cfg_threshold    <= THRESHOLD_DEFAULT;
+      cfg_erase_enable <= 1'b0;
     end else begin
-      cfg_window    <= window;
-      cfg_threshold <= threshold;
+      cfg_window       <= window;
+      cfg_threshold    <= threshold;
+      cfg_erase_enable <= erase_enable;
     end
   end
 
diff --git a/tb/burwell_vd_tb.sv b/tb/burwell_vd_tb.sv
index 2f5f5ef..875e04d 100644
--- a/tb/burwell_vd_tb.sv
+++ b/tb/burwell_vd_tb.sv
@@ -93,10 +93,19 @@ module burwell_vd_tb;
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
-  // The ring clock starts at an offset that no core edge shares.
+  // The ring clock starts at an offset that no core edge shares. A run may
+  // stretch one low phase to put a later ring edge at an exact time.
+  real ring_stretch = 0.0;
+
   initial begin
     #7.3;
-    forever #(RingHalfPeriod) ring_clk = ~ring_clk;
+    forever begin
+      #(RingHalfPeriod) ring_clk = ~ring_clk;
+      if (!ring_clk && ring_stretch > 0.0) begin
+        #(ring_stretch);
+        ring_stretch = 0.0;
+      end
+    end
   end
 
   // Error reporting and progress
@@ -227,7 +236,8 @@ module burwell_vd_tb;
     // Input lines
     valid_lines = 0;
     for (int i = 0; i < case_slots; i++) begin
-      if (case_input[i][43:42] != 2'b00 || $isunknown(case_input[i]))
+      if (case_input[i][43] != 1'b0 || $isunknown(case_input[i])
+          || (case_input[i][42] && case_input[i][41:40] != 2'b11))
         fail($sformatf("%sinput.hex: line %0d missing or malformed", folder, i));
       else if (case_input[i][40])
         valid_lines++;
@@ -489,6 +499,57 @@ module burwell_vd_tb;
     return data;
   endfunction
 
+  // Erasure switch timing
+  // A step taken at the input on core edge t reaches stage 5 on edge t + 7 and
+  // takes ERASE_EN as the core held it after edge t + 6. The runs of the switch
+  // note every configuration load here and hold each erased step of their cases
+  // to it.
+  real slot_zero_time = 0.0;
+  bit forcing_checks = 0;
+  bit forcing_start = 0;
+  real load_times [$];
+  bit load_values [$];
+
+  // Core rising edges fall on whole periods.
+  function automatic real core_edge_after(real time_ns);
+    return ($floor(time_ns / period_ns) + 1.0) * period_ns;
+  endfunction
+
+  function automatic real slot_time(int slot);
+    return slot_zero_time + slot * period_ns;
+  endfunction
+
+  function automatic void plan_load(real load_edge, bit value);
+    load_times.push_back(load_edge);
+    load_values.push_back(value);
+  endfunction
+
+  // The toggle flips one ring cycle after the write's data byte, and the core
+  // loads on its third edge after that.
+  function automatic void plan_write_load(real data_edge, bit value);
+    plan_load(core_edge_after(data_edge + 2.0 * RingHalfPeriod) + 2.0 * period_ns, value);
+  endfunction
+
+  function automatic void forget_loads(bit value);
+    load_times.delete();
+    load_values.delete();
+    forcing_start = value;
+  endfunction
+
+  function automatic bit forcing_at(real step_edge);
+    bit value;
+    real latest;
+
+    value = forcing_start;
+    latest = -1.0;
+    foreach (load_times[i])
+      if (load_times[i] <= step_edge + 6.0 * period_ns + 0.001 && load_times[i] >= latest) begin
+        latest = load_times[i];
+        value = load_values[i];
+      end
+    return value;
+  endfunction
+
   // Inputs are driven at the falling edge, so line k is taken at the rising edge after it.
   task automatic drive_line();
     logic [43:0] line;
@@ -501,6 +562,11 @@ module burwell_vd_tb;
     slot_zero_next = 0;
     in_erase = (erase_noise && !line[40]) ? 1'($urandom) : line[41];
     in_valid = line[40];
+    if (line_cursor == 0)
+      slot_zero_time = $realtime - Skew + period_ns / 2.0;
+    if (forcing_checks && line[40] && line[41] && forcing_at($realtime - Skew + period_ns / 2.0) != !line[42])
+      fail($sformatf("erased slot %0d of %s: the load times predict ERASE_EN %b, the case was made for %b",
+                     line_cursor, case_name, line[42], !line[42]));
     in_data = line[40] ? perturb(line[39:0], word_cursor) : line[39:0];
     if (line[40]) begin
       erasures += in_erase;
@@ -610,6 +676,7 @@ module burwell_vd_tb;
     pending.delete();
     after_erased = 0;
     results_restart();
+    forget_loads(1'b0);
     drive_bubble(noise);
     repeat (cycles - 1) begin
       core_step();
@@ -663,6 +730,7 @@ module burwell_vd_tb;
 
   // Register copy of what the ring should hold
   logic [3:0] shadow_window;
+  logic shadow_erase;
   logic [23:0] shadow_threshold;
   int config_writes;
   bit sticky_expected = 0;
@@ -670,6 +738,7 @@ module burwell_vd_tb;
 
   function automatic void shadow_reset();
     shadow_window = DefaultWindow;
+    shadow_erase = 1'b0;
     shadow_threshold = DefaultThreshold;
     config_writes = 0;
     sticky_expected = 0;
@@ -677,7 +746,7 @@ module burwell_vd_tb;
 
   function automatic void shadow_write(logic [7:0] address, logic [7:0] data);
     case (address)
-      RegWindow: shadow_window = data[3:0];
+      RegWindow: {shadow_erase, shadow_window} = data[4:0];
       RegThreshold0: shadow_threshold[7:0] = data;
       RegThreshold1: shadow_threshold[15:8] = data;
       RegThreshold2: shadow_threshold[23:16] = data;
@@ -694,7 +763,7 @@ module burwell_vd_tb;
   function automatic logic [7:0] shadow_value(logic [7:0] address);
     case (address)
       RegId: return 8'hBD;
-      RegWindow: return {4'h0, shadow_window};
+      RegWindow: return {3'h0, shadow_erase, shadow_window};
       RegThreshold0: return shadow_threshold[7:0];
       RegThreshold1: return shadow_threshold[15:8];
       RegThreshold2: return shadow_threshold[23:16];
@@ -840,6 +909,35 @@ module burwell_vd_tb;
     repeat (count) @(negedge ring_clk);
   endtask
 
+  // Stretches the ring clock once so that a later rising edge comes exactly at
+  // the given time, and returns on the rising edge one ring cycle before it.
+  task automatic ring_align(real rise);
+    real next_rise;
+    real stretch;
+
+    @(posedge ring_clk);
+    next_rise = $realtime + 2.0 * RingHalfPeriod;
+    stretch = rise - next_rise - 2.0 * RingHalfPeriod * $floor((rise - next_rise) / (2.0 * RingHalfPeriod));
+    if (stretch > 2.0 * RingHalfPeriod - 0.001)
+      stretch = 0.0;
+    if (rise - next_rise - stretch < 2.0 * RingHalfPeriod - 0.001) begin
+      fail($sformatf("ring edge wanted at %0.3f ns, too soon after %0.3f ns", rise, $realtime));
+      return;
+    end
+    ring_stretch = stretch;
+    while ($realtime < rise - 3.0 * RingHalfPeriod)
+      @(posedge ring_clk);
+    if ($realtime > rise - 2.0 * RingHalfPeriod + 0.001 || $realtime < rise - 2.0 * RingHalfPeriod - 0.001)
+      fail($sformatf("ring edge before %0.3f ns came at %0.3f ns", rise, $realtime));
+  endtask
+
+  // Sends the frames set up so far, with the data byte of the first one taken on
+  // the ring edge at data_edge.
+  task automatic ring_transfer_at(real data_edge);
+    ring_align(data_edge - 4.0 * RingHalfPeriod);
+    ring_transfer();
+  endtask
+
   task automatic ring_release_now();
     @(negedge ring_clk);
     #(Skew);
@@ -1030,11 +1128,14 @@ module burwell_vd_tb;
   endfunction
 
   // Configuration
+  // ERASE_EN goes with every write of WINDOW. The runs that test the forcing set it.
+  bit erase_enable = 0;
+
   task automatic write_config(logic [3:0] window, logic [23:0] threshold);
     ring_write_frame(RegThreshold0, threshold[7:0]);
     ring_write_frame(RegThreshold1, threshold[15:8]);
     ring_write_frame(RegThreshold2, threshold[23:16]);
-    ring_write_frame(RegWindow, {4'h0, window});
+    ring_write_frame(RegWindow, {3'h0, erase_enable, window});
     ring_transfer();
   endtask
 
@@ -1121,6 +1222,7 @@ module burwell_vd_tb;
     watchdog_cycles = 8000;
     start_block();
     check_sent = 1;
+    erase_enable = 1;
     run_case("erasures");
     $display("%0d of %0d valid steps erased, %0d of %0d bubbles marked", erasures, valid_driven,
              bubbles_marked, bubbles_driven);
@@ -2256,12 +2358,255 @@ module burwell_vd_tb;
     perturb_mode = 0;
   endtask
 
+  // Erasure switch
+  // Bursts of erased steps in the switch cases. The cases put each burst where
+  // the bench's timing makes the forcing of every step certain.
+  int bursts [$];
+
+  function automatic void find_bursts();
+    bursts.delete();
+    for (int i = 0; i < case_slots; i++)
+      if (case_input[i][41:40] == 2'b11 && (i == 0 || case_input[i - 1][41:40] != 2'b11))
+        bursts.push_back(i);
+  endfunction
+
+  // All ten registers and a few unused addresses, read in one transfer. The
+  // status registers must read 0 while the core is in reset.
+  task automatic read_all(string when);
+    ring_reads.delete();
+    for (int address = 0; address < 10; address++)
+      ring_read_frame(8'(address));
+    ring_read_frame(8'h0A);
+    ring_read_frame(8'h41);
+    ring_read_frame(8'hFF);
+    ring_transfer();
+    for (int address = RegStatus; address < 13; address++)
+      if (ring_reads.size() == 13 && ring_reads[address] !== 8'h00)
+        fail($sformatf("%s: reply %0d reads %02h, expected 00", when, address, ring_reads[address]));
+  endtask
+
+  // Bit 4 written to every other register, here and at other nodes, and to
+  // WINDOW of other nodes. The writes that hit a register keep its old value
+  // apart from bit 4 where they can.
+  task automatic write_bit4_elsewhere();
+    logic [7:0] kept;
+
+    ring_write_frame(RegId, 8'h10);
+    ring_write_frame(RegThreshold0, shadow_threshold[7:0] | 8'h10);
+    ring_write_frame(RegThreshold1, shadow_threshold[15:8] | 8'h10);
+    ring_write_frame(RegThreshold2, shadow_threshold[23:16] | 8'h10);
+    for (int address = RegStatus; address <= RegResults; address++)
+      ring_write_frame(8'(address), 8'h10);
+    ring_write_frame(8'h0A, 8'h10);
+    ring_write_frame(8'h81, 8'h10);
+    ring_frame(1'b1, 6'h14, RegWindow, {3'h0, ~shadow_erase, shadow_window});
+    ring_frame(1'b1, 6'h35, RegWindow, {3'h0, ~shadow_erase, shadow_window});
+    kept = {3'h0, shadow_erase, shadow_window};
+    ring_reads.delete();
+    ring_read_frame(RegWindow);
+    ring_transfer();
+    if (ring_reads.size() != 1 || ring_reads[0] !== kept)
+      fail($sformatf("WINDOW %02h after bit 4 was written elsewhere, expected %02h", ring_reads[0], kept));
+  endtask
+
+  // One write of ERASE_EN in mid-traffic. Phase is where the data byte's ring
+  // edge falls in the core cycle before the switching slot's edge, so the
+  // core loads on the third edge after that slot's and the slot is the first
+  // to reach stage 5 with the new bit. The same transfer reads WINDOW back and
+  // writes a threshold byte with bit 4 set, whose load leaves the bit as it is.
+  task automatic switch_write_at(int slot, bit value, real phase);
+    real data_edge;
+
+    data_edge = slot_time(slot) - period_ns / 5.0 + phase;
+    plan_write_load(data_edge, value);
+    ring_write_frame(RegWindow, {3'h0, value, case_window_code});
+    ring_read_frame(RegWindow);
+    ring_write_frame(RegThreshold0, 8'h10 | 8'(slot));
+    ring_read_frame(RegWindow);
+    ring_transfer_at(data_edge);
+  endtask
+
+  task automatic test_switch_write();
+    real phases [8] = '{0.2, 1.9, 3.7, 5.4, 7.1, 8.8, 10.6, 12.3};
+
+    watchdog_cycles = 20000;
+    start_block();
+
+    // reset value, and bit 4 written elsewhere at both settings
+    read_all("after reset");
+    write_bit4_elsewhere();
+    ring_write(RegWindow, 8'h16);
+    read_all("with ERASE_EN at 1");
+    write_bit4_elsewhere();
+
+    // marks ignored with the bit at 0
+    erase_enable = 0;
+    run_case("erasures_off");
+    if (erasures == 0)
+      fail("erasures_off erases no step");
+
+    // written in mid-traffic at eight phases, both ways
+    core_reset(1'b0, 4);
+    load_case("erasure_switch");
+    find_bursts();
+    if (bursts.size() != 16)
+      fail($sformatf("erasure_switch has %0d bursts, expected 16", bursts.size()));
+    write_config(case_window_code, case_threshold);
+    forcing_checks = 1;
+    windows_known = 0;
+    check_sent = 0;
+    core_release(1'b0);
+    forget_loads(1'b0);
+    fork
+      drive_rest();
+      begin
+        wait (line_cursor > 0);
+        for (int region = 0; region < bursts.size() && region < 16; region++)
+          switch_write_at(bursts[region] + 2, !region[0], phases[region / 2]);
+      end
+    join
+    drain();
+    forcing_checks = 0;
+    $display("switch_write: %0d writes of ERASE_EN in mid-traffic, %0d erased steps", bursts.size(), erasures);
+  endtask
+
+  // A ring reset released half a core cycle before the given slot's edge. With
+  // the toggle at 1 it falls at once and the core loads 0 on its third edge
+  // after that. With the toggle at 0 the core keeps its bit until the toggle
+  // flips on the first ring edge after the node leaves reset, two ring edges
+  // after the release.
+  task automatic switch_ring_reset(int slot, bit toggle);
+    real release_edge;
+    real assert_edge;
+
+    release_edge = slot_time(slot) - period_ns / 2.0;
+    assert_edge = release_edge - 6.0 * RingHalfPeriod;
+    if (toggle)
+      plan_load(core_edge_after(assert_edge) + 2.0 * period_ns, 1'b0);
+    plan_load(core_edge_after(release_edge - Skew + 5.0 * RingHalfPeriod) + 2.0 * period_ns, 1'b0);
+    ring_align(assert_edge - Skew - RingHalfPeriod);
+    @(posedge ring_clk);
+    ring_reset(1'b1, 3);
+    if ($realtime > release_edge + 2.0 * RingHalfPeriod + 0.001 || $realtime < release_edge + 2.0 * RingHalfPeriod - 0.001)
+      fail($sformatf("ring reset released at %0.3f ns, wanted %0.3f ns", $realtime - 2.0 * RingHalfPeriod, release_edge));
+
+    // first ring cycle after the reset
+    ring_reads.delete();
+    ring_read_frame(RegWindow);
+    ring_read_frame(RegResults);
+    ring_read_frame(RegStatus);
+    ring_transfer();
+    if (ring_reads.size() != 3 || ring_reads[1] !== 8'h00 || ring_reads[2] !== 8'h00)
+      fail($sformatf("after the ring reset RESULTS %02h STATUS %02h", ring_reads[1], ring_reads[2]));
+  endtask
+
+  // Core reset whose startup load meets a write of ERASE_EN from 0 to 1. The
+  // data byte is taken at offset ns from the load edge, the sixth core edge
+  // after rst_n rises. The first burst of the case starts at slot 0 and takes
+  // the bit from the startup load, and the second, at slot 40, the new one.
+  task automatic startup_race(real offset);
+    real release_edge;
+    real load_edge;
+    real data_edge;
+
+    ring_write(RegWindow, {3'h0, 1'b0, DefaultWindow});
+    core_reset(1'b0, 4);
+    release_edge = core_edge_after($realtime) - period_ns / 2.0 + 24.0 * period_ns + Skew;
+    load_edge = core_edge_after(release_edge) + 5.0 * period_ns;
+    data_edge = load_edge + offset;
+    plan_load(load_edge, data_edge < load_edge);
+    plan_write_load(data_edge, 1'b1);
+    fork
+      begin
+        ring_write_frame(RegWindow, {3'h0, 1'b1, DefaultWindow});
+        ring_read_frame(RegWindow);
+        ring_transfer_at(data_edge);
+      end
+      begin
+        while ($realtime + period_ns < release_edge - 0.001)
+          core_step();
+        core_release(1'b0);
+        if (release_time > release_edge + 0.001 || release_time < release_edge - 0.001)
+          fail($sformatf("core reset released at %0.3f ns, wanted %0.3f ns", release_time, release_edge));
+        load_case((data_edge < load_edge) ? "switch_start_new" : "switch_start_old");
+        drive_rest();
+      end
+    join
+    drain();
+    $display("ERASE_EN written %0.1f ns from the startup load: %s", offset, case_name);
+  endtask
+
+  task automatic test_switch_resets();
+    real offsets [11] = '{-51.0, -38.5, -26.0, -13.5, -1.0, 1.0, 11.5, 24.0, 36.5, 49.0, 61.5};
+
+    watchdog_cycles = 30000;
+    start_block();
+    windows_known = 0;
+
+    // ring resets in mid-traffic, with the toggle at 1 and then at 0
+    erase_enable = 1;
+    load_case("switch_ring");
+    find_bursts();
+    if (bursts.size() != 7)
+      fail($sformatf("switch_ring has %0d bursts, expected 7", bursts.size()));
+    write_config(case_window_code, case_threshold);
+    core_release(1'b0);
+    forget_loads(1'b1);
+    forcing_checks = 1;
+    fork
+      drive_rest();
+      begin
+        wait (line_cursor > 0);
+        if (config_writes % 2 != 0)
+          fail($sformatf("%0d configuration writes before the first ring reset, wanted an even number", config_writes));
+        switch_ring_reset(bursts[2], 1'b1);
+        ring_write_frame(RegWindow, {3'h0, 1'b1, case_window_code});
+        ring_read_frame(RegWindow);
+        plan_write_load(slot_time(bursts[3]) - 50.0, 1'b1);
+        ring_transfer_at(slot_time(bursts[3]) - 50.0);
+        if (config_writes % 2 != 1)
+          fail($sformatf("%0d configuration writes before the second ring reset, wanted an odd number", config_writes));
+        switch_ring_reset(bursts[5], 1'b0);
+      end
+    join
+    drain();
+
+    // core reset in mid-traffic; the ring keeps the bit, and a read of WINDOW
+    // meets the release
+    ring_write(RegWindow, {3'h0, 1'b1, case_window_code});
+    drive_free(1'b1, 40);
+    core_reset(1'b1, 5);
+    ring_reads.delete();
+    ring_read_frame(RegWindow);
+    fork
+      begin
+        @(posedge ring_clk);
+        ring_transfer();
+      end
+      begin
+        @(posedge ring_clk);
+        @(negedge ring_clk);
+        core_release(1'b1);
+        plan_load(core_edge_after(release_time) + 5.0 * period_ns, 1'b1);
+        load_case("switch_start_new");
+        drive_rest();
+      end
+    join
+    drain();
+
+    // writes around the startup load
+    foreach (offsets[i])
+      startup_race(offsets[i]);
+    forcing_checks = 0;
+  endtask
+
   // Test selection
-  // resets and registers each run two tests in a row, since sign-off takes
-  // at most twelve runs and the revisions add their own.
+  // Sign-off takes at most twelve runs and the revisions add their own, so
+  // resets and registers each run two tests in a row, remerge runs bubbles after
+  // it, and rotations runs extremes first.
   string tests [] = '{"workload", "remerge", "gaps", "bubbles", "extremes", "reset_core", "reset_ring",
                       "resets", "status_reset", "config_race", "ring", "registers", "monitor", "rotations",
-                      "erasures", "sticky"};
+                      "erasures", "sticky", "switch_write", "switch_resets"};
   bit selected = 0;
 
   initial begin
@@ -2292,6 +2637,8 @@ module burwell_vd_tb;
     wait (selected);
     if (test_name == "remerge") begin
       test_remerge();
+      core_reset(1'b0, 4);
+      test_bubbles();
       finish_run();
     end
   end
@@ -2393,6 +2740,8 @@ module burwell_vd_tb;
   initial begin
     wait (selected);
     if (test_name == "rotations") begin
+      test_extremes();
+      core_reset(1'b0, 4);
       test_rotations();
       finish_run();
     end
@@ -2414,4 +2763,20 @@ module burwell_vd_tb;
     end
   end
 
+  initial begin
+    wait (selected);
+    if (test_name == "switch_write") begin
+      test_switch_write();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (selected);
+    if (test_name == "switch_resets") begin
+      test_switch_resets();
+      finish_run();
+    end
+  end
+
 endmodule
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 81814d8..85f758c 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -20,7 +20,9 @@ Each case folder contains five files, one value per line in hexadecimal.
      - Value
    * - ``input.hex``
      - one per slot from slot 0
-     - 11 digits, {``in_erase``, ``in_valid``, ``in_data[39:0]``}
+     - 11 digits, {ignored, ``in_erase``, ``in_valid``, ``in_data[39:0]``};
+       ignored marks an erased step that reaches the core while
+       ``ERASE_EN`` is 0
    * - ``expect.hex``
      - one per valid slot
      - 3 digits, the model's ``out_data[10:0]``
@@ -37,7 +39,8 @@ Each case folder contains five files, one value per line in hexadecimal.
        between ``expect.hex`` and ``sent.hex``, case identifier
 
 Bubble slots carry random ``in_data``, which the core must ignore.
-``in_erase`` is 0 throughout, except in ``erasures``. Every case ends with 320
+``in_erase`` is 0 throughout, except in ``erasures`` and the erasure-switch
+cases. Every case ends with 320
 bubble slots so that the last valid slots leave the core before the file ends.
 The model decodes as if the input went on with bubbles after the last slot.
 
@@ -96,6 +99,18 @@ Cases
        Z2 and Z3 are moved to magnitude 2 halfway towards the other point
        of their second pair, so that the pair's two sums tie at 7574 and the
        tie rule (e = 0) decides the word
+   * - ``erasures_off``
+     - the input of ``erasures``, decoded with every mark ignored
+   * - ``erasure_switch``
+     - 16 noise-free bursts of four erased steps, 80 slots apart, with
+       ``ERASE_EN`` switched on and off in turn at the third step of each
+   * - ``switch_ring``
+     - seven noise-free bursts of four erased steps around two ring resets,
+       forced before the first reset, from a write between the resets, and
+       through the second reset until its load
+   * - ``switch_start_new``, ``switch_start_old``
+     - the same input from a core reset: three erased steps from slot 0 and
+       four at slot 40, with the first three forced or not
 
 The monitor cases use 16-step windows at 12 dB, which is short for that
 noise. With the threshold at the largest aligned growth (12), 21, 23 and 14
@@ -122,3 +137,9 @@ the generator stops if one does not. The first valid step after an erased one
 is held to its bits other than w4, w8 and w11 (specification, "Erasures").
 Bursts are sent without noise, because the steps just before a long burst
 keep only part of their distance.
+
+Each burst of the erasure-switch cases is drawn again until it decodes
+differently when its forcing changes, and in ``erasure_switch`` when the
+switch moves by one step either way. The testbench times every write and
+reset so that the switch falls where the case puts it, and checks each
+erased step against those times.
