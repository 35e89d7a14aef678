diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -11,6 +11,7 @@
 rtl/lir_desc_in.sv
 rtl/lir_bank_probe.sv
 rtl/lir_overflow_table.sv
+rtl/lir_error_miss.sv
 rtl/lir_merge.sv
 rtl/lir_attr_fetch.sv
 rtl/lir_result_out.sv
diff -ruN a/rtl/lir_error_miss.sv b/rtl/lir_error_miss.sv
--- a/rtl/lir_error_miss.sv
+++ b/rtl/lir_error_miss.sv
@@ -0,0 +1,21 @@
+// ----------------------------------------------------------------------------
+// lir_error_miss.sv    Candidate hits cleared by an uncorrectable way
+// ----------------------------------------------------------------------------
+
+module lir_error_miss
+  import lir_pkg::*;
+(
+  input  logic [PROFILES-1:0] bank_hit,
+  input  logic                overflow_hit,
+  input  logic [PROFILES-1:0] bank_uncorrectable,
+  output logic [PROFILES-1:0] kept_bank_hit,
+  output logic                kept_overflow_hit
+);
+
+  logic uncorrectable;
+
+  assign uncorrectable     = |bank_uncorrectable;
+  assign kept_bank_hit     = bank_hit & {PROFILES{!uncorrectable}};
+  assign kept_overflow_hit = overflow_hit & !uncorrectable;
+
+endmodule
diff -ruN a/rtl/lir_merge.sv b/rtl/lir_merge.sv
--- a/rtl/lir_merge.sv
+++ b/rtl/lir_merge.sv
@@ -82,14 +82,28 @@
     .gated_clk   (gather_clk)
   );
 
+  // An uncorrectable way of an applying profile makes the whole lookup a
+  // miss. The hits are cleared here rather than ahead of MERGE, which has
+  // little setup slack, and the miss takes DEFAULT_SUBIF in the merge cycle.
+  logic [PROFILES-1:0] kept_bank_hit;
+  logic                kept_overflow_hit;
+
+  lir_error_miss u_error_miss (
+    .bank_hit           (bank_hit),
+    .overflow_hit       (overflow_hit),
+    .bank_uncorrectable (bank_uncorrectable),
+    .kept_bank_hit      (kept_bank_hit),
+    .kept_overflow_hit  (kept_overflow_hit)
+  );
+
   always_ff @(posedge gather_clk) begin
     gather_handle        <= check_handle;
-    gather_bank_hit      <= bank_hit;
+    gather_bank_hit      <= kept_bank_hit;
     gather_bank_rank     <= bank_rank;
     gather_bank_subif    <= bank_subif;
     gather_uncorrectable <= bank_uncorrectable;
     gather_corrected     <= bank_corrected;
-    gather_overflow      <= '{hit:   overflow_hit,
+    gather_overflow      <= '{hit:   kept_overflow_hit,
                               rank:  overflow_rank,
                               home:  overflow_home,
                               subif: overflow_subif};
