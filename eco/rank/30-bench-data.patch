diff -ruN a/tb/riverside_csi_tb.sv b/tb/riverside_csi_tb.sv
--- a/tb/riverside_csi_tb.sv
+++ b/tb/riverside_csi_tb.sv
@@ -134,6 +134,7 @@
 
   // RUN SELECTION AND FILES
   string test_name;
+  string data_folder;
   int seed;
   int lanes;
   real core_period;
@@ -1056,6 +1057,9 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    // The patched copy is run from the project root too, with its own vectors
+    if (!$value$plusargs("data=%s", data_folder))
+      data_folder = "tests/cases/bench/";
     // The schedule checks follow the design's lane count, which the bench cannot read from the design
     if (!$value$plusargs("lanes=%d", lanes))
       lanes = 2;
@@ -1064,9 +1068,9 @@
     csi_schedule::lanes = lanes;
     for (int stream = 0; stream < 4; stream++)
       random_state[stream] = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 8) ^ 64'(stream + 1);
-    $readmemh("tests/cases/bench/channels.hex", pool);
-    $readmemh({"tests/cases/bench/", test_name, "_script.hex"}, script);
-    $readmemh({"tests/cases/bench/", test_name, "_expect.hex"}, expect_table);
+    $readmemh({data_folder, "channels.hex"}, pool);
+    $readmemh({data_folder, test_name, "_script.hex"}, script);
+    $readmemh({data_folder, test_name, "_expect.hex"}, expect_table);
     for (int index = 0; index < SCRIPT_SIZE; index++) begin
       if (script[index][95:88] == OP_END) begin
         expect_total = int'(script[index][31:0]);
