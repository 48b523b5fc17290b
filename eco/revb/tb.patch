--- a/tb/tb_dalhart_acq.sv
+++ b/tb/tb_dalhart_acq.sv
@@ -80,6 +80,7 @@
 
   string   test_list;
   string   test_name;
+  string   cases_dir;
   real     core_period_ns = 8.51;
   real     watchdog_ns = 5.0e6;
   realtime case_start = 0.0;
@@ -508,9 +509,9 @@
   task automatic load_case(input string name);
     test_name = name;
     for (int i = 0; i < CMD_WORDS; i++) cmd_mem[i] = '0;
-    $readmemh({"tests/cases/", test_name, "/cmd.hex"}, cmd_mem);
-    $readmemh({"tests/cases/", test_name, "/smp.hex"}, smp_mem);
-    $readmemh({"tests/cases/", test_name, "/rpt.hex"}, rpt_mem);
+    $readmemh({cases_dir, "/", test_name, "/cmd.hex"}, cmd_mem);
+    $readmemh({cases_dir, "/", test_name, "/smp.hex"}, smp_mem);
+    $readmemh({cases_dir, "/", test_name, "/rpt.hex"}, rpt_mem);
     if (cmd_mem[0][127:120] != OP_SETUP[7:0]) fail({"no test case for ", test_name});
     pc = 0;
     rpt_count = 0;
@@ -546,6 +547,7 @@
   initial begin
     string names [$];
     if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
+    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
     if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.51;
     split_list(test_list, names);
     load_case(names[0]);
