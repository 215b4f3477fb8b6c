--- a/tb/tsa_tb.sv
+++ b/tb/tsa_tb.sv
@@ -129,6 +129,7 @@
   // case image and program state
   logic [63:0] image [0:IMAGE_WORDS-1];
   string test_name;
+  string case_folder;
   int pc;
   int step;
   int errors;
@@ -1116,7 +1117,8 @@
     clk_sample = clk_half - 0.05;
     pclk_sample = pclk_half - 0.05;
 
-    $readmemh({"tests/cases/", test_name, ".hex"}, image);
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
+    $readmemh({case_folder, "/", test_name, ".hex"}, image);
     if (image[0][63:32] != 32'h5453_4143) begin
       $display("BENCH FAIL: no case file for test %s", test_name);
       $finish;
