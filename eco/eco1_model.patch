--- a/tb/lir_model.sv
+++ b/tb/lir_model.sv
@@ -70,6 +70,7 @@
     bit        attr_corrected;
     bit        attr_uncorrectable;
     bit        unknown;
+    bit        winner_dropped;
   } lir_result_t;
 
   typedef struct packed {
@@ -377,6 +378,11 @@
         end
       end
 
+      // An uncorrectable way of an applying profile forces a miss
+      result.winner_dropped = found && result.bank_uncorrectable;
+      if (result.bank_uncorrectable)
+        found = 1'b0;
+
       result.hit   = found;
       result.subif = found ? best_subif : default_subif;
 
