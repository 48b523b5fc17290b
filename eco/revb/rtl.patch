--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -80,7 +80,7 @@
 
   always @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
-      smp_thresh <= 4'd4;
+      smp_thresh <= 4'd3;
       det_lo     <= 16'h0000;
       det_hi     <= 16'h0010;
     end else if (wr_valid & wr_global) begin
@@ -339,7 +339,7 @@
 
   always @(*) begin
     case (rd_addr[3:0])
-      4'h0:    global_value = 16'hDA1C;
+      4'h0:    global_value = 16'hDA1D;
       4'h2:    global_value = status;
       4'h3:    global_value = seg_count;
       4'h4:    global_value = sweep_len;
