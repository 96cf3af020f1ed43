--- a/rtl/sas_ecm_regfile.v
+++ b/rtl/sas_ecm_regfile.v
@@ -174,7 +174,7 @@
   assign depth = TRACKER_DEPTH;
 
   assign read_data = {32{ack_q}} & (
-    ({32{id_select}} & {8'h20, depth, 16'h5345}) |
+    ({32{id_select}} & {8'h21, depth, 16'h5345}) |
     ({32{enable_select}} & {16'h0000, enable_q}) |
     ({32{timeout_select}} & {16'h0000, timeout_q}) |
     ({32{prescale_select}} & {24'h000000, prescale_q}) |
