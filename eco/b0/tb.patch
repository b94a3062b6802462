--- a/tb/tcs_tb.sv
+++ b/tb/tcs_tb.sv
@@ -6,7 +6,7 @@
   real    sclk_period = 1.25;
   real    fclk_period = 1.0;
   string  test = "workload";
-  string  revision = "A0";
+  string  revision = "B0";
   longint seed = 1;
   longint cycle_limit = 12000;
 
