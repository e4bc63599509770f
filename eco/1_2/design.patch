diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
index dfeeb9d..932d1aa 100644
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -171,7 +171,8 @@ module apb_registers (
     end
   end
 
-  // Judge the refresh threshold on the edge that loads PAGE_STATUS
+  // Judge the refresh on the edge that loads PAGE_STATUS: a correctable page asks when its corrections reach
+  // the threshold or when any of its rows failed row decoding, while the threshold is not 0
   assign page_corrections = 12'(result_data[5:0]) + 12'(result_data[10:6]) + 12'(result_data[14:11])
                           + 12'(result_data[26:16]);
 
@@ -180,7 +181,7 @@ module apb_registers (
       refresh_due <= 1'b0;
     end else if (result_event) begin
       refresh_due <= (refresh_threshold != '0) && !result_data[15]
-                   && (page_corrections >= 12'(refresh_threshold));
+                   && ((page_corrections >= 12'(refresh_threshold)) || (result_data[35:27] != '0));
     end
   end
 
