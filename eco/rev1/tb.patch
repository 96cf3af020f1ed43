--- a/tb/sas_ecm_tb.sv
+++ b/tb/sas_ecm_tb.sv
@@ -561,7 +561,7 @@
     end
     case (offset)
       REG_ID: begin
-        if (data[15:0] != 16'h5345 || data[31:24] != 0 || data[23:16] < 4 || data[23:16] > 16)
+        if (data[15:0] != 16'h5345 || data[31:24] != 8'h01 || data[23:16] < 4 || data[23:16] > 16)
           bench_fail($sformatf("ID read %h", data));
         else
           model.tracker_depth = data[23:16];
