--- a/tb/lir_model.sv
+++ b/tb/lir_model.sv
@@ -76,6 +76,7 @@
     bit        attr_corrected;
     bit        attr_uncorrectable;
     bit        unknown;
+    bit        winner_dropped;
   } lir_result_t;
 
   typedef struct packed {
@@ -383,6 +384,11 @@
         end
       end
 
+      // An uncorrectable way of an applying profile forces a miss
+      result.winner_dropped = found && result.bank_uncorrectable;
+      if (result.bank_uncorrectable)
+        found = 1'b0;
+
       result.hit   = found;
       result.subif = found ? best_subif : default_subif;
 
