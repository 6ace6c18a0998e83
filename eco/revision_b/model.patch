# ------------------------------------------------------------------
# model.patch : revision B reference model and testbench cases
# ------------------------------------------------------------------
# Applied with patch -p1 to a copy of the sources. The model gives the
# revision B gates (gate 0 low in the last pair of every period) and the
# ID 0xDA53; gen_cases.py writes each case's gates.hex and eight new
# cases (chip_id and the gate_width_* runs).

--- a/model/das_model.py
+++ b/model/das_model.py
@@ -205,6 +205,27 @@
         return max(self.period, self.offset + self.count, 16)
 
 
+def gate_pairs(config):
+    """Pairs in which the pulse gates are 1 in one period of a configuration.
+
+    Returns (gate0_end, gate1_first, gate1_end): pulse_gate[0] is 1 for
+    pairs k < gate0_end and pulse_gate[1] for gate1_first <= k < gate1_end.
+    Revision B holds gate 0 low in the last pair of every period, so it is
+    1 for min(W, Pe - 1) pairs and rises at every pulse start while W > 0.
+    Gate 1 keeps its rule: pairs D to D + W - 1 that lie below Pe.
+    """
+    period = config.effective_period
+    gate0_end = min(config.gate_width, period - 1)
+    gate1_first = min(config.gate_delay, period)
+    gate1_end = max(gate1_first, min(config.gate_delay + config.gate_width, period))
+    return gate0_end, gate1_first, gate1_end
+
+
+def gate_rises(config):
+    """True when pulse_gate[0] rises at the pulse start of this configuration."""
+    return gate_pairs(config)[0] > 0
+
+
 def adc_copy(registers):
     """Configuration as the ADC domain takes it from the shadow."""
     count = min(max(registers["BIN_COUNT"], BIN_MINIMUM), BIN_LIMIT)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -397,6 +397,116 @@
     return program, (Signal(STEP0, 1200, 10, 111), Signal(STEP1, 1000, 12, 112, 0.5))
 
 
+# ------------------------------------------------------------------
+# Revision B runs
+# ------------------------------------------------------------------
+
+# Revision B holds pulse_gate[0] low in the last pair of every period, so
+# it rises at every pulse start for any W > 0 (interface specification,
+# section 4.2, with W at or above Pe). The words on the buses do not
+# depend on the gates, so every run also checks headers and bins exactly.
+
+def run_chip_id():
+    # ID over SPI after power-on, after a write to it, and after each reset
+    program = Program("chip_id", 1, 16)
+    program.read("ID", comment="read ID after power-on")
+    program.write("ID", 0xDA52, "write ID, no effect")
+    program.read("ID", comment="read ID after a write")
+    program.write("COMMAND", CORE_RESET, "CORE_RESET")
+    program.read("ID", comment="read ID after CORE_RESET")
+    program.write("COMMAND", ADC_RESET, "ADC_RESET")
+    program.read("ID", comment="read ID after ADC_RESET")
+    program.wait_ns(2000)
+    program.pin_reset(200)
+    program.read("ID", comment="read ID after rst_n")
+    return program, (SILENT, SILENT)
+
+
+def run_gate_width_above_period():
+    # W = 100 over Pe = 64: gate 0 falls in pair 63 of every period. The
+    # parked pulse 0 has 128 pairs, so W first exceeds Pe at pulse 1
+    program = Program("gate_width_above_period", 8, 256)
+    program.configure(settings(48, 64, gate_width=100, gate_delay=8), TRACKING,
+                      park_period=128)
+    program.stop(6)
+    return program, (Signal(STEP0, 1200, 10, 121), Signal(STEP1, 1000, 12, 122, 0.25))
+
+
+def run_gate_width_at_period():
+    # W = Pe = 64, with Pe set by offset plus count over a period of 40
+    program = Program("gate_width_at_period", 8, 256)
+    program.configure(settings(56, 40, offset=8, gate_width=64, gate_delay=40), TRACKING)
+    program.stop(5)
+    return program, (Signal(STEP0, 1200, 10, 131), Signal(STEP1, 1000, 12, 132, 0.55))
+
+
+def run_gate_width_below_period():
+    # W = Pe - 1 (63 of 64) for pulses 1 to 3, then W = 20 with gate 1
+    # from pair 50 cut at the period end, both as in revision A
+    program = Program("gate_width_below_period", 8, 256)
+    program.configure(settings(32, 64, gate_width=63, gate_delay=8), TRACKING)
+    program.write("GATE_WIDTH", 20)
+    program.write("GATE_DELAY", 50)
+    program.apply_at(4, "APPLY, W 20 and D 50 from pulse 4")
+    program.stop(7)
+    return program, (Signal(STEP0, 1200, 10, 141), Signal(STEP1, 1000, 12, 142, 0.85))
+
+
+def run_gate_width_zero():
+    # W = 0 in pulses 3 and 4: both gates stay low, the pulses keep their
+    # timing and their words, and gate 0 rises again at pulse 5
+    program = Program("gate_width_zero", 8, 600)
+    program.configure(settings(32, 100, gate_width=4, gate_delay=8), TRACKING)
+    program.write("GATE_WIDTH", 0)
+    program.apply_at(3, "APPLY, W 0 from pulse 3")
+    program.write("GATE_WIDTH", 6)
+    program.write("GATE_DELAY", 20)
+    program.apply_in_time(5, "APPLY, W 6 and D 20 from pulse 5")
+    program.stop(7)
+    return program, (Signal(STEP0, 1200, 10, 151), Signal(STEP1, 1000, 12, 152, 0.05))
+
+
+def run_gate_width_period_shortened():
+    # W = 60 and D = 30 while an APPLY takes Pe from 100 to 40 in pulses 3
+    # to 5, and back to 100 from pulse 6
+    program = Program("gate_width_period_shortened", 10, 200)
+    program.configure(settings(32, 100, gate_width=60, gate_delay=30), TRACKING)
+    program.write("PERIOD", 40)
+    program.apply_at(3, "APPLY, period 40 from pulse 3")
+    program.write("PERIOD", 100)
+    program.apply_at(6, "APPLY, period 100 from pulse 6")
+    program.stop(8)
+    return program, (Signal(STEP0, 1200, 10, 161), Signal(STEP1, 1000, 12, 162, 0.65))
+
+
+def run_gate_width_maximum():
+    # W = 255 at the shortest period (Pe = 16 from a period of 5), D = 0, so
+    # gate 1 stays high through every period while gate 0 falls in pair 15.
+    # The parked pulse 0 has 256 pairs, so W first exceeds Pe at pulse 1
+    program = Program("gate_width_maximum", 16, 64)
+    program.configure(settings(16, 5, gate_width=255, gate_delay=0),
+                      loop_settings(192, 64, 3, 1024), park_period=256)
+    program.stop(12)
+    return program, (Signal(STEP0, 1100, 10, 171), Signal(STEP1, 900, 10, 172, 0.4))
+
+
+def run_gate_width_after_adc_reset():
+    # W = 4 until ADC_RESET with APPLY in pulse 2 loads W = 200 over Pe = 128:
+    # the first pulse after the reset is the first with W above Pe
+    program = Program("gate_width_after_adc_reset", 12, 256)
+    program.configure(settings(96, 128, gate_width=4, gate_delay=8), TRACKING)
+    program.write("GATE_WIDTH", 200)
+    program.wait_gate_to(2)
+    program.wait_ns(400)
+    program.write("COMMAND", APPLY | ADC_RESET, "APPLY and ADC_RESET in pulse 2")
+    program.wait_ns(200)
+    program.adc_mark(6)
+    program.read_pending()
+    program.read("GATE_WIDTH")
+    program.stop(3)
+    return program, (Signal(STEP0, 1200, 10, 181), Signal(STEP1, 1000, 12, 182, 0.75))
+
+
 def expect_key(program, pulse):
     if program.last_key != pulse:
         raise TimingError("%s: loop settings reach pulse %d, not %d"
@@ -405,7 +515,10 @@
 
 RUNS = [run_sustained, run_min_range, run_bank_513, run_host_mem, run_reset_pin,
         run_reset_core, run_reset_adc, run_bin_change, run_nco_apply, run_spi_frames,
-        run_loop_gains, run_pulse_wrap]
+        run_loop_gains, run_pulse_wrap, run_chip_id, run_gate_width_above_period,
+        run_gate_width_at_period, run_gate_width_below_period, run_gate_width_zero,
+        run_gate_width_period_shortened, run_gate_width_maximum,
+        run_gate_width_after_adc_reset]
 
 # ------------------------------------------------------------------
 # Build
@@ -422,14 +535,27 @@
     for segment in program.segments:
         if segment.timeline is None:
             continue
+        # The player starts a record at each rise of pulse_gate[0] and plays
+        # it on through pulses whose gate does not rise (W = 0)
+        record = None
+        offset = 0
+        rises = 0
         for pulse in range(segment.processed + 1):
             config = segment.timeline.config(pulse)
             length = 2 * config.effective_period
-            record = (segment.base + pulse) % program.record_count
+            if model.gate_rises(config):
+                record = (segment.base + rises) % program.record_count
+                rises += 1
+                offset = 0
+            elif record is None:
+                raise TimingError("%s: pulse %d has no gate rise before it in its segment"
+                                  % (program.name, pulse))
             samples = []
             for channel in range(2):
-                played = records[channel][record][:min(length, program.record_length)]
+                played = records[channel][record][offset:min(offset + length,
+                                                             program.record_length)]
                 samples.append(played + [0] * (length - len(played)))
+            offset += length
             segment.pulses.append(model.Pulse(pulse, config, samples,
                                               segment.truncations.get(pulse)))
         if segment.processed and segment.timeline.config(0).chan_en and not segment.clean:
@@ -483,13 +609,63 @@
             handle.write("%X%04X\n" % (model.KIND_END, 0))
 
 
+GATE_SEGMENT = 0x1
+GATE_RELEASE = 0x2
+GATE_CONFIG  = 0x3
+GATE_END     = 0xF
+
+
+def gate_line(kind, number, config):
+    """One 128-bit line of gates.hex: kind, segment or pulse, Pe, W, D, gate pairs."""
+    fields = [config.effective_period, config.gate_width, config.gate_delay]
+    fields += list(model.gate_pairs(config))
+    value = (kind << 124) | (number << 96)
+    for index, field in enumerate(fields):
+        value |= field << (80 - 16 * index)
+    return "%032X" % value
+
+
+def pair_range(first, end):
+    return "pairs %d-%d" % (first, end - 1) if end > first else "low"
+
+
+def write_gates(folder, program):
+    """Expected pulse gates of every segment, for the testbench's gate receiver.
+
+    A segment starts at each release of the ADC domain (power-on, ADC_RESET
+    or PIN_RESET). Its gates are checked only when the generator knows its
+    configuration pulse by pulse, that is after an ADC reset.
+    """
+    with open(os.path.join(folder, "gates.hex"), "w") as handle:
+        handle.write(HEADER + "\n")
+        for number, segment in enumerate(program.segments):
+            timeline = segment.timeline
+            checked = timeline is not None
+            handle.write("%032X  // segment %d (%s)%s\n"
+                         % ((GATE_SEGMENT << 124) | (number << 96) | int(checked), number,
+                            segment.reason, "" if checked else ", not checked"))
+            if not checked:
+                continue
+            config = segment.release_config
+            handle.write("%s  // before pulse 0: Pe %d\n"
+                         % (gate_line(GATE_RELEASE, 0, config), config.effective_period))
+            for pulse, config in timeline.changes:
+                gates = model.gate_pairs(config)
+                handle.write("%s  // from pulse %d: Pe %d, W %d, D %d, gate 0 %s, gate 1 %s\n"
+                             % (gate_line(GATE_CONFIG, pulse, config), pulse,
+                                config.effective_period, config.gate_width, config.gate_delay,
+                                pair_range(0, gates[0]), pair_range(gates[1], gates[2])))
+        handle.write("%032X  // end\n" % (GATE_END << 124))
+
+
 def generate(target, quiet=False):
     for run in RUNS:
         program, records, chip, commands = build(run)
         write_case(os.path.join(target, program.name), program, records, chip, commands)
+        write_gates(os.path.join(target, program.name), program)
         if not quiet:
             words = [len(chip.channels[channel].words) for channel in range(2)]
-            print("%-11s %4d commands  %6d/%6d words  about %5.1f us  %s"
+            print("%-27s %4d commands  %6d/%6d words  about %5.1f us  %s"
                   % (program.name, len(commands), words[0], words[1], simulated_time(program),
                      tracking(chip)))
 
--- a/model/program.py
+++ b/model/program.py
@@ -31,7 +31,7 @@
 }
 
 RESET = {
-    "ID": 0xDA52, "COMMAND": 0, "STATUS": 0,
+    "ID": 0xDA53, "COMMAND": 0, "STATUS": 0,
     "CHAN_EN": 0, "PERIOD": 64, "BIN_OFFSET": 0, "BIN_COUNT": 16,
     "GATE_WIDTH": 4, "GATE_DELAY": 8,
     "NCO0_LO": 0, "NCO0_HI": 0, "NCO1_LO": 0, "NCO1_HI": 0,
@@ -498,6 +498,9 @@
     def new_segment(self, reason, clean=False):
         segment = model.Segment(reason)
         segment.timeline = self.timeline
+        # The configuration loaded at the release times the pairs before
+        # pulse 0, even when an apply then reaches pulse 0 itself
+        segment.release_config = None if self.timeline is None else self.timeline.config(0)
         segment.truncations = {}
         segment.base = 0
         segment.clean = clean
@@ -539,17 +542,34 @@
     # Synchronisation
     # ------------------------------------------------------------------
 
+    def rises(self, pulse):
+        """True when pulse_gate[0] rises at the start of the pulse."""
+        return model.gate_rises(self.timeline.config(pulse))
+
+    def rising_after(self, time):
+        """First pulse that starts after time with a rising pulse_gate[0]."""
+        pulse = self.timeline.first_after(time)
+        first = pulse
+        while not self.rises(pulse):
+            pulse += 1
+            if pulse > first + 1000:
+                raise TimingError("%s: pulse_gate[0] no longer rises after pulse %d"
+                                  % (self.name, first))
+        return pulse
+
     def gate_ambiguous(self, low, high):
         timeline = self.timeline
-        pulse = timeline.first_after(low - MARGIN - 1)
+        pulse = self.rising_after(low - MARGIN - 1)
         return timeline.start(pulse) <= high + GATE_SEEN + MARGIN
 
     def wait_gate_to(self, pulse):
         timeline = self.require_timeline()
+        if not self.rises(pulse):
+            raise TimingError("%s: pulse_gate[0] does not rise at pulse %d" % (self.name, pulse))
         if self.late + GATE_SEEN + MARGIN >= timeline.start(pulse):
             raise TimingError("%s: too late to wait for pulse %d" % (self.name, pulse))
         if self.gate_ambiguous(self.early, self.late):
-            previous = timeline.first_after(self.early - MARGIN - 1)
+            previous = self.rising_after(self.early - MARGIN - 1)
             shift = timeline.start(previous) + GATE_SEEN + MARGIN + 10 - self.early
             shift = 10 * int((shift + 9) // 10)
             if self.gate_ambiguous(self.early + shift, self.late + shift):
@@ -558,7 +578,7 @@
                 raise TimingError("%s: too late to wait for pulse %d" % (self.name, pulse))
             self.wait_ns(shift, "clear of the gate edge")
         first = timeline.first_after(self.late + GATE_SEEN + MARGIN)
-        count = pulse - first + 1
+        count = sum(1 for item in range(first, pulse + 1) if self.rises(item))
         self.emit(OP_WAIT_GATE, 0, count, 0, 0, "gate of pulse %d" % pulse)
         self.elapsed += timeline.start(pulse) - self.early
         self.early = timeline.start(pulse)
@@ -597,8 +617,15 @@
         for gate in range(target - 1, -1, -1):
             if self.late + GATE_SEEN + MARGIN >= timeline.start(gate):
                 break
+            if not self.rises(gate):
+                continue
+            # Pulses without a gate rise between this gate and the target
+            # leave no nearer gate, so the delay may span them too
+            following = gate + 1
+            while following < target and not self.rises(following):
+                following += 1
             best = None
-            for delay in range(0, 20 * timeline.config(gate).effective_period, 10):
+            for delay in range(0, timeline.start(following) - timeline.start(gate), 10):
                 start = timeline.start(gate)
                 window = (start + delay, start + GATE_SEEN + delay)
                 if self.landing_of_apply(window) != target:
@@ -617,6 +644,26 @@
                 return
         raise TimingError("%s: cannot reach pulse %d with an APPLY" % (self.name, target))
 
+    def apply_in_time(self, target, comment="APPLY"):
+        """APPLY placed by time alone, where no gate rises to wait for."""
+        timeline = self.require_timeline()
+        best = None
+        for delay in range(0, max(0, int(timeline.start(target) - self.early)), 10):
+            window = (self.early + delay, self.late + delay)
+            if self.landing_of_apply(window) != target:
+                continue
+            margin = min(self.apply_margin(window, target), 300)
+            if best is None or margin > best[0]:
+                best = (margin, delay)
+        if best is None:
+            raise TimingError("%s: cannot reach pulse %d with an APPLY in time"
+                              % (self.name, target))
+        if best[1]:
+            self.wait_ns(best[1], "APPLY phase")
+        self.write("COMMAND", APPLY, comment)
+        if self.pending != target:
+            raise TimingError("%s: APPLY missed pulse %d" % (self.name, target))
+
     def read_pending(self):
         request = (self.early + READ_REQUEST, self.late + READ_REQUEST + 40)
         state = self.pending_at(request)
