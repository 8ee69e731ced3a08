--- a/tb/rtt_engine_tb.sv
+++ b/tb/rtt_engine_tb.sv
@@ -14,7 +14,7 @@
   localparam logic [15:0] CAL_RDATA_HI_ADDRESS = 16'h0020;
   localparam logic [15:0] CAL_CMD_ADDRESS = 16'h0024;
 
-  localparam logic [31:0] BLOCK_ID = 32'h52545401;
+  localparam logic [31:0] BLOCK_ID = 32'h52545402;
   localparam logic [31:0] SEARCH_RESET = 32'h0000C030;
   localparam logic [31:0] IDCODE = 32'h1B0C7001;
 
@@ -50,6 +50,7 @@
   localparam int BIST_ABORT_SPAN_NS = 50000;
 
   // case storage
+  localparam string CASE_FOLDER = "build/rtt_engine_eco1/src/tests/cases/";
   localparam int STEP_LIMIT = 256;
   localparam int SAMPLE_LIMIT = 65536;
   localparam int REFERENCE_LIMIT = 32768;
@@ -184,6 +185,8 @@
   int step_sample_count [STEP_LIMIT];
   int step_reference_base [STEP_LIMIT];
   int step_reference_count [STEP_LIMIT];
+  int step_samples_taken [STEP_LIMIT];
+  int step_references_taken [STEP_LIMIT];
   string step_label [STEP_LIMIT];
   int step_total = 0;
   logic [15:0] sample_beat [SAMPLE_LIMIT];
@@ -206,8 +209,13 @@
     return count;
   endfunction
 
+  // channels 0, 1, 23 to 25, 77 and 78 are reserved
+  function automatic bit channel_legal(input logic [6:0] channel);
+    return (channel >= 7'd2 && channel <= 7'd22) || (channel >= 7'd26 && channel <= 7'd76);
+  endfunction
+
   function automatic bit step_legal(input int step);
-    return step_descriptor[step][6:0] <= 7'd78 && step_descriptor[step][9:8] != 2'd3;
+    return channel_legal(step_descriptor[step][6:0]) && step_descriptor[step][9:8] != 2'd3;
   endfunction
 
   function automatic int step_channel(input int step);
@@ -215,7 +223,7 @@
   endfunction
 
   function automatic void load_calibration_file();
-    int count = read_case_file("tests/cases/cal.hex");
+    int count = read_case_file({CASE_FOLDER, "cal.hex"});
     if (count != CAL_WORDS) fail($sformatf("cal.hex holds %0d words, not %0d", count, CAL_WORDS));
     for (int i = 0; i < CAL_WORDS; i++) begin
       calibration[i] = file_words[i][63:0];
@@ -224,7 +232,7 @@
   endfunction
 
   function automatic void load_sequence(input string name);
-    string prefix = {"tests/cases/", name};
+    string prefix = {CASE_FOLDER, name};
     int descriptors;
     int results;
     int samples;
@@ -488,6 +496,7 @@
     if (sampled_sample_fire) begin
       if (sample_outstanding == 0) fail("a sample beat was taken with no step expecting it");
       else sample_outstanding--;
+      step_samples_taken[sample_queue[0]]++;
       sample_position++;
       if (sample_position == step_sample_count[sample_queue[0]]) begin
         void'(sample_queue.pop_front());
@@ -502,6 +511,7 @@
         fail($sformatf("reference beats %0d cycles apart with ref_valid held high", core_cycle - last_reference_cycle));
       last_reference_cycle = core_cycle;
       last_reference_step = reference_queue[0];
+      step_references_taken[reference_queue[0]]++;
       reference_position++;
       if (reference_position == step_reference_count[reference_queue[0]]) begin
         void'(reference_queue.pop_front());
@@ -2206,6 +2216,89 @@
     wait_drained();
   endtask
 
+  // descriptors on reserved channels
+  task automatic run_reserved();
+    int base;
+    int steps;
+    int passes = 0;
+    int discarded_steps = 0;
+    int discarded_samples = 0;
+    int discarded_references = 0;
+    longint start;
+    start_watchdog(6000000.0);
+    load_sequence("reserved");
+    base = sequence_base["reserved"];
+    steps = sequence_steps["reserved"];
+
+    // the case against the bench's own channel rule
+    for (int i = base; i < base + steps; i++) begin
+      if (step_expected[i][55] == step_legal(i) || step_expected[i][63:56] != step_descriptor[i][31:24])
+        fail($sformatf("bench error: %s (%08h) expects %s", step_label[i], step_descriptor[i], describe(step_expected[i])));
+      step_samples_taken[i] = 0;
+      step_references_taken[i] = 0;
+    end
+
+    power_up(300.0, 300.0, 300.0);
+    expect_register(ID_ADDRESS, BLOCK_ID, 32'hFFFFFFFF, "with the reserved channels");
+    load_calibration_for("reserved");
+    configure("reserved");
+
+    // back to back
+    issue_range("reserved", 0, steps - 1);
+    wait_drained();
+    passes++;
+
+    // Each descriptor alone. A step ends only when its result and all of its beats have been
+    // taken, since the interface leaves their order free.
+    for (int i = base; i < base + steps; i++) begin
+      issue(i);
+      start = core_cycle;
+      while (descriptor_queue.size() > 0 || desc_valid || expected_queue.size() > 0 || sample_queue.size() > 0
+             || reference_queue.size() > 0) begin
+        @(posedge clk_core);
+        if (core_cycle - start > 20000) begin
+          fail($sformatf("%s alone: %0d results outstanding, %0d sample and %0d reference beats untaken after %0d cycles",
+                         step_label[i], expected_queue.size(), sample_outstanding, reference_outstanding, core_cycle - start));
+          flush_core();
+          break;
+        end
+      end
+      if (!step_legal(i) && step_sample_count[i] > 0) $display("%s alone: ERR and %0d beats discarded in %0d cycles", step_label[i],
+                                                               step_sample_count[i] + step_reference_count[i], core_cycle - start);
+    end
+    passes++;
+
+    // gaps and back-pressure, so that discarded beats arrive at any time
+    descriptor_gap = 40;
+    sample_gap = 30;
+    reference_gap = 40;
+    result_ready_percent = 60;
+    issue_range("reserved", 0, steps - 1);
+    wait_drained();
+    passes++;
+    descriptor_gap = 0;
+    sample_gap = 0;
+    reference_gap = 0;
+    result_ready_percent = 100;
+
+    // every beat of an illegal step with a legal LENGTH was taken
+    for (int i = base; i < base + steps; i++) begin
+      if (step_samples_taken[i] != passes * step_sample_count[i] || step_references_taken[i] != passes * step_reference_count[i])
+        fail($sformatf("%s: %0d sample and %0d reference beats taken in %0d passes, expected %0d and %0d", step_label[i],
+                       step_samples_taken[i], step_references_taken[i], passes, passes * step_sample_count[i],
+                       passes * step_reference_count[i]));
+      if (!step_legal(i) && step_sample_count[i] > 0) begin
+        discarded_steps++;
+        discarded_samples += step_samples_taken[i];
+        discarded_references += step_references_taken[i];
+      end
+    end
+    $display("reserved: %0d illegal steps with beats, %0d sample and %0d reference beats discarded in %0d passes", discarded_steps,
+             discarded_samples, discarded_references, passes);
+    #(CONFIG_LOOP_LIMIT);
+    expect_register(STATUS_ADDRESS, {16'h0, 8'(passes * steps), 8'h01}, 32'h0000FF3F, "after the reserved sequence");
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": run_workload();
@@ -2221,6 +2314,7 @@
       "mbist_fault": run_mbist_fault();
       "stream": run_stream();
       "edge": run_edge();
+      "reserved": run_reserved();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
