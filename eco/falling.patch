diff --git a/model/README.rst b/model/README.rst
index f5f6634..0cf0849 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -23,7 +23,8 @@ State                     After a core reset    Changed by
 waveform memory           kept                  AXI4-Lite writes, with byte strobes
 segment table             kept                  AXI4-Lite writes, with byte strobes
 coefficient memories      kept                  AXI4-Lite writes, with byte strobes
-CTRL.ARM, PROGRAM         0                     AXI4-Lite writes
+CTRL.ARM, CTRL.FALLING    0                     AXI4-Lite writes with byte 0's strobe
+PROGRAM                   0                     AXI4-Lite writes, with byte strobes
 IGNORED                   0                     START during a run, any write (clear)
 FIR taps                  tap 0 0x4000, else 0  AXI4-Lite writes between runs
 shadow set                set 0, all zero       preload before the first vector of a segment
@@ -118,12 +119,14 @@ Operation  Action of the testbench
 0x08       AXI4-Lite write with WSTRB 0xF, response SLVERR
 =========  ===============================================================================
 
-The trigger is held high for 2 cycles. The first sample is on edge T+20 or
-T+21 of the trigger edge T, whichever carries gate tag 0, and is the same edge
-in all four partitions. An expected line holds one cycle as 68 bits in 17 hex
-digits, with ``{dac<p>_gate, dac<p>_data}`` of partition p in bits 17p+16 to
-17p. ``dac<p>_valid`` must be 1 on every checked cycle. The lines of successive
-triggers follow each other.
+The trigger is held high for 2 cycles. The run starts on its rising edge, or
+on its falling edge 2 cycles later when CTRL.FALLING is 1, and the case counts
+its waits from the rising edge. The first sample is on edge T+20 or T+21 of
+the edge T that starts the run, whichever carries gate tag 0, and is the same
+edge in all four partitions. An expected line holds one cycle as 68 bits in 17
+hex digits, with ``{dac<p>_gate, dac<p>_data}`` of partition p in bits 17p+16
+to 17p. ``dac<p>_valid`` must be 1 on every checked cycle. The lines of
+successive triggers follow each other.
 
 5. Cases
 ========
@@ -157,7 +160,7 @@ fir_settle  Taps 1.5 and -0.5. Gate 0 steps from 0 to 1000 and gate 1 to     213
             idle period. The active set is rewritten before a second run,
             whose first samples depend on the kept history, and is played
             again in a third run with its new contents.
-workload    The power virus. Full-scale random samples (half at -2048 or     4,919       2,104
+workload    The power virus. Full-scale random samples (half at -2048 or     4,923       2,104
             2047) in all 256 words, 256 one-word segments over 64 sets of
             alternating signs and large offsets, and taps of -32768 on
             gate 0 and +32767 on gate 1. CLIP of every partition is read
@@ -165,9 +168,13 @@ workload    The power virus. Full-scale random samples (half at -2048 or     4,9
 random      Three seeded random programs over words 240 to 15 and entries    848         960
             250 to 5, with random sets, taps and strobes between the runs,
             read-back, unaligned addresses and SLVERR on reserved words.
-clip        From reset, each of the four CLIP flags saturated alone in each  423         1,088
+clip        From reset, each of the four CLIP flags saturated alone in each  439         1,088
             partition by a one-word run (full-scale samples for SUM0 and
             SUM1, two taps adding up for FIR0 and FIR1), read and cleared
             with a write of 1. Writes without byte 0's strobe and of 0,
             clears in parts, and SLVERR on the reserved word 0x1C08.
+falling     CTRL.FALLING and ARM written with bits 31:4 set, kept over       194         176
+            writes without byte 0's strobe, a run from the falling edge of
+            the trigger, then FALLING cleared and a run from the rising
+            edge, and FALLING set again with ARM 0.
 ==========  ===============================================================  ==========  =======
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 197c7db..15a24c7 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -652,9 +652,49 @@ def case_random(fir_taps):
     return case
 
 
+# ---- falling ----------------------------------------------------------------
+def case_falling(fir_taps):
+    case = Case("falling", fir_taps)
+    rng = random.Random(1107)
+
+    case.read(vm.CTRL_ADDRESS)
+    for word in range(6):
+        case.write_word(word, random_vectors(rng))
+    for number in range(vm.PARTITIONS):
+        case.write_set(number, 1, *random_set(rng, 120, 3000))
+        case.write_set(number, 2, *random_set(rng, 120, 3000))
+        for gate in range(vm.GATES):
+            case.write_taps(number, gate, random_taps(rng, fir_taps))
+    case.write_entry(0, 0, 4, 0, 1)
+    case.write_entry(1, 4, 2, 1, 2)
+
+    # FALLING and ARM, with every bit above them set
+    case.write(vm.CTRL_ADDRESS, 0xFFFFFFF9)
+    case.read(vm.CTRL_ADDRESS)
+
+    # writes without byte 0's strobe change neither bit
+    case.write(vm.CTRL_ADDRESS, 0x00000000, 0xE)
+    case.write(vm.CTRL_ADDRESS, 0xFFFFFF00, 0x0)
+    case.read(vm.CTRL_ADDRESS)
+
+    # a run from the falling edge, then one from the rising edge
+    case.play()
+    case.read(vm.CTRL_ADDRESS)
+    case.write(vm.CTRL_ADDRESS, 0xFFFFFF01, 0x1)
+    case.read(vm.CTRL_ADDRESS)
+    case.write_program(1, 1, 0)
+    case.play()
+
+    # FALLING back with ARM 0
+    case.write(vm.CTRL_ADDRESS, 0x8)
+    case.read(vm.CTRL_ADDRESS)
+    case.read_sets()
+    return case
+
+
 # ---- main -------------------------------------------------------------------
 BUILDERS = [case_playback, case_swap, case_first_set, case_gain, case_fir_settle,
-            case_workload, case_random, case_clip]
+            case_workload, case_random, case_clip, case_falling]
 
 
 def generate(directory, fir_taps):
diff --git a/model/test_model.py b/model/test_model.py
index d591924..7fd40aa 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -138,7 +138,7 @@ class Layout(unittest.TestCase):
         self.assertEqual(sum(1 for lane in lanes if lane), 2)
 
     def test_case_lines(self):
-        self.assertEqual(vm.program_line(0x02, 0x05010, 0x56474D24), "0200501056474d24")
+        self.assertEqual(vm.program_line(0x02, 0x05010, 0x56474D34), "0200501056474d34")
         cycle = ((0, 1000), (1, -1), (0, 0), (1, 32767))
         self.assertEqual(vm.expected_line(cycle), "bfff80003fffe03e8")
 
@@ -151,7 +151,7 @@ class Registers(unittest.TestCase):
 
     def test_reset_values(self):
         part1 = vm.PARTITION_BASE + vm.PARTITION_STRIDE
-        self.assertEqual(self.model.read(0x05010), (True, 0x56474D24))
+        self.assertEqual(self.model.read(0x05010), (True, 0x56474D34))
         self.assertEqual(self.model.read(0x05000), (True, 0))
         self.assertEqual(self.model.read(0x05004), (True, 0))
         self.assertEqual(self.model.read(0x05008), (True, 0))
@@ -181,6 +181,24 @@ class Registers(unittest.TestCase):
         self.model.write(0x11804, 0xFFFF8001, 0x2)
         self.assertEqual(self.model.read(0x11804), (True, 0x8000))
 
+    def test_ctrl_falling(self):
+        for value in (0x8, 0x9, 0x1, 0x0, 0xFFFFFFF8):
+            self.assertTrue(self.model.write(vm.CTRL_ADDRESS, value))
+            self.assertEqual(self.model.read(vm.CTRL_ADDRESS), (True, value & 0x9), hex(value))
+
+        # bits 0 to 3 are written together under byte 0's strobe
+        self.model.write(vm.CTRL_ADDRESS, 0x9)
+        for strobe in (0x0, 0x2, 0xE):
+            self.model.write(vm.CTRL_ADDRESS, 0xFFFFFF00, strobe)
+            self.assertEqual(self.model.read(vm.CTRL_ADDRESS), (True, 0x9), strobe)
+        self.model.write(vm.CTRL_ADDRESS, 0xFFFFFF08, 0x1)
+        self.assertEqual(self.model.read(vm.CTRL_ADDRESS), (True, 0x8))
+
+        # cleared by the core reset
+        self.model.write(vm.CTRL_ADDRESS, 0x9)
+        self.model.reset()
+        self.assertEqual(self.model.read(vm.CTRL_ADDRESS), (True, 0))
+
     def test_unwritten_memory_is_an_error(self):
         with self.assertRaises(vm.ModelError):
             self.model.read(0x00000)
@@ -426,8 +444,8 @@ class Clip(unittest.TestCase):
 
     def test_reset_value_and_unused_bits(self):
         self.assertEqual(self.clips(), [0] * 4)
-        self.assertEqual(self.model.read(vm.ID_ADDRESS), (True, 0x56474D24))
-        self.assertEqual(vm.field(self.model.read(vm.ID_ADDRESS)[1], 4, 4), 2)
+        self.assertEqual(self.model.read(vm.ID_ADDRESS), (True, 0x56474D34))
+        self.assertEqual(vm.field(self.model.read(vm.ID_ADDRESS)[1], 4, 4), 3)
         self.saturate_all()
         self.assertEqual(self.model.read(clip_address(1) + 3), (True, 0xF))
         self.model.reset()
@@ -603,10 +621,32 @@ class RunControl(unittest.TestCase):
         with self.assertRaises(vm.ModelError):
             self.model.trigger(2048)
 
+    def test_falling_plays_the_same_samples(self):
+        rising = play(self.model, 2048)
+        model = vm.VgmModel(FIR_TAPS)
+        counting_words(model)
+        write_entry(model, 0, 0, 0, 0, 1)
+        model.write(vm.CTRL_ADDRESS, 0x9)
+        falling = model.trigger(2048)
+        model.finish_check()
+        self.assertEqual(falling, rising)
+        self.assertEqual(model.read(vm.CTRL_ADDRESS), (True, 0x9))
+
+    def test_start_guard_counts_from_the_falling_edge(self):
+        self.model.write(vm.CTRL_ADDRESS, 0x9)
+        self.model.trigger(2048)
+        self.model.wait(vm.START_GUARD)
+        with self.assertRaises(vm.ModelError):
+            self.model.write(vm.CTRL_ADDRESS, 0xB)
+        self.model.wait(vm.TRIGGER_HIGH_CYCLES)
+        self.assertTrue(self.model.write(vm.CTRL_ADDRESS, 0xB))
+        self.model.finish_check()
+        self.assertEqual(self.model.read(vm.IGNORED_ADDRESS), (True, 1))
+
     def test_fir_taps_from_package(self):
         taps = vm.read_fir_taps()
         self.assertTrue(2 <= taps <= 6)
-        self.assertEqual(vm.VgmModel().read(vm.ID_ADDRESS), (True, 0x56474D20 + taps))
+        self.assertEqual(vm.VgmModel().read(vm.ID_ADDRESS), (True, 0x56474D30 + taps))
 
 
 if __name__ == "__main__":
diff --git a/model/vgm_model.py b/model/vgm_model.py
index d0361f2..149d1cc 100644
--- a/model/vgm_model.py
+++ b/model/vgm_model.py
@@ -42,7 +42,12 @@ CLIP_OFFSET       = 0x01C04
 ADDRESS_MASK      = 0x1FFFC
 
 # ---- register values --------------------------------------------------------
-ID_VALUE          = 0x56474D20
+ID_REVISION       = 3
+ID_VALUE          = 0x56474D00 | ID_REVISION << 4
+CTRL_ARM          = 0
+CTRL_START        = 1
+CTRL_STOP         = 2
+CTRL_FALLING      = 3
 TAP_ONE           = 0x4000
 IGNORED_MAX       = 0xFFFF
 PROGRAM_MASK      = 0x00FFFFFF
@@ -58,6 +63,11 @@ CLIP_FIR          = (2, 3)
 AXI_OP_CYCLES     = 40
 START_GUARD       = 16
 
+# A case trigger holds the input high for TRIGGER_HIGH_CYCLES. With
+# CTRL.FALLING 1 the run starts on the falling edge, that many cycles after
+# the rising edge from which the case counts its waits.
+TRIGGER_HIGH_CYCLES = 2
+
 
 class ModelError(Exception):
     pass
@@ -294,6 +304,7 @@ class VgmModel:
 
     def reset(self):
         self.arm = 0
+        self.falling = 0
         self.program = 0
         self.ignored = 0
         self.runs = 0
@@ -379,11 +390,12 @@ class VgmModel:
     def write_ctrl(self, data, strobe):
         if not strobe & 1:
             return
-        self.arm = data & 1
-        if data >> 2 & 1:
+        self.arm = data >> CTRL_ARM & 1
+        self.falling = data >> CTRL_FALLING & 1
+        if data >> CTRL_STOP & 1:
             if self.check is not None:
                 raise ModelError("STOP during a run: the word at which it acts is free")
-        if data >> 1 & 1:
+        if data >> CTRL_START & 1:
             if self.check is None:
                 raise ModelError("a run started by START is not checked")
             if self.check.elapsed_min < START_GUARD:
@@ -406,7 +418,7 @@ class VgmModel:
         if region == "table":
             return True, self.table.read(index)
         if region == "ctrl":
-            return True, self.arm
+            return True, self.arm << CTRL_ARM | self.falling << CTRL_FALLING
         if region == "program":
             return True, self.program
         if region == "status":
@@ -530,6 +542,9 @@ class VgmModel:
         cycles = self.run(check_cycles)
         self.runs += 1
         self.check = RunCheck(run_cycles, check_cycles)
+        if self.falling:
+            self.check.elapsed_min = -TRIGGER_HIGH_CYCLES
+            self.check.elapsed_max = -TRIGGER_HIGH_CYCLES
         return cycles
 
     def finish_check(self):
diff --git a/rtl/vgm_regs.sv b/rtl/vgm_regs.sv
index 27d25c8..e40d2ff 100644
--- a/rtl/vgm_regs.sv
+++ b/rtl/vgm_regs.sv
@@ -24,6 +24,7 @@ module vgm_regs
   output logic                      arm,
   output logic                      start,
   output logic                      stop,
+  output logic                      falling,
   output logic [7:0]                program_first,
   output logic [7:0]                program_last,
   output logic [7:0]                program_loops,
@@ -64,7 +65,7 @@ module vgm_regs
   input  logic [31:0]               cfg_rdata_east
 );
 
-  localparam logic [31:0] ID_VALUE = {24'h56474D, 4'h2, 4'(FIR_TAPS)};
+  localparam logic [31:0] ID_VALUE = {24'h56474D, 4'h3, 4'(FIR_TAPS)};
 
   // --- address decode -------------------------------------------------------
 
@@ -327,6 +328,16 @@ module vgm_regs
     end
   end
 
+  // CTRL.FALLING, revision 3. A register of its own, so that it maps onto one
+  // spare flip-flop beside the released CTRL bits.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      falling <= 1'b0;
+    end else if (register_write & (register_index == 3'd0) & access_wstrb[0]) begin
+      falling <= access_wdata[3];
+    end
+  end
+
   // PROGRAM, one gate per byte
   logic [2:0]  program_byte_write;
   logic [2:0]  program_clk;
@@ -382,7 +393,7 @@ module vgm_regs
 
   always_comb begin
     case (register_index)
-      3'd0:    register_rdata = {31'd0, arm};
+      3'd0:    register_rdata = {28'd0, falling, 2'd0, arm};
       3'd1:    register_rdata = {8'd0, program_value};
       3'd2:    register_rdata = {16'd0, entry, 7'd0, running};
       3'd3:    register_rdata = {16'd0, ignored_count};
diff --git a/rtl/vgm_sequencer.sv b/rtl/vgm_sequencer.sv
index b8ca41c..f4c164c 100644
--- a/rtl/vgm_sequencer.sv
+++ b/rtl/vgm_sequencer.sv
@@ -11,6 +11,7 @@ module vgm_sequencer
   // run control
   input  logic                  trigger,
   input  logic                  arm,
+  input  logic                  falling,
   input  logic                  start,
   input  logic                  stop,
   input  logic [7:0]            program_first,
@@ -63,7 +64,9 @@ module vgm_sequencer
   logic trigger_start;
   logic run_start;
 
-  assign trigger_start = trigger_sample & ~trigger_last & arm;
+  // CTRL.FALLING selects the edge (revision 3): both samples are compared
+  // after the same inversion, so a change of FALLING alone is never an edge.
+  assign trigger_start = (trigger_sample ^ falling) & ~(trigger_last ^ falling) & arm;
   assign run_start     = (trigger_start | start) & ~running;
 
   // requests ignored
diff --git a/rtl/vgm_top.sv b/rtl/vgm_top.sv
index b68d12c..30cdb69 100644
--- a/rtl/vgm_top.sv
+++ b/rtl/vgm_top.sv
@@ -125,6 +125,7 @@ module vgm_top
   // --- registers and arbitration --------------------------------------------
 
   logic                      arm;
+  logic                      falling;
   logic                      start;
   logic                      stop;
   logic [7:0]                program_first;
@@ -176,6 +177,7 @@ module vgm_top
     .response_error     (response_error),
     .response_rdata     (response_rdata),
     .arm                (arm),
+    .falling            (falling),
     .start              (start),
     .stop               (stop),
     .program_first      (program_first),
@@ -226,6 +228,7 @@ module vgm_top
     .scan_en            (scan_en),
     .trigger            (trigger),
     .arm                (arm),
+    .falling            (falling),
     .start              (start),
     .stop               (stop),
     .program_first      (program_first),
diff --git a/tb/vgm_tb.sv b/tb/vgm_tb.sv
index eeb8877..e58324b 100644
--- a/tb/vgm_tb.sv
+++ b/tb/vgm_tb.sv
@@ -1449,6 +1449,9 @@ module vgm_tb;
           review_run(int'(data));
           if (name == "workload" && virus_start_ns == 0) virus_start_ns = int'($realtime);
           pulse_trigger(trigger_edge);
+
+          // with FALLING the run starts as the pulse ends
+          if (mirror.ctrl_falling) trigger_edge = trigger_edge + 2;
           if (data != 0) begin
             if (expected_next + int'(data) > expected_lines) begin
               fail("case_format", $sformatf("%s: expected file shorter than the triggers ask", name));
@@ -2710,6 +2713,434 @@ module vgm_tb;
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // Trigger edge selection: CTRL.FALLING
+  // --------------------------------------------------------------------------
+
+  function automatic logic [31:0] ctrl_word(bit falling, bit arm);
+    return 32'({falling, 2'b00, arm});
+  endfunction
+
+  // trigger level from the next edge on, returned in edge_number
+  task automatic drive_trigger(input bit level, output int edge_number);
+    @(negedge clk_core);
+    run_possible = 1'b1;
+    trigger      = level;
+    edge_number  = core_edge + 1;
+  endtask
+
+  task automatic drive_trigger_parity(input bit level, input int parity, output int edge_number);
+    @(negedge clk_core);
+    if ((core_edge + 1) % 2 != parity) @(negedge clk_core);
+    run_possible = 1'b1;
+    trigger      = level;
+    edge_number  = core_edge + 1;
+  endtask
+
+  // No run from edge from_edge to until_edge: the outputs keep their
+  // two-cycle pattern, and then RUNNING is 0 and IGNORED holds its count.
+  task automatic expect_no_run(input int from_edge, input int until_edge, input int ignored, input string check,
+                               input string what);
+    wait_observed(until_edge);
+    for (int e = from_edge + 2; e <= until_edge; e++) begin
+      if (observed_at(e) != observed_at(e - 2)) begin
+        fail(check, $sformatf("%s: outputs changed at edge %0d", what, e));
+        break;
+      end
+    end
+    read_expect(STATUS_ADDR, 32'd0, 32'h1, check);
+    read_expect(IGNORED_ADDR, 32'(ignored), 32'hFFFFFFFF, check);
+  endtask
+
+  // An edge of the kind selected starts a checked run. A trigger that rests
+  // on the far level first steps back, with an edge of the other kind.
+  task automatic selected_edge_run(input string check);
+    int start_edge;
+
+    if (trigger != mirror.ctrl_falling) drive_trigger(mirror.ctrl_falling, start_edge);
+    wait_cycles(3);
+    drive_trigger(!mirror.ctrl_falling, start_edge);
+    model_start(start_edge, start_edge, 2, 1'b0, check);
+    wait_model();
+    read_expect(IGNORED_ADDR, 32'd0, 32'hFFFFFFFF, check);
+  endtask
+
+  // ID revision and value
+  task automatic falling_id();
+    int mark;
+
+    mark = error_mark();
+    read_expect(ID_ADDR, 32'h00000030, 32'h000000F0, "falling_id");
+    read_expect(ID_ADDR, 32'h56474D30 | 32'(FIR_TAPS), 32'hFFFFFFFF, "falling_id");
+    report_check("falling_id", mark, 1'b1);
+  endtask
+
+  // With FALLING 1 a rising edge while idle starts nothing and is not
+  // counted, and the falling edge starts the run, at both edge parities.
+  task automatic falling_start();
+    int mark;
+    int quiet_from;
+    int rise_edge;
+    int fall_edge;
+
+    mark = error_mark();
+    write_program(0, 0, 0);
+    write_ctrl(ctrl_word(1'b1, 1'b1));
+    write_checked(IGNORED_ADDR, 32'd0);
+    for (int parity = 0; parity < 2; parity++) begin
+      quiet_from = core_edge;
+      drive_trigger(1'b1, rise_edge);
+      expect_no_run(quiet_from, rise_edge + 32, 0, "falling_start", "rising edge with FALLING 1");
+      drive_trigger_parity(1'b0, parity, fall_edge);
+      model_start(fall_edge, fall_edge, 2, 1'b0, "falling_start");
+      wait_model();
+      $display("FALLING edge at %0d: first sample %0d cycles later", fall_edge, model_first_sample - fall_edge);
+      read_expect(IGNORED_ADDR, 32'd0, 32'hFFFFFFFF, "falling_start");
+    end
+    report_check("falling_start", mark, 1'b1);
+  endtask
+
+  // CTRL reads FALLING back at bit 3 with ARM, START and STOP read 0, and
+  // unused bits 0. START and STOP are written with FALLING in one write.
+  task automatic falling_readback();
+    int          mark;
+    int          start_edge;
+    logic [31:0] value;
+
+    mark = error_mark();
+    write_program(0, 0, 0);
+    for (int i = 0; i < 4; i++) begin
+      value = 32'hFFFFFFF0 | ctrl_word(i[1], i[0]);
+      write_checked(CTRL_ADDR, value & ~32'h6);
+      read_expect(CTRL_ADDR, ctrl_word(i[1], i[0]), 32'hFFFFFFFF, "falling_readback");
+    end
+
+    // STOP while idle, then START with FALLING and ARM
+    write_checked(CTRL_ADDR, 32'hFFFFFFFC);
+    read_expect(CTRL_ADDR, 32'h00000008, 32'hFFFFFFFF, "falling_readback");
+    write_checked(CTRL_ADDR, 32'h0000000B);
+    start_edge = access_result.taken_edge + CONTROL_TAKE_EDGES;
+    model_start(start_edge, start_edge, 2, 1'b0, "falling_readback");
+    read_expect(CTRL_ADDR, 32'h00000009, 32'hFFFFFFFF, "falling_readback");
+    wait_model();
+    read_expect(IGNORED_ADDR, 32'd0, 32'hFFFFFFFF, "falling_readback");
+    report_check("falling_readback", mark, 1'b1);
+  endtask
+
+  // Writes without byte 0's strobe, with START and the other value of
+  // FALLING and ARM in the data, leave CTRL and start nothing. The falling
+  // edge then still starts the run.
+  task automatic falling_strobe();
+    int          mark;
+    int          quiet_from;
+    int          trigger_edge;
+    logic [3:0]  strobes [5];
+    logic [31:0] held;
+
+    mark    = error_mark();
+    strobes = '{4'h0, 4'h2, 4'h4, 4'h8, 4'hE};
+    write_program(2, 2, 0);
+    write_checked(IGNORED_ADDR, 32'd0);
+    for (int turn = 0; turn < 2; turn++) begin
+      held = (turn == 0) ? ctrl_word(1'b1, 1'b1) : ctrl_word(1'b0, 1'b0);
+      write_ctrl(held);
+      foreach (strobes[i]) begin
+        quiet_from = core_edge;
+        write_checked(CTRL_ADDR, ~held & 32'hFFFFFFFB, strobes[i], "falling_strobe");
+        read_expect(CTRL_ADDR, held, 32'hFFFFFFFF, "falling_strobe");
+        expect_no_run(quiet_from, core_edge + 24, 0, "falling_strobe", $sformatf("write with strobes %h", strobes[i]));
+      end
+    end
+
+    // a byte-0 write sets both bits, and the falling edge starts the run
+    write_checked(CTRL_ADDR, 32'hFFFFFF09, 4'h1, "falling_strobe");
+    read_expect(CTRL_ADDR, 32'h00000009, 32'hFFFFFFFF, "falling_strobe");
+    write_program(0, 0, 0);
+    pulse_trigger(trigger_edge);
+    model_start(trigger_edge + 2, trigger_edge + 2, 2, 1'b0, "falling_strobe");
+    wait_model();
+    report_check("falling_strobe", mark, 1'b1);
+  endtask
+
+  // FALLING written during a run, then IGNORED against the count
+  task automatic falling_change(input bit falling, input int count);
+    wait_cycles(4);
+    write_ctrl(ctrl_word(falling, 1'b1));
+    wait_cycles(4);
+    read_expect(IGNORED_ADDR, 32'(count), 32'hFFFFFFFF, "falling_ignored_change");
+  endtask
+
+  // During a run only edges of the selected kind are counted, and a change
+  // of FALLING with the trigger held is no edge.
+  task automatic falling_ignored();
+    int          mark;
+    int          edge_number;
+    int          count;
+    axi_result_t result;
+
+    mark = error_mark();
+    write_program(3, 3, 0);
+    write_ctrl(ctrl_word(1'b1, 1'b1));
+    write_checked(IGNORED_ADDR, 32'd0);
+    drive_trigger(1'b1, edge_number);
+    wait_cycles(8);
+    drive_trigger(1'b0, edge_number);
+    model_start(edge_number, edge_number, 2, 1'b0, "falling_ignored");
+    wait_first_sample();
+    read_expect(IGNORED_ADDR, 32'd0, 32'hFFFFFFFF, "falling_ignored");
+
+    // each edge read on its own
+    count = 0;
+    for (int i = 0; i < 3; i++) begin
+      drive_trigger(1'b1, edge_number);
+      wait_cycles(4);
+      read_expect(IGNORED_ADDR, 32'(count), 32'hFFFFFFFF, "falling_ignored");
+      drive_trigger(1'b0, edge_number);
+      count = count + 1;
+      wait_cycles(4);
+      read_expect(IGNORED_ADDR, 32'(count), 32'hFFFFFFFF, "falling_ignored");
+    end
+
+    // short pulses, one falling edge each
+    for (int i = 0; i < 5; i++) begin
+      pulse_trigger(edge_number);
+      wait_cycles(2);
+    end
+    count = count + 5;
+    read_expect(IGNORED_ADDR, 32'(count), 32'hFFFFFFFF, "falling_ignored");
+
+    // FALLING changed in both directions with the trigger high and low
+    drive_trigger(1'b1, edge_number);
+    falling_change(1'b0, count);
+    drive_trigger(1'b0, edge_number);
+    falling_change(1'b1, count);
+    falling_change(1'b0, count);
+    drive_trigger(1'b1, edge_number);
+    count = count + 1;
+    falling_change(1'b1, count);
+    drive_trigger(1'b0, edge_number);
+    count = count + 1;
+    wait_cycles(4);
+    read_expect(IGNORED_ADDR, 32'(count), 32'hFFFFFFFF, "falling_ignored_change");
+
+    stop_run(ctrl_word(1'b1, 1'b1) | 32'(1 << CTRL_STOP), result);
+    wait_model();
+    read_expect(STATUS_ADDR, 32'd0, 32'h1, "falling_ignored");
+    read_expect(IGNORED_ADDR, 32'(count), 32'hFFFFFFFF, "falling_ignored");
+    read_expect(CTRL_ADDR, ctrl_word(1'b1, 1'b1), 32'hFFFFFFFF, "falling_ignored");
+    write_checked(IGNORED_ADDR, 32'd0);
+    report_check("falling_ignored", mark, 1'b1);
+  endtask
+
+  // One CTRL write that changes FALLING, taken by the core domain at edge
+  // W. The trigger steps at edge W + delta (kind 0 rising, 1 falling) or is
+  // held (kind 2 low, 3 high). The step starts a run only if its kind is
+  // selected at its edge, by the new value from W on. The step is driven
+  // from the handshake, which comes 2 edges before W.
+  task automatic falling_write_edge(input bit old_falling, input int kind, input int delta, input string check);
+    bit          new_falling;
+    bit          first_level;
+    bit          last_level;
+    bit          selected;
+    bit          starts;
+    int          waited;
+    int          step_edge;
+    int          take_edge;
+    int          quiet_from;
+    string       what;
+    axi_result_t result;
+
+    new_falling = !old_falling;
+    first_level = kind == 1 || kind == 3;
+    last_level  = kind == 0 || kind == 3;
+
+    // disarmed while the trigger takes its first level
+    write_ctrl(ctrl_word(old_falling, 1'b0));
+    drive_trigger(first_level, step_edge);
+    write_ctrl(ctrl_word(old_falling, 1'b1));
+    write_checked(IGNORED_ADDR, 32'd0);
+    quiet_from = core_edge;
+
+    step_edge = -1;
+    axi_drive_point();
+    fork
+      axi_write(CTRL_ADDR, ctrl_word(new_falling, 1'b1), 4'hF, result);
+      if (kind < 2) begin
+        waited = 0;
+        do begin
+          @(posedge axi_aclk);
+          waited = waited + 1;
+        end while (!(s_axi_awvalid && s_axi_awready) && waited < 100);
+        repeat (delta + 2) @(negedge clk_core);
+        run_possible = 1'b1;
+        trigger      = last_level;
+        step_edge    = core_edge + 1;
+      end
+    join
+    if (!result.done || result.resp != RESP_OKAY) fail(check, $sformatf("CTRL write answered %0d", result.resp));
+    else mirror.write(CTRL_ADDR, ctrl_word(new_falling, 1'b1), 4'hF);
+
+    take_edge = result.taken_edge + CONTROL_TAKE_EDGES;
+    case (kind)
+      0:       what = {"rising at ", from_w(step_edge - take_edge)};
+      1:       what = {"falling at ", from_w(step_edge - take_edge)};
+      2:       what = "held low";
+      default: what = "held high";
+    endcase
+    what = $sformatf("FALLING %0d to %0d taken at edge %0d (W), trigger %s", old_falling, new_falling, take_edge, what);
+    if (kind < 2 && step_edge - take_edge != delta) fail(check, {what, ", meant ", from_w(delta)});
+
+    selected = (step_edge >= take_edge) ? new_falling : old_falling;
+    starts   = kind < 2 && (kind == 1) == selected;
+    if (starts) begin
+      $display("%s: run expected", what);
+      model_start(step_edge, step_edge, 2, 1'b0, check);
+      wait_model();
+      read_expect(IGNORED_ADDR, 32'd0, 32'hFFFFFFFF, check);
+    end else begin
+      $display("%s: no run expected", what);
+      expect_no_run(quiet_from, ((step_edge > take_edge) ? step_edge : take_edge) + 30, 0, check, what);
+      selected_edge_run(check);
+    end
+  endtask
+
+  // every write, kind and delta, in both vector phases
+  task automatic falling_write_sweep();
+    int mark;
+
+    mark = error_mark();
+    for (int parity = 0; parity < 2; parity++) begin
+      reset_core_parity(parity);
+      write_program(0, 0, 0);
+      for (int old_falling = 0; old_falling < 2; old_falling++) begin
+        for (int kind = 0; kind < 4; kind++) begin
+          for (int delta = -1; delta <= ((kind < 2) ? 1 : -1); delta++) falling_write_edge(old_falling[0], kind, delta, "falling_write_edge");
+        end
+      end
+    end
+    report_check("falling_write_edge", mark, 1'b1);
+  endtask
+
+  // An AXI4-Lite reset of the minimum length at each cycle of a write to
+  // PROGRAM, or to CTRL with its own value, keeps FALLING and ARM. A read of
+  // CTRL is presented in the first cycle after each reset.
+  task automatic falling_axi_reset();
+    int          mark;
+    int          length;
+    int          trigger_edge;
+    string       target [2];
+    axi_result_t result;
+    axi_result_t first;
+
+    mark   = error_mark();
+    target = '{"PROGRAM", "CTRL"};
+    write_ctrl(ctrl_word(1'b1, 1'b0));
+    axi_reset_pulse(2, AXI_RESET_CYCLES);
+    read_expect(CTRL_ADDR, ctrl_word(1'b1, 1'b0), 32'hFFFFFFFF, "falling_axi_reset");
+
+    write_ctrl(ctrl_word(1'b1, 1'b1));
+    axi_drive_point();
+    axi_write(PROGRAM_ADDR, {8'd0, mirror.program_reg}, 4'hF, result);
+    length = result.response_edge - result.request_edge;
+    for (int delay = 0; delay <= length + 1; delay++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        axi_drive_point();
+        fork
+          if (kind == 0) axi_write(PROGRAM_ADDR, {8'd0, mirror.program_reg}, 4'hF, result);
+          else axi_write(CTRL_ADDR, ctrl_word(1'b1, 1'b1), 4'hF, result);
+          begin
+            axi_reset_pulse(delay, AXI_RESET_CYCLES);
+            axi_read(CTRL_ADDR, first);
+          end
+        join
+        reset_first_read(first, axi_reset_rise, ctrl_word(1'b1, 1'b1),
+                         $sformatf("AXI4-Lite reset %0d cycles into a write of %s", delay, target[kind]), "falling_axi_reset");
+      end
+    end
+
+    // the falling edge still starts the run
+    write_program(0, 0, 0);
+    pulse_trigger(trigger_edge);
+    model_start(trigger_edge + 2, trigger_edge + 2, 2, 1'b0, "falling_axi_reset");
+    wait_model();
+    report_check("falling_axi_reset", mark, 1'b1);
+  endtask
+
+  // A core reset of the minimum length at each cycle of a write to PROGRAM
+  // or to a tap, with the reset value so that either outcome leaves the
+  // same state, clears FALLING and ARM.
+  task automatic falling_core_reset();
+    int          mark;
+    int          length;
+    int          fall;
+    int          rise;
+    string       target [2];
+    axi_result_t result;
+    axi_result_t first;
+
+    mark   = error_mark();
+    target = '{"PROGRAM", "a tap"};
+    for (int p = 0; p < 4; p++) write_tap(p, 0, 0, TAP0_RESET);
+    axi_drive_point();
+    axi_write(tap_address(0, 0, 0), {16'h0000, TAP0_RESET}, 4'hF, result);
+    length = result.response_edge - result.request_edge;
+    for (int delay = 0; delay <= length + 1; delay++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        write_ctrl(ctrl_word(1'b1, 1'b1));
+        write_program(0, 0, 0);
+        axi_drive_point();
+        fork
+          if (kind == 0) axi_write(PROGRAM_ADDR, 32'd0, 4'hF, result);
+          else axi_write(tap_address(delay % 4, 0, 0), {16'h0000, TAP0_RESET}, 4'hF, result);
+          begin
+            core_reset_pulse(delay, fall, rise);
+            axi_read(CTRL_ADDR, first);
+          end
+        join
+        reset_first_read(first, rise, 32'd0, $sformatf("core reset %0d cycles into a write of %s", delay, target[kind]),
+                         "falling_core_reset");
+      end
+    end
+    report_check("falling_core_reset", mark, 1'b1);
+  endtask
+
+  // The read of CTRL, presented in the first axi_aclk cycle after the
+  // release at edge rise.
+  function automatic void reset_first_read(axi_result_t first, int rise, logic [31:0] value, string what, string check);
+    if (first.request_edge > rise + 2) begin
+      fail(check, $sformatf("%s: read of CTRL presented at edge %0d, the reset released at %0d", what, first.request_edge, rise));
+    end
+    if (!first.done || first.resp != RESP_OKAY || first.data != value) begin
+      fail(check, $sformatf("%s: first read of CTRL gave %h answer %0d, expected %h", what, first.data, first.resp, value));
+    end
+  endfunction
+
+  task automatic run_falling();
+    int mark;
+
+    mark = error_mark();
+    run_case_check("falling", "");
+    watchdog_cycles = core_edge + 60000;
+
+    // entries of two words, eight words, and eight words played 256 times
+    for (int w = 0; w < 8; w++) write_wave_word(w, rng.wave(1'b0));
+    write_random_sets(1, 3, 1'b0);
+    write_random_taps();
+    write_entry(0, 0, 2, 0, 1);
+    write_entry(2, 0, 8, 0, 3);
+    write_entry(3, 0, 8, 255, 2);
+
+    falling_id();
+    falling_start();
+    falling_readback();
+    falling_strobe();
+    falling_ignored();
+    falling_write_sweep();
+    falling_axi_reset();
+    falling_core_reset();
+    report_check("falling", mark, 1'b1);
+  endtask
+
   // --------------------------------------------------------------------------
   // Random case, register and decode checks
   // --------------------------------------------------------------------------
@@ -3159,7 +3590,7 @@ module vgm_tb;
 
     // ID revision and CLIP after reset
     part_mark = error_mark();
-    read_expect(ID_ADDR, 32'h00000020, 32'h000000F0, "id_revision");
+    read_expect(ID_ADDR, 32'(ID_REVISION << 4), 32'h000000F0, "id_revision");
     read_expect(ID_ADDR, ID_VALUE, 32'hFFFFFFFF, "id_revision");
     report_check("id_revision", part_mark, 1'b1);
     part_mark = error_mark();
@@ -3760,8 +4191,8 @@ module vgm_tb;
   bit run_finished = 1'b0;
 
   initial begin wait (run_number == 0);  run_workload();                                    run_finished = 1'b1; end
-  initial begin wait (run_number == 1);  run_case_check("playback", "dr6_zero_fields");     run_finished = 1'b1; end
-  initial begin wait (run_number == 2);  run_case_check("swap", "dr1_swap_edge");           run_finished = 1'b1; end
+  initial begin wait (run_number == 1);  run_case_check("playback", "dr6_zero_fields");     then_falling();    run_finished = 1'b1; end
+  initial begin wait (run_number == 2);  run_case_check("swap", "dr1_swap_edge");           then_falling();    run_finished = 1'b1; end
   initial begin wait (run_number == 3);  run_case_check("first_set", "dr2_first_set");      run_finished = 1'b1; end
   initial begin wait (run_number == 4);  run_case_check("gain", "dr3_unit_gain");
                                          run_clip_flags();
@@ -3774,6 +4205,16 @@ module vgm_tb;
   initial begin wait (run_number == 9);  run_reset_both();                                  run_finished = 1'b1; end
   initial begin wait (run_number == 10); run_trigger();                                     run_finished = 1'b1; end
   initial begin wait (run_number == 11); run_random();                                      run_finished = 1'b1; end
+  initial begin wait (run_number == 13); run_falling();                                     run_finished = 1'b1; end
+
+  // The bench keeps to 12 runs, so the FALLING checks also follow the
+  // playback and swap runs (AXI4-Lite offsets 0 and 0.5 ns) after a reset
+  // of both domains, when +falling is given.
+  task automatic then_falling();
+    if (!$test$plusargs("falling")) return;
+    reset_both_plain();
+    run_falling();
+  endtask
 
   initial begin
     string other_case;
@@ -3824,6 +4265,7 @@ module vgm_tb;
       "trigger":    run_number = 10;
       "random":     run_number = 11;
       "case":       run_number = 12;
+      "falling":    run_number = 13;
       default: begin
         fail("test_name", {"unknown run ", test_name});
         run_finished = 1'b1;
diff --git a/tb/vgm_tb_pkg.sv b/tb/vgm_tb_pkg.sv
index b7ef754..4ea8da7 100644
--- a/tb/vgm_tb_pkg.sv
+++ b/tb/vgm_tb_pkg.sv
@@ -22,7 +22,7 @@ package vgm_tb_pkg;
   localparam int          SETS_OFFSET    = 'h1C00;
   localparam int          CLIP_OFFSET    = 'h1C04;
 
-  localparam int          ID_REVISION    = 2;
+  localparam int          ID_REVISION    = 3;
   localparam logic [31:0] ID_VALUE       = {24'h56474D, 4'(ID_REVISION), 4'(FIR_TAPS)};
   localparam logic [15:0] TAP0_RESET     = 16'h4000;
 
@@ -33,6 +33,7 @@ package vgm_tb_pkg;
   localparam int          CTRL_ARM       = 0;
   localparam int          CTRL_START     = 1;
   localparam int          CTRL_STOP      = 2;
+  localparam int          CTRL_FALLING   = 3;
 
   // CLIP bits: SUM0, SUM1, FIR0, FIR1
   localparam int          CLIP_SUM       = 0;
@@ -328,6 +329,7 @@ package vgm_tb_pkg;
     logic [31:0] coef_known    [4][3][256][2];
     logic [15:0] tap_value     [4][2][FIR_TAPS];
     logic        ctrl_arm;
+    logic        ctrl_falling;
     logic [23:0] program_reg;
     int          ignored_count;
 
@@ -361,6 +363,7 @@ package vgm_tb_pkg;
         end
       end
       ctrl_arm      = 1'b0;
+      ctrl_falling  = 1'b0;
       program_reg   = '0;
       ignored_count = 0;
     endfunction
@@ -397,7 +400,10 @@ package vgm_tb_pkg;
             (tap_value[target.part][target.gate][target.tap] & ~mask[15:0]) | (data[15:0] & mask[15:0]);
         end
         REGION_CTRL: begin
-          if (strobe[0]) ctrl_arm = data[CTRL_ARM];
+          if (strobe[0]) begin
+            ctrl_arm     = data[CTRL_ARM];
+            ctrl_falling = data[CTRL_FALLING];
+          end
         end
         REGION_PROGRAM: begin
           program_reg = (program_reg & ~mask[23:0]) | (data[23:0] & mask[23:0]);
@@ -434,7 +440,7 @@ package vgm_tb_pkg;
           mask  = coef_known[target.part][target.bank][target.set][target.half];
         end
         REGION_TAP:     value = {16'h0000, tap_value[target.part][target.gate][target.tap]};
-        REGION_CTRL:    value = {31'd0, ctrl_arm};
+        REGION_CTRL:    value = 32'({ctrl_falling, 2'b00, ctrl_arm});
         REGION_PROGRAM: value = {8'd0, program_reg};
         REGION_STATUS:  mask  = 32'hFFFF00FE;
         REGION_IGNORED: begin
diff --git a/tests/cases/clip.prog b/tests/cases/clip.prog
index 9ec64e8..d89d65a 100644
--- a/tests/cases/clip.prog
+++ b/tests/cases/clip.prog
@@ -1,5 +1,5 @@
 // generated by python3 model/gen_cases.py
-0200501056474d26
+0200501056474d36
 02011c0400000000
 02013c0400000000
 02015c0400000000
@@ -436,5 +436,5 @@
 07017c0800000000
 08017c080000000f
 02017c0600000000
-0200501056474d26
+0200501056474d36
 0000000000000000
diff --git a/tests/cases/falling.exp b/tests/cases/falling.exp
new file mode 100644
index 0000000..416f54d
--- /dev/null
+++ b/tests/cases/falling.exp
@@ -0,0 +1,177 @@
+// generated by python3 model/gen_cases.py
+329507ed80988f821
+f7dbc32cff68d2dda
+0d88940c49244780c
+cea345eca5f733108
+0741b35201328091f
+f40fed1a7c791218b
+65ed00a59c6f2dba4
+f7b77dd5bcbff0501
+19111170dfacc36cd
+f5ecc73bbc42f0ea1
+075ebc2c1f6165ea0
+9e88f303bdc79338a
+0d758a9e49fa22003
+f553cbf2e0447ec28
+680b030dded7ea8bf
+b0967e367c3e5f626
+15c8362b43ecaf93f
+9be0c01da161dec92
+3e5c085649ac4109e
+96ced6493ef999b00
+32a50212c28ee15f1
+969a43343f4e3b4a9
+2960b3e28dcd2435b
+da63fb8c264b9efe5
+014389361358cc568
+8dcac4bbbadfd1b88
+69340228c37b6b786
+c5c46f3bbc1a919e1
+5c3d85d6d8094a8a3
+e8917c833ab5b314b
+400031c7cc654099b
+9268698e3741f0494
+42daaf934989efdb2
+93b5e973b7a81f294
+49f430ba4bc0ef8ca
+94886ae5b6b2ff374
+4a53b002cec70f674
+a2dfe5c136999f369
+4f8031c7cf100fa18
+9b16e85a368cdf4de
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+54aa334d0e3d602f6
+9407672ff6727f9bd
+2a4a3d43dea501071
+de2e41f97bda36b51
+04f78958451425f63
+c019c8ce63d9ffe08
+2e12ab4801aecd8d9
+94dff3b8a27d5d970
+11c8bc939be08192d
+eacdd001a9a217fff
+3370aeeddd736e1c2
+9a167eac2e4973323
+196789e89eaaa2ee5
+f88cff7f3dcad0086
+41cf12375d68c1eb3
+bdfc4c1ee9685f01f
+6a79850a590702011
+f172c176f928dbc9b
+1b3abc305e4ac0f7d
+e24745bfbf85d4f12
+6b2e06ad00f666133
+c00050d765627fab2
+24b827335f16cdde6
+96aff691e3017d840
+0e55b8bcdc7841d2f
+e7f4cf206a2577fff
+2d9b2da51e342e4ac
+9fbe40786e59d380a
+196789e89eaaa2ee5
+f88cff7f3dcad0086
+41cf12375d68c1eb3
+bdfc4c1ee9685f01f
+6a79850a590702011
+f172c176f928dbc9b
+6af805949a17a2213
+f87e458c7c01fb426
+624104831979421c0
+f63a459a39ab1c6b9
+72c701c558ac6277d
+f4e7440f39033cdea
+7a7a828bd8b0a2706
+ec944505390c3d5ee
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
+7363834558de42786
+f6ddc4be78a2fda01
diff --git a/tests/cases/falling.prog b/tests/cases/falling.prog
new file mode 100644
index 0000000..7339fc6
--- /dev/null
+++ b/tests/cases/falling.prog
@@ -0,0 +1,195 @@
+// generated by python3 model/gen_cases.py
+0200501056474d36
+0200500000000000
+0100000041d1ec79
+01000004d4ff311a
+0100000877dc8315
+0100000cfa2bfd60
+01000010879ed9d4
+0100001444ce40a3
+0100001873d9ec28
+0100001cc03a97b0
+010000204bfcc054
+0100002439cf427b
+01000028918f1547
+0100002cc751e033
+0100004049c89a0a
+01000044866c38d5
+01000048f26752f1
+0100004cc926f9cf
+01000050a125980f
+010000544ae40a6e
+01000058920a1b27
+0100005c61a02ac1
+01000060f40dca95
+01000064e82e9362
+010000688cb03e2b
+0100006cff1a784d
+010000805004bf49
+010000846af7fe4b
+010000881470090b
+0100008c5fb0ccc4
+010000902a38757c
+0100009478b41fa6
+010000987cc35fc3
+0100009caace2840
+010000a057b48cf1
+010000a425efdd88
+010000a8ad50914f
+010000ac6fdb06b6
+010000c0cab66714
+010000c4822e3bc5
+010000c827d55472
+010000cc2f82f580
+010000d0f3901dc6
+010000d461787d43
+010000d8e1a4a4c3
+010000dc35b75344
+010000e0eeaeb743
+010000e4a63fe831
+010000e81a218e12
+010000ecd0097552
+010001008be995da
+010001044b1ff27e
+01000108a4b5596c
+0100010c8fb08ae5
+010001106804ef9d
+01000114a62e9047
+01000118cec71083
+0100011c9f1fdee5
+010001202c3332a3
+01000124d6c7037b
+01000128dbfd929a
+0100012c12568f3f
+010001404ba8d391
+010001448246823f
+01000148a3070983
+0100014c021d62bd
+01000150aecb55ba
+010001549dcebc02
+0100015835603d3e
+0100015c643bb109
+010001602f6e63dc
+01000164725d25a5
+010001688d0cd07c
+0100016c9219df09
+010100084331d3c4
+0101000c3eb828e8
+01010808700c1d46
+0101080c71f5fd50
+01011008fc8070bc
+0101100c0781fd30
+01010010fc40e392
+010100148ffb90ff
+010108109861f440
+0101081447043afe
+010110100bc561a4
+01011014042603e4
+0101180000003c7a
+010118040000fa2a
+01011808000004b6
+0101180c00000116
+0101181000000304
+010118140000057f
+0101182000004c01
+0101182400000ba5
+010118280000f6bb
+0101182c0000fd6f
+010118300000f78a
+010118340000f6fd
+01012008c420fbaf
+0101200c8e9bad02
+010128087c5a0d3a
+0101280c2ce9fb60
+0101300803829e38
+0101300c09210969
+0101201081df13d4
+01012014e0b04408
+010128103bb5023e
+01012814feeab91e
+0101301002436ea7
+01013014ff5f0858
+01013800000044b6
+010138040000f515
+0101380800000810
+0101380c00000b01
+010138100000fff0
+010138140000fd63
+0101382000003ad7
+010138240000f9b4
+0101382800000b3e
+0101382c0000012f
+0101383000000132
+01013834000001fb
+0101400843316bf6
+0101400c4fb83419
+01014808640e0dc1
+0101480c0e1bbe31
+010150080b853ea4
+0101500c03050299
+01014010babfd3d7
+01014014e12c4b06
+01014810fbb9ff7b
+01014814dbef7b9f
+01015010f9c000af
+01015014ff9a021f
+0101580000004eef
+0101580400000223
+010158080000fa94
+0101580c0000022e
+010158100000f889
+010158140000fac3
+010158200000337f
+010158240000f7da
+010158280000070f
+0101582c00000915
+010158300000fa48
+010158340000037b
+01016008b9ee73ce
+0101600c0e900101
+01016808cbdc1b06
+0101680c9b1a7db1
+01017008fe44d1d7
+0101700c04e908a7
+0101601082eef463
+010160145ea3d81c
+01016810c03ef146
+0101681468f7bfe1
+0101701014c51e5c
+01017014010500ef
+010178000000435a
+01017804000003a1
+0101780800000029
+0101780c0000033d
+010178100000f785
+010178140000f57c
+010178200000417e
+010178240000fc00
+01017828000006b4
+0101782c00000795
+010178300000fc50
+010178340000f44a
+0100400001000400
+0100400402010204
+01005000fffffff9
+0200500000000009
+06e0500000000000
+06005000ffffff00
+0200500000000009
+0400000000000058
+0500000000000000
+0300000000000030
+0200500000000009
+06105000ffffff01
+0200500000000001
+0100500400000101
+0400000000000058
+0500000000000000
+0300000000000030
+0100500000000008
+0200500000000008
+02011c0000000202
+02013c0000000202
+02015c0000000202
+02017c0000000202
+0000000000000000
diff --git a/tests/cases/fir_settle.prog b/tests/cases/fir_settle.prog
index c235e42..40bf504 100644
--- a/tests/cases/fir_settle.prog
+++ b/tests/cases/fir_settle.prog
@@ -1,5 +1,5 @@
 // generated by python3 model/gen_cases.py
-0200501056474d26
+0200501056474d36
 0101180000006000
 010118040000e000
 0101180800000000
diff --git a/tests/cases/first_set.prog b/tests/cases/first_set.prog
index 6b5a84c..0ef6807 100644
--- a/tests/cases/first_set.prog
+++ b/tests/cases/first_set.prog
@@ -1,5 +1,5 @@
 // generated by python3 model/gen_cases.py
-0200501056474d26
+0200501056474d36
 0200500800000000
 0200500400000000
 02011c0000000000
diff --git a/tests/cases/gain.prog b/tests/cases/gain.prog
index f5e18d6..3374224 100644
--- a/tests/cases/gain.prog
+++ b/tests/cases/gain.prog
@@ -1,5 +1,5 @@
 // generated by python3 model/gen_cases.py
-0200501056474d26
+0200501056474d36
 0101000800000100
 0101000c00000000
 0101080800000000
diff --git a/tests/cases/playback.prog b/tests/cases/playback.prog
index 85247ee..683292c 100644
--- a/tests/cases/playback.prog
+++ b/tests/cases/playback.prog
@@ -1,5 +1,5 @@
 // generated by python3 model/gen_cases.py
-0200501056474d26
+0200501056474d36
 010000009dd9e502
 0100000474a4cc8c
 0100000808948ef0
diff --git a/tests/cases/random.prog b/tests/cases/random.prog
index a37e390..60d4c36 100644
--- a/tests/cases/random.prog
+++ b/tests/cases/random.prog
@@ -1,5 +1,5 @@
 // generated by python3 model/gen_cases.py
-0200501056474d26
+0200501056474d36
 01003c00a7800154
 01003c0448004c35
 01003c084d83f4be
diff --git a/tests/cases/smoke.prog b/tests/cases/smoke.prog
index 8edefeb..a19dc06 100644
--- a/tests/cases/smoke.prog
+++ b/tests/cases/smoke.prog
@@ -1,4 +1,4 @@
-0200501056474d26
+0200501056474d36
 0100000003ffe001
 01000004a005ffc0
 01000008ff8007ff
diff --git a/tests/cases/swap.prog b/tests/cases/swap.prog
index ba34aef..9c6620b 100644
--- a/tests/cases/swap.prog
+++ b/tests/cases/swap.prog
@@ -1,5 +1,5 @@
 // generated by python3 model/gen_cases.py
-0200501056474d26
+0200501056474d36
 01002ec06c3cb067
 01002ec41c5ad052
 01002ec81ebeea1c
diff --git a/tests/cases/workload.prog b/tests/cases/workload.prog
index 5f05933..a2af401 100644
--- a/tests/cases/workload.prog
+++ b/tests/cases/workload.prog
@@ -1,5 +1,5 @@
 // generated by python3 model/gen_cases.py
-0200501056474d26
+0200501056474d36
 01000000287fface
 0100000458008008
 010000084ae5d846
