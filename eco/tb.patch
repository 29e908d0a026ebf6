--- a/tb/swag_slice_tb.sv
+++ b/tb/swag_slice_tb.sv
@@ -63,8 +63,16 @@
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
-  // case files
+  // case files, read from the tree that holds this bench, so that a patched copy of the
+  // project reads the cases written for its own revision
+  function automatic string source_tree(input string path);
+    string bench = "tb/swag_slice_tb.sv";
+    int length = path.len() - bench.len();
+    return length > 0 ? path.substr(0, length - 1) : "";
+  endfunction
+
   string test_name = "workload";
+  string case_folder;
   logic [71:0] stimulus [STIMULUS_DEPTH];
   logic [127:0] expected_records [RECORD_DEPTH];
   logic [127:0] expected_spills [SPILL_DEPTH];
@@ -86,6 +94,7 @@
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    case_folder = {source_tree(`__FILE__), "tests/cases/slice/"};
     void'($value$plusargs("result_every=%d", result_every));
     void'($value$plusargs("spill_every=%d", spill_every));
     void'($value$plusargs("result_percent=%d", result_percent));
@@ -99,9 +108,9 @@
     for (int i = 0; i < STIMULUS_DEPTH; i++) stimulus[i] = '0;
     for (int i = 0; i < RECORD_DEPTH; i++) expected_records[i] = '0;
     for (int i = 0; i < SPILL_DEPTH; i++) expected_spills[i] = '0;
-    $readmemh({"tests/cases/slice/", test_name, "_stimulus.hex"}, stimulus);
-    $readmemh({"tests/cases/slice/", test_name, "_records.hex"}, expected_records);
-    $readmemh({"tests/cases/slice/", test_name, "_spills.hex"}, expected_spills);
+    $readmemh({case_folder, test_name, "_stimulus.hex"}, stimulus);
+    $readmemh({case_folder, test_name, "_records.hex"}, expected_records);
+    $readmemh({case_folder, test_name, "_spills.hex"}, expected_spills);
 
     // the first word of every file holds its entry count
     stimulus_count = int'(stimulus[0]);
