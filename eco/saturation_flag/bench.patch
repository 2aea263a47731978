diff --git a/design.json b/design.json
index 4b17fc2..29d7454 100644
--- a/design.json
+++ b/design.json
@@ -55,7 +55,7 @@
       "+test=bs_gaps",
       "+test=memtest",
       "+test=recursion",
-      "+test=masks_saturation"
+      "+test=masks_saturation,sat_halfband,sat_fir,sat_clear,full_scale"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/como_rbf_tb.sv b/tb/como_rbf_tb.sv
index 65c29b0..fb0f7ca 100644
--- a/tb/como_rbf_tb.sv
+++ b/tb/como_rbf_tb.sv
@@ -76,6 +76,8 @@ module como_rbf_tb;
   // word 0 of each file holds the tag and the cycle count, cycle t is word t + 1
   logic [127:0] stimulus [0:MAX_CYCLES];
   logic [95:0] expected [0:MAX_CYCLES];
+  logic [127:0] case_stimulus [0:MAX_CYCLES];
+  logic [95:0] case_expected [0:MAX_CYCLES];
   logic observed_ready [0:MAX_CYCLES - 1];
 
   string test_name = "";
@@ -105,6 +107,29 @@ module como_rbf_tb;
     end
   endtask
 
+  // a run may chain cases, as in +test=first,second, since sign-off allows twelve runs
+  // every case starts in reset, so its rows simply follow those of the case before
+  task automatic load_case(input string name);
+    int rows;
+    case_stimulus[0] = '0;
+    case_expected[0] = '0;
+    $readmemh({"tests/cases/", name, ".stim"}, case_stimulus);
+    $readmemh({"tests/cases/", name, ".expect"}, case_expected);
+    rows = int'(case_stimulus[0][31:0]);
+    if (case_stimulus[0][63:32] !== FILE_TAG || case_expected[0][63:32] !== FILE_TAG)
+      fail($sformatf("tests/cases/%s.stim or .expect missing or unreadable", name));
+    else if (case_stimulus[0][31:0] !== case_expected[0][31:0] || cycles + rows > MAX_CYCLES)
+      fail($sformatf("tests/cases/%s: cycle counts %0d and %0d do not fit", name, case_stimulus[0][31:0],
+                     case_expected[0][31:0]));
+    else if (rows > 0 && case_stimulus[1][STIM_RST_N] !== 1'b0)
+      fail($sformatf("tests/cases/%s: first cycle not in reset", name));
+    for (int t = 1; t <= rows; t++) begin
+      stimulus[cycles + t] = case_stimulus[t];
+      expected[cycles + t] = case_expected[t];
+    end
+    cycles += rows;
+  endtask
+
   // rows before the first one count as reset
   function automatic logic [127:0] stimulus_row(input int cycle);
     if (cycle < 0)
@@ -270,16 +295,16 @@ module como_rbf_tb;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 7.142;
 
-    stimulus[0] = '0;
-    expected[0] = '0;
-    $readmemh({"tests/cases/", test_name, ".stim"}, stimulus);
-    $readmemh({"tests/cases/", test_name, ".expect"}, expected);
-    if (stimulus[0][63:32] !== FILE_TAG || expected[0][63:32] !== FILE_TAG)
-      fail($sformatf("tests/cases/%s.stim or .expect missing or unreadable", test_name));
-    else if (stimulus[0][31:0] !== expected[0][31:0] || stimulus[0][31:0] > MAX_CYCLES)
-      fail($sformatf("tests/cases/%s: cycle counts %0d and %0d do not fit", test_name, stimulus[0][31:0],
-                     expected[0][31:0]));
-    cycles = int'(stimulus[0][31:0]);
+    begin
+      int first;
+      first = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          load_case(test_name.substr(first, i - 1));
+          first = i + 1;
+        end
+      end
+    end
     for (int t = 0; t < MAX_CYCLES; t++)
       observed_ready[t] = 1'b0;
     $display("test %s: %0d cycles, clock period %0.3f ns", test_name, cycles, period_ns);
diff --git a/tb/runs.txt b/tb/runs.txt
index 9013342..199cb32 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,4 +9,4 @@
 +test=bs_gaps
 +test=memtest
 +test=recursion
-+test=masks_saturation
++test=masks_saturation,sat_halfband,sat_fir,sat_clear,full_scale
