--- a/model/das_model.py
+++ b/model/das_model.py
@@ -16,6 +16,7 @@
     0x03: ("censor_shift", 1, 4),
     0x04: ("temporal_scale", 0, 255),
     0x05: ("spatial_scale", 0, 255),
+    0x07: ("first_position", 0, 1023),
 }
 COEFFICIENT_BASE = 0x10
 COEFFICIENT_NAMES = ("b0", "b1", "b2", "a1", "a2")
@@ -125,6 +126,7 @@
     temporal_scale: int = 0x30
     spatial_scale: int = 0x30
     coefficients: list = field(default_factory=list)
+    first_position: int = 0
 
     def __post_init__(self):
         if not self.coefficients:
@@ -133,7 +135,7 @@
     def copy(self):
         return Settings(self.bands, self.frame_pulses, self.dc_shift, self.bg_shift,
                         self.censor_shift, self.temporal_scale, self.spatial_scale,
-                        [list(c) for c in self.coefficients])
+                        [list(c) for c in self.coefficients], self.first_position)
 
     def write(self, address, value, clamp=True):
         value &= 0xFFFF
@@ -228,6 +230,8 @@
             self.error()
         else:
             self.shadow.write(self.pair_address, data, clamp="no_clamp" not in self.variant)
+            if "blank_immediate" in self.variant:
+                self.active.first_position = self.shadow.first_position
             self.pair_address = None
 
     def start_pulse(self):
@@ -305,15 +309,24 @@
                 if event:
                     masks[k] |= 1 << b
         words = []
+        blanked = 0
         for (p, _, _, _, zc), mask in zip(cells, masks):
-            if mask:
+            if mask and self.blanked(p):
+                blanked += 1
+            elif mask:
                 words.append((0, record_word(p, mask, zc, self.frame_number)))
-        words.append((1, summary_word(self.frame_number, 0, self.frame_errors)))
+        dropped = blanked if "blank_dropped" in self.variant else 0
+        words.append((1, summary_word(self.frame_number, dropped, self.frame_errors)))
         self.frames.append({"frame": self.frame_number, "records": len(words) - 1,
-                            "errors": self.frame_errors, "length": len(cells)})
+                            "errors": self.frame_errors, "length": len(cells), "blanked": blanked})
         self.cells = None
         return words
 
+    def blanked(self, p):
+        if "blank_inclusive" in self.variant:
+            return p <= self.active.first_position
+        return p < self.active.first_position
+
 
 # RESONATOR COEFFICIENTS
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -615,6 +615,259 @@
     return case
 
 
+# FIRST POSITION
+
+FIFO_WORDS = 50        # 48 FIFO entries and the two-word output slice
+TAIL_POSITIONS = 16    # last positions of a pulse decided after a write behind its last beat
+
+
+class BlankingFaults(FaultyModel):
+    """Blanking faults of the RTL beyond the model's own variants."""
+
+    def process(self, p, x):
+        backgrounds = [self.bg[b][p] for b in range(self.bands)]
+        super().process(p, x)
+        # blanked positions keep their background, as if the write-back were gated
+        if "blank_frozen" in self.variant and self.last and p < self.active.first_position:
+            for b in range(self.bands):
+                self.bg[b][p] = backgrounds[b]
+
+    def finish_frame(self):
+        # blanked cells leave the detectors' windows as zero energy
+        if "blank_windows" in self.variant:
+            self.cells = [(p, [0] * self.bands if p < self.active.first_position else energies, backgrounds,
+                           loaded, zc) for p, energies, backgrounds, loaded, zc in self.cells]
+        return super().finish_frame()
+
+
+def blanking_case(name, flags=0, variant=()):
+    case = Case(name, flags)
+    if variant:
+        case.model = BlankingFaults(BANDS, variant)
+    keep_last_pulses(case.model)
+    case.boundaries = []
+    case.stalls = []
+    return case
+
+
+def burst(fiber, position, bands, amplitude, frame_index):
+    for band in bands:
+        fiber.tone(position, FREQUENCIES[band], amplitude, start=16 * frame_index, stop=16 * frame_index + 16)
+
+
+def write_behind_last_beat(case, value):
+    """FIRST_POSITION written right behind a frame's last beat. The next frame must follow with no gap."""
+    case.boundaries.append((len(case.model.frames) - 1, value))
+    case.write(0x07, value)
+
+
+def stalled_fifo(frames, variant=()):
+    """Kept and dropped records of frames decided with event_tready low from an empty FIFO and slice."""
+    words = 0
+    pending = False
+    results = []
+    for entry in frames:
+        kept = dropped = 0
+        for blanked in [True] * entry["blanked"] + [False] * entry["records"]:
+            room = not pending and words <= FIFO_WORDS - 2
+            if blanked:
+                if "blank_dropped_without_room" in variant and not room:
+                    dropped += 1
+            elif room:
+                words += 1
+                kept += 1
+            else:
+                dropped += 1
+        if not pending and words < FIFO_WORDS:
+            words += 1
+        else:
+            pending = True
+        results.append((kept, dropped, words))
+    return results
+
+
+def stalled(case, build):
+    """Frames built with event_tready low from an empty FIFO, each to keep exactly its first records."""
+    first = len(case.model.frames)
+    case.tready(0)
+    build()
+    case.idle(200)
+    case.tready(100)
+    section = case.model.frames[first:]
+    case.stalls.append(section)
+    for index, (kept, _, _) in enumerate(stalled_fifo(section)):
+        if section[index]["records"]:
+            case.op(OP_KEPT, (kept << 16) | (first + index))
+
+
+def config_blanking(variant=()):
+    case = blanking_case("config_blanking", variant=variant)
+    fiber = Fiber(113)
+    for position, bands in ((40, (0, 3)), (41, (1, 4)), (42, (0, 2, 4))):
+        burst(fiber, position, bands, 350, 1)
+    for position in (10, 15):
+        burst(fiber, position, (2,), 600, 1)
+    for position, bands in ((30, (1,)), (45, (2, 4)), (55, (0,)), (65, (3,)), (113, (1, 3)), (116, (0,)),
+                            (119, (2, 4))):
+        burst(fiber, position, bands, 600, 2)
+    for position, bands in ((55, (1,)), (65, (2,)), (119, (0, 3)), (120, (1, 4)), (121, (0, 2))):
+        burst(fiber, position, bands, 600, 3)
+    for position, bands in ((500, (1,)), (1021, (0, 3)), (1022, (1, 4)), (1023, (0, 2))):
+        burst(fiber, position, bands, 600, 4)
+
+    # Position 25 is blanked while its background rises, then falls quiet
+    # once frame 5 unblanks it. A steady band 4 floor keeps the detectors'
+    # windows above zero, so that blanked cells below 91 still hold position
+    # 92 under its spatial threshold in frame 6.
+    fiber.tone(25, FREQUENCIES[1], 1200, start=16, stop=80)
+    fiber.tone(25, FREQUENCIES[1], 600, start=80)
+    for position in range(128):
+        if position != 92:
+            fiber.tone(position, FREQUENCIES[4], 300)
+    burst(fiber, 92, (4,), 420, 6)
+    for position, bands in ((50, (1, 3)), (70, (0, 4))):
+        burst(fiber, position, bands, 600, 5)
+
+    configure(case, {0x02: 2, 0x07: 41}, resonator_bank(BANDS))
+    case.sync()
+    length = 128
+
+    # frames 0 and 1 at 41, a write inside a pulse
+    frame(case, fiber, length)
+    frame(case, fiber, length, inserts={5: {30: [(0x07, 0), (300, 1)]}})
+
+    # frame 2 at 41 through two writes
+    frame(case, fiber, length, pulses=15)
+    case.write(0x07, 100)
+    case.pulse(fiber.samples(length), gap=2)
+    write_behind_last_beat(case, 120)
+
+    # frame 3 at 120, loading positions up to 1023
+    frame(case, fiber, length, pulses=8, gap=0)
+    case.write(0x07, 0x0400)
+    frame(case, fiber, length, pulses=7)
+    frame(case, fiber, 1024, pulses=1)
+
+    # frame 4 at the clamped 1023, then 0 through address 0xFF07
+    frame(case, fiber, 1024, pulses=8)
+    case.write(0xFF07, 0)
+    case.write(0x06, 80)
+    case.write(0x87, 80)
+    frame(case, fiber, 1024, pulses=8)
+
+    # frame 5 at 0, frame 6 at 91
+    frame(case, fiber, length, pulses=8)
+    case.write(0x07, 91)
+    frame(case, fiber, length, pulses=8)
+    frame(case, fiber, length)
+    case.idle(600)
+    return case
+
+
+def stall_blanking(variant=()):
+    case = blanking_case("stall_blanking", FLAG_DROPS, variant=variant)
+    fiber = Fiber(127)
+    for position in range(20, 128):
+        fiber.tone(position, FREQUENCIES[0], 2000, start=16, scale=lambda n: 1.0 + 0.25 * (n // 16))
+    configure(case, {0x04: 0x08, 0x05: 0x08, 0x07: 60}, resonator_bank(BANDS))
+    case.sync()
+    length = 128
+
+    # frame 1 at 60, events at every position from 20 on
+    frame(case, fiber, length)
+    frame(case, fiber, length, pulses=15)
+    case.write(0x07, 50)
+    case.pulse(fiber.samples(length), gap=2)
+    case.idle(1500)
+
+    # Frame 2 overflows with its unblanked records alone. Frames 3 and 4 are
+    # blanked whole by the clamped 0x0400 and meet a full FIFO, so their
+    # summaries are pending and merge.
+    def overflow():
+        frame(case, fiber, length, pulses=8)
+        case.write(0x07, 0x0400)
+        frame(case, fiber, length, pulses=8)
+        frame(case, fiber, length)
+        frame(case, fiber, length)
+
+    stalled(case, overflow)
+    frame(case, fiber, length, pulses=8)
+    case.write(0x07, 80)
+    frame(case, fiber, length, pulses=8)
+    case.idle(1500)
+
+    # Frame 6 keeps its 48 records at 80 and up and leaves one entry free, so
+    # frame 7's blanked positions meet a FIFO without room for a record and
+    # its summary takes the last entry.
+    def near_full():
+        frame(case, fiber, length)
+        write_behind_last_beat(case, 124)
+        frame(case, fiber, length, gap=0)
+
+    stalled(case, near_full)
+    frame(case, fiber, length)
+    case.idle(600)
+    return case
+
+
+BLANKING_VARIANTS = ("blank_inclusive", "blank_dropped", "blank_immediate", "no_clamp")
+
+
+def event_masks(settings, cells):
+    masks = {}
+    for b in range(BANDS):
+        events = m.detect([c[1][b] for c in cells], [c[2][b] for c in cells], [c[3] for c in cells],
+                          settings.censor_shift, settings.temporal_scale, settings.spatial_scale)
+        for cell, event in zip(cells, events):
+            if event:
+                masks[cell[0]] = masks.get(cell[0], 0) | 1 << b
+    return masks
+
+
+def boundary_exposed(case):
+    """True when the value written behind each boundary's last beat would change records of that frame's tail."""
+    for index, value in case.boundaries:
+        settings, cells = case.model.last_pulses[index]
+        tail = cells[-1][0] + 1 - TAIL_POSITIONS
+        if not any(p >= tail and (p < value) != (p < settings.first_position) for p in event_masks(settings, cells)):
+            return False
+    return bool(case.boundaries)
+
+
+def blanking_problems(cases):
+    problems = []
+    config = cases["config_blanking"]
+    frames = [(settings.first_position, event_masks(settings, cells)) for settings, cells in config.model.last_pulses]
+    if not any(first and all(bin(masks.get(first + k, 0)).count("1") >= 2 for k in (-1, 0, 1))
+               for first, masks in frames):
+        problems.append("config_blanking: no frame has events in several bands below, at and above FIRST_POSITION")
+    if not any(first == 1023 and {1022, 1023} <= set(masks) for first, masks in frames):
+        problems.append("config_blanking: no events at 1022 and 1023 while FIRST_POSITION is clamped to 1023")
+
+    for name, extra in (("config_blanking", ("blank_windows", "blank_frozen")), ("stall_blanking", ())):
+        case = cases[name]
+        if not boundary_exposed(case):
+            problems.append(f"{name}: a write behind a last beat would change no record of that frame's tail")
+        builder = RUNS[name]
+        reference = builder().expected
+        for variant in BLANKING_VARIANTS + extra:
+            if builder(variant=(variant,)).expected == reference:
+                problems.append(f"{name}: stimulus does not expose {variant}")
+
+    sections = cases["stall_blanking"].stalls
+    results = [stalled_fifo(section) for section in sections]
+    if all(stalled_fifo(section, ("blank_dropped_without_room",)) == result
+           for section, result in zip(sections, results)):
+        problems.append("stall_blanking: no blanked position meets a FIFO without room for a record")
+    if not any(dropped and entry["blanked"] for section, result in zip(sections, results)
+               for entry, (_, dropped, _) in zip(section, result)):
+        problems.append("stall_blanking: no frame with blanked positions overflows the FIFO")
+    if not any(words == FIFO_WORDS - 1 and following["blanked"] for section, result in zip(sections, results)
+               for (_, _, words), following in zip(result, section[1:])):
+        problems.append("stall_blanking: no frame leaves one FIFO entry to the blanked positions of the next")
+    return problems
+
+
 RUNS = {
     "sustained": sustained,
     "idle": idle,
@@ -628,6 +881,8 @@
     "background": background,
     "random": random_mix,
     "bubble": bubble,
+    "config_blanking": config_blanking,
+    "stall_blanking": stall_blanking,
 }
 
 
@@ -745,6 +1000,7 @@
                              (core_reset, "no_pulse_sync"), (saturation, "wrap_dc"), (bubble, "tag_bit2")):
         if not differs(builder, variant):
             problems.append(f"{builder.__name__}: stimulus does not expose {variant}")
+    problems += blanking_problems(cases)
     return problems
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -169,6 +169,103 @@
     assert m.summary_word(4097, 3, 600) == (1 << 20) | (3 << 9) | (600 & 0x1FF)
 
 
+# FIRST POSITION
+
+def test_first_position_clamps():
+    settings = m.Settings()
+    assert settings.first_position == 0
+    settings.write(0x07, 1023)
+    assert settings.first_position == 1023
+    settings.write(0x07, 0x0400)
+    assert settings.first_position == 1023
+    settings.write(0x07, 0x0400, clamp=False)
+    assert settings.first_position == 0
+    assert not settings.write(0x06, 0x0010)
+    assert settings.first_position == 0
+
+
+def loud_cells(first_position, variant=()):
+    """Frame 1 of a block whose cells 3 to 7 are loud in band 0, decided at the given first position."""
+    block = m.DasFrontend(bands=2, variant=variant)
+    block.frame_number = 1
+    block.active.first_position = first_position
+    block.cells = [(p, [1000 if 3 <= p <= 7 else 0, 0], [0, 0], 1, p) for p in range(40)]
+    return block.finish_frame()
+
+
+def blanking_faults(words, first_position):
+    faults = []
+    positions = [word >> 22 for last, word in words if not last]
+    expected = [p for p in range(3, 8) if p >= first_position]
+    if positions != expected:
+        faults.append(f"records at {positions}, expected {expected}")
+    dropped = (words[-1][1] >> 9) & 0x7FF
+    if dropped:
+        faults.append(f"{dropped} dropped")
+    return faults
+
+
+def test_blanking_edge():
+    for first_position in (0, 3, 5, 7, 8, 1023):
+        assert blanking_faults(loud_cells(first_position), first_position) == [], first_position
+
+
+def test_blanking_check_sees_faults():
+    for variant in ("blank_inclusive", "blank_dropped"):
+        assert blanking_faults(loud_cells(5, (variant,)), 5), variant
+
+
+def pulse(block, length, loud=None, inserts=()):
+    words = []
+    for p in range(length):
+        if p in inserts:
+            block.beat(0x07, 0, 1)
+            block.beat(300, 1, 1)
+        words += block.beat(1000 if p == loud else 0, int(p == length - 1), 0)
+    return words
+
+
+def first_position_steps(variant=()):
+    """Active first position after a write between two pulses of frame 0, then in frame 1."""
+    block = m.DasFrontend(bands=2, variant=variant)
+    block.syncing = False
+    pulse(block, 64)
+    block.beat(0x07, 0, 1)
+    block.beat(9, 1, 1)
+    during = block.active.first_position
+    for _ in range(16):
+        pulse(block, 64)
+    return during, block.active.first_position
+
+
+def test_first_position_takes_next_frame():
+    assert first_position_steps() == (0, 9)
+    assert first_position_steps(("blank_immediate",)) != (0, 9)
+
+
+def test_write_inside_pulse_dropped():
+    block = m.DasFrontend(bands=2)
+    block.syncing = False
+    pulse(block, 64, inserts=(30,))
+    assert block.frame_errors == 2
+    assert block.shadow.first_position == 0
+
+
+def test_blanked_position_keeps_state():
+    block = m.DasFrontend(bands=2)
+    block.syncing = False
+    block.shadow.write(0x10, 0x4000)
+    block.shadow.write(0x07, 6)
+    for _ in range(16):
+        pulse(block, 64)
+    for _ in range(16):
+        words = pulse(block, 64, loud=5)
+    assert block.frames[1]["blanked"] == 1
+    assert words == [(1, m.summary_word(1, 0, 0))]
+    assert block.bg[0][5] == 48
+    assert block.dc[5] > 0
+
+
 if __name__ == "__main__":
     failures = 0
     for name, function in sorted(globals().items()):
--- a/rtl/das_frontend.sv
+++ b/rtl/das_frontend.sv
@@ -139,6 +139,7 @@
   logic [7:0]          temporal_scale;
   logic [7:0]          spatial_scale;
   logic [BANDS*80-1:0] coefficients;
+  logic [9:0]          first_position;
   logic [8:0]          frame_errors;
   logic                summary_pending;
 
@@ -200,6 +201,7 @@
     .temporal_scale  (temporal_scale),
     .spatial_scale   (spatial_scale),
     .coefficients    (coefficients),
+    .first_position  (first_position),
     .frame_errors    (frame_errors),
     .summary_pending (summary_pending),
     .event_reset_seen(~event_reset_core_n),
@@ -347,6 +349,7 @@
     .det_valid      (det_valid),
     .det_event      (det_event),
     .det_pos        (det_pos[0]),
+    .first_position (first_position),
     .det_zc         (det_zc[0]),
     .det_done       (det_done[0]),
     .frame_errors   (frame_errors),
--- a/rtl/frame_control.sv
+++ b/rtl/frame_control.sv
@@ -29,6 +29,7 @@
   output logic [7:0]           temporal_scale,
   output logic [7:0]           spatial_scale,
   output logic [BANDS*80-1:0]  coefficients,
+  output logic [9:0]           first_position,
   output logic [8:0]           frame_errors,
 
   input  logic                 summary_pending,
@@ -114,6 +115,7 @@
   logic [2:0]  clamped_censor_shift;
   logic [7:0]  clamped_temporal_scale;
   logic [7:0]  clamped_spatial_scale;
+  logic [9:0]  clamped_first_position;
 
   always_comb begin
     if (write_value_q < 16'd16) begin
@@ -159,6 +161,12 @@
     end else begin
       clamped_spatial_scale = write_value_q[7:0];
     end
+
+    if (write_value_q > 16'd1023) begin
+      clamped_first_position = 10'd1023;
+    end else begin
+      clamped_first_position = write_value_q[9:0];
+    end
   end
 
   // SHADOW REGISTERS
@@ -169,6 +177,7 @@
   logic [2:0]         shadow_censor_shift;
   logic [7:0]         shadow_temporal_scale;
   logic [7:0]         shadow_spatial_scale;
+  logic [9:0]         shadow_first_position;
   logic [BANDS*80-1:0] shadow_coefficients;
 
   always_ff @(posedge config_clk or negedge rst_n) begin
@@ -179,6 +188,7 @@
       shadow_censor_shift <= 3'd2;
       shadow_temporal_scale <= 8'h30;
       shadow_spatial_scale <= 8'h30;
+      shadow_first_position <= '0;
     end else if (write_q) begin
       case (write_address_q)
         8'h00: shadow_frame_pulses <= clamped_frame_pulses;
@@ -187,6 +197,7 @@
         8'h03: shadow_censor_shift <= clamped_censor_shift;
         8'h04: shadow_temporal_scale <= clamped_temporal_scale;
         8'h05: shadow_spatial_scale <= clamped_spatial_scale;
+        8'h07: shadow_first_position <= clamped_first_position;
         default: ;
       endcase
     end
@@ -219,6 +230,7 @@
       censor_shift <= 3'd2;
       temporal_scale <= 8'h30;
       spatial_scale <= 8'h30;
+      first_position <= '0;
       coefficients <= '0;
     end else if (copy_q) begin
       frame_pulses <= shadow_frame_pulses;
@@ -227,6 +239,7 @@
       censor_shift <= shadow_censor_shift;
       temporal_scale <= shadow_temporal_scale;
       spatial_scale <= shadow_spatial_scale;
+      first_position <= shadow_first_position;
       coefficients <= shadow_coefficients;
     end
   end
--- a/rtl/record_builder.sv
+++ b/rtl/record_builder.sv
@@ -7,6 +7,7 @@
   input  logic [BANDS-1:0] det_valid,
   input  logic [BANDS-1:0] det_event,
   input  logic [9:0]       det_pos,
+  input  logic [9:0]       first_position,
   input  logic [9:0]       det_zc,
   input  logic             det_done,
   input  logic [8:0]       frame_errors,
@@ -29,9 +30,15 @@
   logic        frame_done;
   logic [8:0]  errors;
 
+  // Positions ahead of first_position lie on the lead-in cable. They give no
+  // record and count as no drop, while the detectors still treat them as cells.
+  logic blanked;
+
+  assign blanked = det_pos < first_position;
+
   always_comb begin
     band_mask_in = '0;
-    band_mask_in[BANDS-1:0] = det_valid & det_event;
+    band_mask_in[BANDS-1:0] = det_valid & det_event & {BANDS{!blanked}};
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
--- a/tb/das_frontend_tb.sv
+++ b/tb/das_frontend_tb.sv
@@ -870,6 +870,88 @@
     end
   endtask
 
+  // ADDED CASES
+
+  // A run may carry a case of its own behind the released one. It is played
+  // in the same simulation after a reset of both domains, with the checker
+  // loaded afresh, and the run fails if its files are missing.
+  function automatic string added_case(input string run);
+    case (run)
+      "config": return "config_blanking";
+      "stall": return "stall_blanking";
+      default: return "";
+    endcase
+  endfunction
+
+  function automatic bit file_present(input string path);
+    int handle;
+    handle = $fopen(path, "r");
+    if (handle == 0)
+      return 1'b0;
+    $fclose(handle);
+    return 1'b1;
+  endfunction
+
+  task automatic play_added_case(input string name);
+    string stim_path;
+    string expect_path;
+    int waited;
+    stim_path = $sformatf("tests/cases/%s.stim", name);
+    expect_path = $sformatf("tests/cases/%s.expect", name);
+    if (!file_present(stim_path) || !file_present(expect_path)) begin
+      fail($sformatf("added case %s has no stimulus or expected words in tests/cases", name));
+      return;
+    end
+    $display("%s done with %0d words, %s follows", test_name, words_received, name);
+
+    // the released case has drained, so the reset loses no word
+    demod_valid = 1'b0;
+    assert_both_resets(RESET_NS, 1'b0);
+    wait (core_rst_n === 1'b1 && event_rst_n === 1'b1);
+    @(negedge core_clk);
+
+    test_name = name;
+    stim[0] = '0;
+    expect_mem[0] = '0;
+    $readmemh(stim_path, stim);
+    $readmemh(expect_path, expect_mem);
+    if (stim[0][39:36] !== OP_HEADER) begin
+      fail($sformatf("stimulus of %s has no header", name));
+      return;
+    end
+    flags = int'(stim[0][31:0]);
+    segments_ended = 0;
+    words_received = 0;
+    summaries_merged = 0;
+    records_dropped = 0;
+    kept_total = 0;
+    calibrated_latency = -1;
+    ready_percent = 100;
+    load_expected();
+    run_stimulus();
+
+    waited = 0;
+    while (!finished && !stream_complete()) begin
+      @(negedge core_clk);
+      waited++;
+      if (waited > 60000)
+        fail($sformatf("stream incomplete after the stimulus: frame %0d of %0d, %0d words received",
+                       current_frame, frame_count, words_received));
+    end
+    repeat (3000) @(negedge core_clk);
+
+    for (int k = 0; k < kept_total; k++)
+      if (frame_seen[kept_frame[k]] != kept_count[k] || frame_prefix[kept_frame[k]] != kept_count[k])
+        fail($sformatf("frame %0d kept %0d records (%0d from the first), expected its first %0d",
+                       frame_number[kept_frame[k]], frame_seen[kept_frame[k]], frame_prefix[kept_frame[k]],
+                       kept_count[k]));
+    if (name == "stall_blanking" && (records_dropped == 0 || summaries_merged == 0 || kept_total == 0))
+      fail($sformatf("stall_blanking reached %0d drops, %0d merged summaries and %0d kept-record checks",
+                     records_dropped, summaries_merged, kept_total));
+    $display("%s done with %0d words, records dropped %0d, merged summaries %0d", name, words_received,
+             records_dropped, summaries_merged);
+  endtask
+
   // RUN
 
   initial begin
@@ -937,6 +1019,8 @@
       fail("demod_ready low at the end of the idle run");
     if ((flags & FLAG_DROPS) != 0)
       $display("records dropped %0d, merged summaries %0d, words %0d", records_dropped, summaries_merged, words_received);
+    if (added_case(test_name) != "")
+      play_added_case(added_case(test_name));
     pass();
   end
 
