--- a/tb/segrel_lir_tb.sv
+++ b/tb/segrel_lir_tb.sv
@@ -164,6 +164,19 @@
   realtime    ring_stretch         = 0;
 
   // ==========================================================================
+  // Forced misses
+  // ==========================================================================
+
+  // Cases of the eco_miss run, judged at the ports without an error, and
+  // results with res_error bit 0 in every run
+  int         forced_cases [20];
+  string      forced_case_name [20];
+  longint     bank_error_results   = 0;
+  longint     dropped_results      = 0;
+  int         forced_resets        = 0;
+  int         error_limit          = 12;
+
+  // ==========================================================================
   // Counter bounds
   // ==========================================================================
 
@@ -191,6 +204,7 @@
     lir_desc_t desc;
     int        state;
     bit        matched;
+    bit        failed;
     bit        idle;
   } core_slot_t;
 
@@ -315,6 +329,25 @@
   int        absent_refused   = 0;
   int        next_subif = 16;
 
+  // Subinterfaces of the eco_miss run
+  localparam bit [9:0] MISS_DEFAULT     = 10'h3F0;
+  localparam bit [9:0] MISS_NEW_DEFAULT = 10'h2A0;
+  localparam bit [9:0] MISS_ENTRY_LOW   = 10'h240;
+  localparam bit [9:0] MISS_ENTRY_HIGH  = 10'h290;
+  localparam bit [9:0] MISS_ENTRY_TIE   = 10'h2C1;
+  localparam bit [9:0] MISS_BAD_RECORD  = 10'h213;
+
+  bit [56:0] miss_profile [PROFILES];
+
+  // Subinterface of the rules of profile p in the eco_miss run
+  function automatic bit [9:0] miss_subif(int p);
+    case (p)
+      0:       return 10'h211;
+      1:       return 10'h251;
+      default: return 10'h200 + 10'(17 * p);
+    endcase
+  endfunction
+
   // Homes 0 to 5 of an overflow entry, whatever the profile count, and 7
   localparam int OVERFLOW_HOMES = 6;
 
@@ -429,7 +462,7 @@
     function automatic void fail(string message);
       error_count++;
       $display("ERROR %0.2f ns [%s]: %s", $realtime, test_name, message);
-      if (error_count >= 12)
+      if (error_count >= error_limit)
         end_run();
     endfunction
 
@@ -448,6 +481,25 @@
         fail("no core reset was judged with the pin falling close to the first edge");
     endfunction
 
+    // Results with res_error bit 0 in every run, and the cases of eco_miss,
+    // which fails when one of them was never judged
+    function automatic void report_forced_misses();
+      $display("FORCED results %0d with res_error bit 0, %0d of them with a winner dropped", bank_error_results,
+               dropped_results);
+      if (test_name != "eco_miss")
+        return;
+      $display("FORCED core_reset %0d resets with forced misses at edges 1 to 3", forced_resets);
+      for (int i = 1; i < 20; i++) begin
+        if (forced_case_name[i] == "")
+          continue;
+        $display("FORCED case %0d %0d judged, %s", i, forced_cases[i], forced_case_name[i]);
+        if (forced_cases[i] == 0)
+          fail($sformatf("case %0d (%s) was never judged", i, forced_case_name[i]));
+      end
+      if (bank_error_results == 0 || dropped_results == 0)
+        fail("no result with res_error bit 0 and a dropped winner was judged");
+    endfunction
+
     // Bank or profile that the standard table has and the profile count lacks
     function automatic bit names_absent_profile(bit [31:0] command);
       if (command[1:0] == TARGET_BANK)
@@ -698,6 +750,7 @@
           text = {text, " or "};
         if (use_new)
           text = {text, result_text(expected_new.hit, expected_new.subif, expected_new.attr, expected_new.error)};
+        core_slots[k & 63].failed = 1'b1;
         if (pending_active && subif_exact)
           text = {text, subif_text(s.cycle)};
         else if (pending_active)
@@ -709,6 +762,8 @@
 
       if (pending_active && subif_exact && !results_same(expected_old, expected_new))
         judge_subif_edge(s.cycle);
+      if (match_old ? expected_old.winner_dropped : expected_new.winner_dropped)
+        dropped_results++;
 
       if ((match_old ? order_old : order_new) >= 0) begin
         order_judged[match_old ? order_old : order_new]++;
@@ -768,6 +823,8 @@
                        result_text(seen_res_hit, seen_res_subif, seen_res_attr, seen_res_error)));
       if (scan_en === 1'b0 && seen_scan_out !== '0)
         fail($sformatf("scan_out=%03h while scan_en is low", seen_scan_out));
+      if (seen_res_valid === 1'b1 && seen_res_error[0] === 1'b1)
+        bank_error_results++;
 
       k     = c - LATENCY;
       state = SLOT_IDLE;
@@ -862,6 +919,7 @@
       core_slots[c & 63].desc    = d;
       core_slots[c & 63].state   = SLOT_UNJUDGED;
       core_slots[c & 63].matched = 1'b0;
+      core_slots[c & 63].failed  = 1'b0;
 
       drive_desc_valid = present;
       drive_desc       = d;
@@ -1258,6 +1316,18 @@
     // Core reset bookkeeping
     // ------------------------------------------------------------------------
 
+    // Results at edges 1 to 3 after the pin fell all forced misses
+    function automatic bit reset_edges_forced();
+      longint j;
+      for (int edge_number = 1; edge_number <= RESET_LAST_EDGE; edge_number++) begin
+        j = core_fall_edge - LATENCY + edge_number - 1;
+        if (j < 0 || core_slots[j & 63].cycle != j || !core_slots[j & 63].matched || core_slots[j & 63].failed ||
+            !model.lookup(core_slots[j & 63].desc).winner_dropped)
+          return 1'b0;
+      end
+      return 1'b1;
+    endfunction
+
     // Called three edges after the pin fell, once the results in flight are judged
     function automatic void core_reset_seen();
       bit [1:0] target;
@@ -1266,6 +1336,8 @@
         resets_judged++;
         if (reset_close)
           resets_close_judged++;
+        if (reset_edges_forced())
+          forced_resets++;
       end
       reset_due = '0;
       subif_exact = 1'b0;
@@ -2376,12 +2448,12 @@
       send_frames('{f, f});
       check_counters();
 
-      // Double error in way 1 while way 0 hits
+      // Double error in way 1 beside the rule in way 0, which makes a miss
       current = model.bank[2][row];
       current[64 + 3]  ^= 1'b1;
       current[64 + 20] ^= 1'b1;
       write_row(2, row, current[63:0], current[127:64], 1'b1);
-      expect_lookup(f, 1'b1, 10'd960, "way 0 hits beside an uncorrectable way 1");
+      expect_lookup(f, 1'b0, 10'd1000, "way 0 matches beside an uncorrectable way 1");
       read_table(TARGET_BANK, 2, row, 1'b0);
 
       // Double error in the hitting way
@@ -2446,6 +2518,17 @@
       check_counters();
     endtask
 
+    function automatic bit row_uncorrectable(bit [127:0] contents);
+      bit [56:0]    data;
+      ecc_outcome_e outcome;
+      for (int w = 0; w < 2; w++) begin
+        secded_decode(contents[64*w +: 64], 57, data, outcome);
+        if (outcome == ECC_UNCORRECTABLE)
+          return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
     // Every single error position in both ways of every probe, then in a
     // record, with lookups running; a few double errors in each
     task automatic ecc_position_sweep();
@@ -2462,6 +2545,18 @@
         word = profile_word(MASK_ALL, 2'b00, 2'b00, 4'(p), 2'(p % 4), 1'b1);
         program_profile(p, word, frames);
       end
+
+      // A row of an earlier step under another profile can hold an
+      // uncorrectable way, which would turn every lookup of a probe into a
+      // miss. Those rows are cleared.
+      for (int p = 0; p < PROFILES; p++)
+        for (int q = 0; q < PROFILES; q++) begin
+          row = model.row_of(q, frames[p]);
+          if (q != p && model.bank_known[q][row] && row_uncorrectable(model.bank[q][row])) begin
+            note($sformatf("row %0d of bank %0d cleared for the frame of probe %0d", row, q, p));
+            write_row(q, row, '0, '0);
+          end
+        end
       for (int n = 0; n < OVERFLOW_ENTRIES; n++)
         if (model.overflow[n][113])
           write_overflow(n, '0);
@@ -3809,6 +3904,871 @@
       check_counters();
     endtask
 
+    // ------------------------------------------------------------------------
+    // Run: eco_miss
+    // ------------------------------------------------------------------------
+
+    lir_desc_t  miss_frames [$];
+    int         miss_port = 16;
+    int         saved_bank [$];
+    int         saved_index [$];
+    bit [127:0] saved_row [$];
+    int         damaged_row;
+
+    function automatic bit [55:0] miss_attributes(bit [9:0] subif);
+      return {16'hEC01, 30'b0, subif};
+    endfunction
+
+    // Two stored bits inverted, which no decoder corrects
+    function automatic bit [63:0] double_error(bit [63:0] word, int width);
+      int first;
+      int second;
+      first  = random_below(width);
+      second = (first + 1 + random_below(width - 1)) % width;
+      return word ^ (64'd1 << first) ^ (64'd1 << second);
+    endfunction
+
+    function automatic bit [63:0] bad_entry();
+      return double_error(bank_entry(46'(random64()), 1'(random_below(2)), 10'(random32())), 64);
+    endfunction
+
+    function automatic bit [63:0] rule_entry(int p, lir_desc_t f, bit [9:0] subif);
+      return bank_entry(build_key(f) & miss_profile[p][45:0], 1'b1, subif);
+    endfunction
+
+    // New frame whose row differs from that of every earlier frame of the
+    // run under every profile whose tag test both pass, so that a damaged
+    // row reaches only its own frame
+    task automatic miss_frame(output lir_desc_t f, input bit [1:0] tags = 2'b01);
+      lir_desc_t single [$];
+      bit        shared;
+      for (int tries = 0; tries < 1000; tries++) begin
+        f = make_frame(6'(miss_port), 12'(random32()), 12'(random32()), tags, 16'(random32()));
+        shared = 1'b0;
+        foreach (miss_frames[i])
+          for (int p = 0; p < PROFILES; p++)
+            if ((tags & miss_profile[p][47:46]) == miss_profile[p][49:48] &&
+                (miss_frames[i].tag_present & miss_profile[p][47:46]) == miss_profile[p][49:48] &&
+                word_row(miss_profile[p], f) == word_row(miss_profile[p], miss_frames[i]))
+              shared = 1'b1;
+        if (!shared)
+          break;
+      end
+      if (shared)
+        fail("testbench error: no frame found with rows of its own");
+      miss_port++;
+      miss_frames.push_back(f);
+      single.push_back(f);
+      cover_frames(single);
+    endtask
+
+    // Rows are written raw and restored at the end of each case
+    task automatic change_row(int p, int row, bit [63:0] way0, bit [63:0] way1);
+      saved_bank.push_back(p);
+      saved_index.push_back(row);
+      saved_row.push_back(model.bank_known[p][row] ? model.bank[p][row] : '0);
+      write_row(p, row, way0, way1, 1'b1);
+    endtask
+
+    task automatic restore_rows(int keep = 0);
+      bit [127:0] contents;
+      while (saved_row.size() > keep) begin
+        contents = saved_row.pop_back();
+        write_row(saved_bank.pop_back(), saved_index.pop_back(), contents[63:0], contents[127:64], 1'b1);
+      end
+    endtask
+
+    // Rule of the frame in a random way of its row, the other way kept
+    task automatic set_rule(int p, lir_desc_t f, bit [9:0] subif, output int way);
+      bit [127:0] current;
+      int         row;
+      row     = model.row_of(p, f);
+      current = model.bank_known[p][row] ? model.bank[p][row] : '0;
+      way     = random_below(2);
+      current[64*way +: 64] = rule_entry(p, f, subif);
+      change_row(p, row, current[63:0], current[127:64]);
+    endtask
+
+    // Uncorrectable entry in a way of the frame's row that holds no rule of
+    // the frame
+    task automatic set_damage(int p, lir_desc_t f);
+      bit [127:0] current;
+      int         row;
+      int         way;
+      row     = model.row_of(p, f);
+      current = model.bank_known[p][row] ? model.bank[p][row] : '0;
+      way     = random_below(2);
+      if (current[64*way +: 64] == rule_entry(p, f, current[64*way + 47 +: 10]))
+        way = 1 - way;
+      current[64*way +: 64] = bad_entry();
+      change_row(p, row, current[63:0], current[127:64]);
+    endtask
+
+    // Lookup stated in full by the test, sent alone and judged at the ports
+    task automatic expect_case(int number, lir_desc_t f, bit hit, bit [9:0] subif, bit [1:0] error,
+                               bit [55:0] attributes, string what);
+      lir_result_t r;
+      int          errors;
+      longint      results;
+      wait_ring_idle();
+      r = model.lookup(f);
+      if (r.hit != hit || r.subif != subif || r.error != error || r.attr != attributes) begin
+        fail($sformatf("case %0d, %s: model gives %s, test expects %s", number, what,
+                       result_text(r.hit, r.subif, r.attr, r.error), result_text(hit, subif, attributes, error)));
+        return;
+      end
+      errors  = error_count;
+      results = results_seen;
+      directed_queue.push_back(f);
+      drain();
+      if (error_count == errors && results_seen == results + 1)
+        forced_cases[number]++;
+    endtask
+
+    function automatic void expect_forced(int number, lir_desc_t f, string what);
+      lir_result_t r;
+      r = model.lookup(f);
+      if (r.hit || r.subif != model.default_subif || r.error[0] != 1'b1 || !r.winner_dropped)
+        fail($sformatf("case %0d, %s: model gives %s, test expects a forced miss", number, what,
+                       result_text(r.hit, r.subif, r.attr, r.error)));
+    endfunction
+
+    task automatic expect_forced_miss(int number, lir_desc_t f, string what);
+      expect_case(number, f, 1'b0, model.default_subif, 2'b01, miss_attributes(model.default_subif), what);
+    endtask
+
+    // Frames sent back to back and judged at the ports
+    task automatic send_case(int number, lir_desc_t frames [$]);
+      int     errors;
+      longint results;
+      wait_ring_idle();
+      errors  = error_count;
+      results = results_seen;
+      foreach (frames[i])
+        directed_queue.push_back(frames[i]);
+      drain();
+      if (error_count == errors && results_seen == results + frames.size())
+        forced_cases[number]++;
+    endtask
+
+    // Counters as the test states them, read with no traffic
+    task automatic expect_counters(int number, bit [31:0] bank_corrected, bit [31:0] bank_uncorrectable,
+                                   bit [31:0] attr_corrected, bit [31:0] attr_uncorrectable);
+      bit [31:0] expected [4];
+      bit [31:0] value;
+      expected = '{bank_corrected, bank_uncorrectable, attr_corrected, attr_uncorrectable};
+      drain();
+      for (int i = 0; i < 4; i++) begin
+        reg_read(16'(ADDR_BANK_CORRECTED + i), value);
+        if (value != expected[i])
+          fail($sformatf("case %0d: counter %04h reads %0d, test expects %0d", number, ADDR_BANK_CORRECTED + i,
+                         value, expected[i]));
+      end
+    endtask
+
+    // Frame pool rebuilt in place, since the driver reads it in another process
+    task automatic set_pool(lir_desc_t frames [$]);
+      frame_pool.delete();
+      foreach (frames[i])
+        frame_pool.push_back(frames[i]);
+    endtask
+
+    // Profiles of the run, with random polynomials and random rules of the pool
+    task automatic program_miss_profiles();
+      bit        placed;
+      lir_desc_t f;
+      miss_profile[0] = profile_word(MASK_PORT | MASK_ETHER, 2'b00, 2'b00, 4'd3, 2'(random_below(4)), 1'b1);
+      miss_profile[1] = profile_word(MASK_PORT | MASK_INNER, 2'b00, 2'b00, 4'd5, 2'(random_below(4)), 1'b1);
+      miss_profile[2] = profile_word(MASK_PORT, 2'b00, 2'b00, 4'd1, 2'(random_below(4)), 1'b1);
+      miss_profile[3] = profile_word(MASK_PORT | MASK_OUTER, 2'b10, 2'b10, 4'd3, 2'(random_below(4)), 1'b1);
+
+      // The cases use profiles 0 to 3 and the highest. Profiles above 3 match
+      // the whole key at a rank below those of profiles 0 to 3.
+      for (int p = 4; p < PROFILES; p++)
+        miss_profile[p] = profile_word(MASK_ALL, 2'b00, 2'b00, 4'd7, 2'(random_below(4)), 1'b1);
+      for (int p = 0; p < PROFILES; p++)
+        program_profile(p, miss_profile[p], frame_pool);
+      for (int p = 0; p < PROFILES; p++) begin
+        if (!miss_profile[p][56])
+          continue;
+        for (int r = 0; r < 3; r++) begin
+          f = pick_frame_for(miss_profile[p]);
+          add_rule(p, f, 10'(next_subif), placed);
+          if (placed)
+            next_subif++;
+        end
+      end
+    endtask
+
+    task automatic test_eco_miss();
+      bit [9:0] subifs [$];
+
+      forced_case_name[1]  = "uncorrectable way beside a hitting way of its profile";
+      forced_case_name[2]  = "uncorrectable way beside a winning overflow entry";
+      forced_case_name[3]  = "uncorrectable way beside a winning bank of another profile";
+      forced_case_name[4]  = "uncorrectable way in a profile that does not apply";
+      forced_case_name[5]  = "single errors";
+      forced_case_name[6]  = "DEFAULT_SUBIF writes judged at C8 and C9 under forced misses";
+      forced_case_name[7]  = "row write in the idle slot between two lookups of the row";
+      forced_case_name[8]  = "core reset under forced misses";
+      forced_case_name[9]  = "read of an uncorrectable row in an idle slot";
+      forced_case_name[10] = "every bank and an overflow entry hitting";
+      forced_case_name[11] = "forced misses back to back with hits";
+      forced_case_name[12] = "DEFAULT_SUBIF record with errors";
+      forced_case_name[13] = "uncorrectable record of a hit";
+      forced_case_name[14] = "BANK_UNCORRECTABLE counts lookups";
+      forced_case_name[15] = "uncorrectable way that is not valid";
+      forced_case_name[16] = "row read, edit of way 1 and write back";
+      forced_case_name[19] = "uncorrectable way in the highest profile";
+
+      configure(6'b111111, 24, 3, 1'b0);
+      program_miss_profiles();
+      subifs = '{10'd0, MISS_DEFAULT, MISS_NEW_DEFAULT, MISS_ENTRY_LOW, MISS_ENTRY_HIGH, MISS_ENTRY_TIE,
+                 MISS_BAD_RECORD, miss_subif(1) ^ 10'h003};
+      for (int p = 0; p < PROFILES; p++)
+        subifs.push_back(miss_subif(p));
+      foreach (subifs[i])
+        write_record(subifs[i], record_word(miss_attributes(subifs[i])));
+      reg_write(ADDR_DEFAULT_SUBIF, 32'(MISS_DEFAULT));
+
+      miss_same_profile();
+      miss_overflow();
+      miss_other_profile();
+      miss_not_applying();
+      miss_single_errors();
+      miss_records();
+      miss_counting();
+      miss_all_candidates();
+      miss_invalid_way();
+      miss_read_back();
+      miss_back_to_back();
+      miss_row_write();
+      miss_idle_read();
+      miss_random_errors();
+      miss_default_sweep();
+      miss_core_reset();
+    endtask
+
+    // Case 1, and the old hit as a control before the damage
+    task automatic miss_same_profile();
+      lir_desc_t  f;
+      bit [63:0]  rule;
+      bit [127:0] current;
+      int         row;
+
+      miss_frame(f);
+      rule    = rule_entry(1, f, miss_subif(1));
+      row     = model.row_of(1, f);
+      current = model.bank[1][row];
+      if (current[63:0] == rule)
+        current[63:0] = '0;
+      change_row(1, row, current[63:0], rule);
+      expect_case(0, f, 1'b1, miss_subif(1), 2'b00, miss_attributes(miss_subif(1)), "control of case 1");
+      clear_counters();
+      change_row(1, row, bad_entry(), rule);
+      expect_forced(1, f, "way 0 uncorrectable, way 1 hits");
+      expect_forced_miss(1, f, "way 0 uncorrectable, way 1 hits");
+      change_row(1, row, bad_entry(), bad_entry());
+      expect_forced_miss(1, f, "both ways uncorrectable");
+      change_row(1, row, rule, bad_entry());
+      expect_forced(1, f, "way 0 hits, way 1 uncorrectable");
+      expect_forced_miss(1, f, "way 0 hits, way 1 uncorrectable");
+      expect_counters(1, 0, 3, 0, 0);
+      restore_rows();
+    endtask
+
+    // Case 2 with entries of rank 2, rank 9, and rank 5 with home 1
+    task automatic miss_overflow();
+      lir_desc_t f;
+      bit [45:0] key;
+
+      miss_frame(f);
+      key = build_key(f);
+      write_overflow(4, overflow_word(key, MASK_ALL, 2'b00, 2'b00, 4'd2, 3'd7, MISS_ENTRY_LOW, 1'b1));
+      expect_case(0, f, 1'b1, MISS_ENTRY_LOW, 2'b00, miss_attributes(MISS_ENTRY_LOW), "control of case 2");
+      set_damage(1, f);
+      expect_forced(2, f, "entry of rank 2");
+      expect_forced_miss(2, f, "entry of rank 2");
+      write_overflow(4, '0);
+      write_overflow(9, overflow_word(key, MASK_ALL, 2'b00, 2'b00, 4'd9, 3'd7, MISS_ENTRY_HIGH, 1'b1));
+      expect_forced_miss(2, f, "entry of rank 9");
+      write_overflow(9, overflow_word(key, MASK_ALL, 2'b00, 2'b00, 4'd5, 3'd1, MISS_ENTRY_TIE, 1'b1));
+      expect_forced_miss(2, f, "entry of rank 5 and home 1");
+      restore_rows();
+      expect_case(0, f, 1'b1, MISS_ENTRY_TIE, 2'b00, miss_attributes(MISS_ENTRY_TIE), "control after case 2");
+      write_overflow(9, '0);
+    endtask
+
+    // Case 3: profile 0 hits, and profiles 1 (rank 5), 2 (rank 1) and 3
+    // (rank 3, home 3) in turn hold the uncorrectable way. The frame has
+    // both tags, so that profile 3 applies.
+    task automatic miss_other_profile();
+      lir_desc_t f;
+      int        way;
+      int        damaged [3];
+
+      miss_frame(f, 2'b11);
+      set_rule(0, f, miss_subif(0), way);
+      expect_case(0, f, 1'b1, miss_subif(0), 2'b00, miss_attributes(miss_subif(0)), "control of case 3");
+      clear_counters();
+      damaged = '{1, 2, 3};
+      foreach (damaged[i]) begin
+        set_damage(damaged[i], f);
+        expect_forced(3, f, $sformatf("profile %0d uncorrectable", damaged[i]));
+        expect_forced_miss(3, f, $sformatf("profile %0d uncorrectable", damaged[i]));
+        restore_rows(1);
+      end
+      expect_counters(3, 0, 3, 0, 0);
+      expect_case(0, f, 1'b1, miss_subif(0), 2'b00, miss_attributes(miss_subif(0)), "control after case 3");
+      restore_rows();
+    endtask
+
+    // Case 4: profile 3 without the outer tag, profile 2 disabled, and
+    // profile 1 disabled between two lookups of its damaged row. A probe
+    // that does not apply keeps the row that it read last, so the same key
+    // with both tags reads the damaged row of profile 3 just ahead.
+    task automatic miss_not_applying();
+      lir_desc_t f;
+      lir_desc_t g;
+      int        way;
+      bit [56:0] word;
+
+      miss_frame(f);
+      set_rule(0, f, miss_subif(0), way);
+      clear_counters();
+      set_damage(3, f);
+      expect_case(4, f, 1'b1, miss_subif(0), 2'b00, miss_attributes(miss_subif(0)), "profile 3 needs the outer tag");
+      word = miss_profile[2];
+      word[56] = 1'b0;
+      write_profile(2, word);
+      set_damage(2, f);
+      expect_case(4, f, 1'b1, miss_subif(0), 2'b00, miss_attributes(miss_subif(0)), "profile 2 disabled");
+      expect_counters(4, 0, 0, 0, 0);
+      g = f;
+      g.tag_present = 2'b11;
+      g.outer_vid   = '0;
+      expect_forced(4, g, "both tags, profile 3 uncorrectable");
+      send_case(4, '{g, f});
+      set_damage(1, f);
+      expect_forced_miss(4, f, "profile 1 enabled");
+      word = miss_profile[1];
+      word[56] = 1'b0;
+      write_profile(1, word);
+      expect_case(4, f, 1'b1, miss_subif(0), 2'b00, miss_attributes(miss_subif(0)), "profile 1 disabled");
+      write_profile(1, miss_profile[1]);
+      expect_forced_miss(4, f, "profile 1 enabled again");
+      expect_counters(4, 0, 3, 0, 0);
+      restore_rows();
+      write_profile(2, miss_profile[2]);
+    endtask
+
+    // Case 5: key bit 12 corrected, then beside an uncorrectable way, then
+    // check bit 6 alone
+    task automatic miss_single_errors();
+      lir_desc_t  f;
+      int         way;
+      int         row;
+      bit [127:0] current;
+
+      miss_frame(f);
+      set_rule(0, f, miss_subif(0), way);
+      row     = model.row_of(0, f);
+      current = model.bank[0][row];
+      current[64*way + 12] ^= 1'b1;
+      change_row(0, row, current[63:0], current[127:64]);
+      clear_counters();
+      expect_case(5, f, 1'b1, miss_subif(0), 2'b00, miss_attributes(miss_subif(0)), "key bit 12 corrected");
+      expect_counters(5, 1, 0, 0, 0);
+      clear_counters();
+      set_damage(1, f);
+      expect_forced(5, f, "key bit 12 corrected beside profile 1 uncorrectable");
+      expect_forced_miss(5, f, "key bit 12 corrected beside profile 1 uncorrectable");
+      expect_counters(5, 1, 1, 0, 0);
+      restore_rows(1);
+      current[64*way + 12] ^= 1'b1;
+      current[64*way + 63] ^= 1'b1;
+      change_row(0, row, current[63:0], current[127:64]);
+      clear_counters();
+      expect_case(5, f, 1'b1, miss_subif(0), 2'b00, miss_attributes(miss_subif(0)), "check bit 6 corrected");
+      expect_counters(5, 1, 0, 0, 0);
+      restore_rows();
+    endtask
+
+    // Case 12 on the DEFAULT_SUBIF record, then case 13, a hit whose record
+    // is uncorrectable
+    task automatic miss_records();
+      lir_desc_t f;
+      lir_desc_t g;
+      int        way;
+      bit [63:0] record;
+      bit [63:0] damaged;
+
+      miss_frame(f);
+      set_rule(0, f, miss_subif(0), way);
+      set_damage(1, f);
+      record  = model.record[MISS_DEFAULT];
+      damaged = double_error(record, 63);
+      write_record(MISS_DEFAULT, damaged, 1'b1);
+      clear_counters();
+      expect_case(12, f, 1'b0, MISS_DEFAULT, 2'b11, damaged[55:0], "record with two errors");
+      expect_counters(12, 0, 1, 0, 1);
+      damaged = record ^ (64'd1 << random_below(63));
+      write_record(MISS_DEFAULT, damaged, 1'b1);
+      clear_counters();
+      expect_case(12, f, 1'b0, MISS_DEFAULT, 2'b01, miss_attributes(MISS_DEFAULT), "record with one error");
+      expect_counters(12, 0, 1, 1, 0);
+      write_record(MISS_DEFAULT, record);
+      restore_rows();
+
+      miss_frame(g);
+      set_rule(0, g, MISS_BAD_RECORD, way);
+      record  = model.record[MISS_BAD_RECORD];
+      damaged = double_error(record, 63);
+      write_record(MISS_BAD_RECORD, damaged, 1'b1);
+      clear_counters();
+      expect_case(13, g, 1'b1, MISS_BAD_RECORD, 2'b10, damaged[55:0], "hit with its record uncorrectable");
+      expect_counters(13, 0, 0, 0, 1);
+      write_record(MISS_BAD_RECORD, record);
+      restore_rows();
+    endtask
+
+    // Case 14: uncorrectable ways in both ways of profile 1 and in profile 2
+    // count one lookup. A clear under a stream of them is judged within the
+    // bounds of the counter rule.
+    task automatic miss_counting();
+      lir_desc_t f;
+      lir_desc_t frames [$];
+      lir_desc_t saved_pool [$];
+      int        way;
+
+      miss_frame(f);
+      set_rule(0, f, miss_subif(0), way);
+      change_row(1, model.row_of(1, f), bad_entry(), bad_entry());
+      set_damage(2, f);
+      clear_counters();
+      expect_forced(14, f, "three uncorrectable ways in two profiles");
+      expect_forced_miss(14, f, "three uncorrectable ways in two profiles");
+      expect_counters(14, 0, 1, 0, 0);
+      frames = '{f, f, f, f, f};
+      send_case(14, frames);
+      expect_counters(14, 0, 6, 0, 0);
+
+      saved_pool = frame_pool;
+      set_pool(frames);
+      traffic_percent = 100;
+      wait_core(100);
+      reg_check(ADDR_BANK_UNCORRECTABLE);
+      reg_write(ADDR_BANK_UNCORRECTABLE, 32'h0);
+      reg_check(ADDR_BANK_UNCORRECTABLE);
+      wait_core(100);
+      drain();
+      check_counters();
+      set_pool(saved_pool);
+      restore_rows();
+    endtask
+
+    // Cases 10 and 19: a frame with both tags and a rule in every bank and
+    // in entry 4, so that profile 2 wins, then an uncorrectable way beside
+    // the rule of profile 1 and of the highest profile
+    task automatic miss_all_candidates();
+      lir_desc_t h;
+      int        way;
+      int        kept;
+
+      miss_frame(h, 2'b11);
+      for (int p = 0; p < PROFILES; p++)
+        set_rule(p, h, miss_subif(p), way);
+      write_overflow(4, overflow_word(build_key(h), MASK_ALL, 2'b00, 2'b00, 4'd2, 3'd7, MISS_ENTRY_LOW, 1'b1));
+      expect_case(0, h, 1'b1, miss_subif(2), 2'b00, miss_attributes(miss_subif(2)), "control of case 10");
+      kept = saved_row.size();
+      set_damage(1, h);
+      expect_forced(10, h, "profile 1 uncorrectable beside its rule");
+      expect_forced_miss(10, h, "profile 1 uncorrectable beside its rule");
+      restore_rows(kept);
+      set_damage(PROFILES - 1, h);
+      expect_forced(19, h, $sformatf("profile %0d uncorrectable beside its rule", PROFILES - 1));
+      expect_forced_miss(19, h, $sformatf("profile %0d uncorrectable beside its rule", PROFILES - 1));
+      restore_rows(kept);
+      expect_case(0, h, 1'b1, miss_subif(2), 2'b00, miss_attributes(miss_subif(2)), "control after case 10");
+      write_overflow(4, '0);
+      restore_rows();
+    endtask
+
+    // Case 15: a way that is not valid but uncorrectable, beside a key that
+    // only entry 4 matches
+    task automatic miss_invalid_way();
+      lir_desc_t  f;
+      bit [127:0] current;
+      int         row;
+      int         way;
+
+      miss_frame(f);
+      write_overflow(4, overflow_word(build_key(f), MASK_ALL, 2'b00, 2'b00, 4'd2, 3'd7, MISS_ENTRY_LOW, 1'b1));
+      expect_case(0, f, 1'b1, MISS_ENTRY_LOW, 2'b00, miss_attributes(MISS_ENTRY_LOW), "control of case 15");
+      row     = model.row_of(1, f);
+      current = model.bank[1][row];
+      way     = random_below(2);
+      current[64*way +: 64] = double_error(bank_entry(46'(random64()), 1'b0, 10'(random32())), 64);
+      change_row(1, row, current[63:0], current[127:64]);
+      expect_forced(15, f, "way not valid and uncorrectable");
+      expect_forced_miss(15, f, "way not valid and uncorrectable");
+      restore_rows();
+      write_overflow(4, '0);
+    endtask
+
+    // Case 16: the rule in way 0 has subinterface bits 0 and 1 inverted. A
+    // read, an edit of way 1 and a write with raw clear give way 0 fresh
+    // check bits, so the damaged subinterface hits without an error, as
+    // the table commands are specified. The row is then rewritten from the
+    // rule.
+    task automatic miss_read_back();
+      lir_desc_t  f;
+      bit [127:0] current;
+      bit [63:0]  rule;
+      bit [63:0]  way;
+      int         row;
+
+      miss_frame(f);
+      rule    = rule_entry(1, f, miss_subif(1));
+      row     = model.row_of(1, f);
+      current = model.bank[1][row];
+      change_row(1, row, rule ^ 64'h0001_8000_0000_0000, current[127:64]);
+      expect_forced_miss(16, f, "rule with two subinterface bits inverted");
+      read_table(TARGET_BANK, 1, row, 1'b0);
+      way = bank_entry(46'(random64()), 1'b1, 10'(random32()));
+      set_command_data(2, way[31:0]);
+      set_command_data(3, way[63:32]);
+      reg_write(ADDR_CMD, command_word(TARGET_BANK, 1'b0, 1'b0, 3'd1, 10'(row)));
+      expect_case(16, f, 1'b1, miss_subif(1) ^ 10'h003, 2'b00, miss_attributes(miss_subif(1) ^ 10'h003),
+                  "written back with generated check bits");
+      write_row(1, row, rule, way);
+      expect_case(16, f, 1'b1, miss_subif(1), 2'b00, miss_attributes(miss_subif(1)), "rewritten from the rule");
+      restore_rows();
+    endtask
+
+    // Case 11: a forced miss, a frame that only entry 4 matches and a bank
+    // hit, back to back in several orders
+    task automatic miss_back_to_back();
+      lir_desc_t a;
+      lir_desc_t b;
+      lir_desc_t c;
+      int        way;
+
+      miss_frame(a);
+      miss_frame(b);
+      miss_frame(c);
+      set_rule(0, a, miss_subif(0), way);
+      set_damage(1, a);
+      set_rule(0, c, miss_subif(0), way);
+      write_overflow(4, overflow_word(build_key(b), MASK_ALL, 2'b00, 2'b00, 4'd2, 3'd7, MISS_ENTRY_LOW, 1'b1));
+      expect_forced(11, a, "frame a");
+      expect_case(0, b, 1'b1, MISS_ENTRY_LOW, 2'b00, miss_attributes(MISS_ENTRY_LOW), "frame b");
+      expect_case(0, c, 1'b1, miss_subif(0), 2'b00, miss_attributes(miss_subif(0)), "frame c");
+      send_case(11, '{a, b, c});
+      send_case(11, '{b, a, c});
+      send_case(11, '{c, a, b});
+      send_case(11, '{a, a, b, b, c, c, a, c, b, a});
+      write_overflow(4, '0);
+      restore_rows();
+    endtask
+
+    // Starts a command under full load and gives it one idle slot
+    task automatic command_in_slot(bit [31:0] command, output longint gap);
+      ring_request_t request;
+      bit [31:0]     unused;
+      traffic_percent = 100;
+      wait_core(30);
+      ring_begin(1'b1, ADDR_CMD, command, request);
+      wait_core(400);
+      if (reply_word.exists(request.owner))
+        fail($sformatf("command %08h completed with a descriptor in every cycle", command));
+      request_gap(gap);
+      ring_finish(request, unused);
+      traffic_percent = 0;
+    endtask
+
+    // Lookups of one frame just before and just after the idle slot, both judged
+    function automatic bit around_slot(longint gap, lir_desc_t f);
+      longint j;
+      for (int side = -1; side <= 1; side += 2) begin
+        j = gap + side;
+        if (core_slots[j & 63].cycle != j || !core_slots[j & 63].present || !core_slots[j & 63].matched ||
+            core_slots[j & 63].failed || build_key(core_slots[j & 63].desc) != build_key(f))
+          return 1'b0;
+      end
+      return 1'b1;
+    endfunction
+
+    // Case 7: a row write in the idle slot between two lookups of the row,
+    // with clean entries written over an uncorrectable way and then an
+    // uncorrectable way written raw
+    task automatic miss_row_write();
+      lir_desc_t  a;
+      lir_desc_t  saved_pool [$];
+      lir_desc_t  single [$];
+      bit [127:0] clean;
+      bit [127:0] damaged;
+      int         way;
+      int         row;
+      int         errors;
+      longint     gap;
+
+      miss_frame(a);
+      set_rule(0, a, miss_subif(0), way);
+      row   = model.row_of(1, a);
+      clean = model.bank[1][row];
+      set_damage(1, a);
+      damaged = model.bank[1][row];
+      saved_pool = frame_pool;
+      single = '{a};
+      set_pool(single);
+
+      expect_forced(7, a, "before the clean write");
+      errors = error_count;
+      for (int i = 0; i < 4; i++)
+        set_command_data(i, clean[32*i +: 32]);
+      command_in_slot(command_word(TARGET_BANK, 1'b0, 1'b0, 3'd1, 10'(row)), gap);
+      if (model.lookup(a).hit != 1'b1 || model.lookup(a).subif != miss_subif(0) || model.lookup(a).error != 2'b00)
+        fail("case 7: model does not hit after the clean write");
+      else if (pending_low == gap && pending_high == gap && around_slot(gap, a) && error_count == errors)
+        forced_cases[7]++;
+
+      errors = error_count;
+      for (int i = 0; i < 4; i++)
+        set_command_data(i, damaged[32*i +: 32]);
+      command_in_slot(command_word(TARGET_BANK, 1'b0, 1'b1, 3'd1, 10'(row)), gap);
+      expect_forced(7, a, "after the raw write of an uncorrectable way");
+      if (pending_low == gap && pending_high == gap && around_slot(gap, a) && error_count == errors)
+        forced_cases[7]++;
+
+      drain();
+      set_pool(saved_pool);
+      damaged_row = row;
+    endtask
+
+    // Case 9: raw-clear read of the row damaged in case 7, in the idle slot
+    // between two clean hits, with no count
+    task automatic miss_idle_read();
+      lir_desc_t     c;
+      lir_desc_t     saved_pool [$];
+      lir_desc_t     single [$];
+      ring_request_t request;
+      bit [31:0]     unused;
+      longint        gap;
+      int            way;
+      int            errors;
+      bit            judged;
+
+      miss_frame(c);
+      set_rule(0, c, miss_subif(0), way);
+      expect_case(0, c, 1'b1, miss_subif(0), 2'b00, miss_attributes(miss_subif(0)), "clean hit of case 9");
+      saved_pool = frame_pool;
+      single = '{c};
+      set_pool(single);
+      clear_counters();
+      errors = error_count;
+      traffic_percent = 100;
+      wait_core(30);
+      ring_begin(1'b1, ADDR_CMD, command_word(TARGET_BANK, 1'b1, 1'b0, 3'd1, 10'(damaged_row)), request);
+      wait_core(400);
+      if (reply_word.exists(request.owner))
+        fail("case 9: read command completed with a descriptor in every cycle");
+      request_gap(gap);
+      ring_finish(request, unused);
+      while (core_cycle < gap + LATENCY + 3)
+        @(posedge core_clk);
+      judged = around_slot(gap, c);
+      traffic_percent = 0;
+      if (model.cmd_status[1:0] == 2'b00)
+        fail("case 9: model reads no uncorrectable way in the damaged row");
+      for (int i = 0; i < 4; i++)
+        reg_check(16'(ADDR_CMD_DATA0 + i));
+      reg_check(ADDR_CMD_STATUS);
+      expect_counters(9, 0, 0, 0, 0);
+      if (judged && error_count == errors)
+        forced_cases[9]++;
+      set_pool(saved_pool);
+      restore_rows();
+    endtask
+
+    // Case 11 at length: frames of the run at full load while rows take
+    // zero, one or two inverted bits, all judged against the model. Each
+    // step starts from the clean row, because three errors in a way can be
+    // miscorrected into an entry whose record was never written.
+    task automatic miss_random_errors();
+      lir_desc_t  frames [$];
+      lir_desc_t  saved_pool [$];
+      lir_desc_t  f;
+      bit [127:0] current;
+      bit [127:0] clean_rows [int];
+      longint     dropped;
+      int         way;
+      int         p;
+      int         row;
+      int         bit_index;
+      int         errors;
+      int         profiles [4];
+      int         rule_profile [4];
+      int         held;
+      int         kept;
+
+      profiles = '{0, 1, 2, 3};
+      for (int i = 0; i < 4; i++) begin
+        miss_frame(f, 2'b11);
+        rule_profile[i] = profiles[random_below(4)];
+        set_rule(rule_profile[i], f, miss_subif(0), way);
+        frames.push_back(f);
+      end
+      write_overflow(4, overflow_word(build_key(frames[0]), MASK_ALL, 2'b00, 2'b00, 4'd2, 3'd7, MISS_ENTRY_LOW,
+                                      1'b1));
+      saved_pool = frame_pool;
+      set_pool(frames);
+      dropped = dropped_results;
+      errors  = error_count;
+
+      // Frame 0 always has a winner, entry 4 if not its rule. An
+      // uncorrectable way beside its rule is held for the whole phase, so
+      // every lookup of frame 0 drops its winner whatever the random steps
+      // do. No step picks that row and no restore reaches it.
+      held = -1;
+      set_damage(rule_profile[0], frames[0]);
+      held = 256 * rule_profile[0] + model.row_of(rule_profile[0], frames[0]);
+      expect_forced(11, frames[0], "frame 0 beside the held damage");
+      kept = saved_row.size();
+
+      traffic_percent = 95;
+      for (int step = 0; step < 40; step++) begin
+        do begin
+          f   = frames[random_below(frames.size())];
+          p   = profiles[random_below(4)];
+          row = model.row_of(p, f);
+        end while (256 * p + row == held);
+        if (!clean_rows.exists(256 * p + row))
+          clean_rows[256 * p + row] = model.bank[p][row];
+        current = clean_rows[256 * p + row];
+        for (int n = random_below(3); n > 0; n--) begin
+          bit_index = random_below(128);
+          current[bit_index] ^= 1'b1;
+        end
+        // A restore takes back the last change of a step, never a rule
+        if (random_below(4) == 0 && saved_row.size() > kept)
+          restore_rows(saved_row.size() - 1);
+        else
+          change_row(p, row, current[63:0], current[127:64]);
+        traffic_percent = 90 + random_below(10);
+        wait_core(random_below(60));
+      end
+      traffic_percent = 90;
+      wait_core(1000);
+
+      // One lookup of frame 0 among the others, whatever the draws of the pool
+      if (held >= 0) begin
+        expect_forced(11, frames[0], "frame 0 at the end of the phase");
+        directed_queue.push_back(frames[0]);
+      end
+      drain();
+      note($sformatf("case 11 at full load: %0d results with a winner dropped", dropped_results - dropped));
+      if (dropped_results == dropped)
+        fail("case 11: no result of the random-error phase had its winner dropped");
+      else if (error_count == errors)
+        forced_cases[11]++;
+      write_overflow(4, '0);
+      set_pool(saved_pool);
+      restore_rows();
+      check_counters();
+    endtask
+
+    // Case 6: DEFAULT_SUBIF written at the ten phases of the commands run
+    // under a steady stream of forced misses
+    task automatic miss_default_sweep();
+      realtime   distances [10];
+      lir_desc_t frames [$];
+      lir_desc_t saved_pool [$];
+      lir_desc_t f;
+      int        way;
+      int        judged;
+      int        close;
+
+      distances = '{0.88 * core_period, 0.63 * core_period, 0.38 * core_period, 0.13 * core_period,
+                    core_period - 0.03, 0.50 * core_period, 0.25 * core_period, CLOSE_WINDOW + 0.02, 0.04, 0.02};
+      for (int i = 0; i < 3; i++) begin
+        miss_frame(f);
+        set_rule(0, f, miss_subif(0), way);
+        set_damage(1, f);
+        expect_forced(6, f, "frame of the sweep");
+        frames.push_back(f);
+      end
+      saved_pool = frame_pool;
+      set_pool(frames);
+      judged = subif_writes_judged;
+      close  = subif_close_judged;
+      traffic_percent = 100;
+      wait_core(30);
+      foreach (distances[i]) begin
+        set_ring_phase(distances[i]);
+        reg_write(ADDR_DEFAULT_SUBIF, 32'(MISS_NEW_DEFAULT));
+        check_subif_lead(distances[i]);
+        wait_core(random_below(20));
+        set_ring_phase(distances[i]);
+        reg_write(ADDR_DEFAULT_SUBIF, 32'(MISS_DEFAULT));
+        check_subif_lead(distances[i]);
+      end
+      traffic_percent = 0;
+      drain();
+      note($sformatf("case 6: %0d writes judged at C8 and C9, %0d close", subif_writes_judged - judged,
+                     subif_close_judged - close));
+      forced_cases[6] += subif_writes_judged - judged;
+      set_pool(saved_pool);
+      restore_rows();
+    endtask
+
+    // Case 8: core resets at four pin phases under a stream of forced
+    // misses, each after a DEFAULT_SUBIF write. After the first, the macros
+    // keep the damaged rows while DEFAULT_SUBIF is zero.
+    task automatic miss_core_reset();
+      realtime   distances [4];
+      lir_desc_t frames [$];
+      lir_desc_t f;
+      int        way;
+      int        resets;
+
+      distances = '{0.70 * core_period, 0.30 * core_period, core_period - 0.03, CLOSE_WINDOW + 0.02};
+      for (int i = 0; i < 2; i++) begin
+        miss_frame(f);
+        set_rule(0, f, miss_subif(0), way);
+        set_damage(1, f);
+        frames.push_back(f);
+      end
+      set_pool(frames);
+      resets = forced_resets;
+      foreach (distances[i]) begin
+        write_profile(0, miss_profile[0]);
+        write_profile(1, miss_profile[1]);
+        reg_write(ADDR_DEFAULT_SUBIF, 32'(i % 2 ? MISS_NEW_DEFAULT : MISS_DEFAULT));
+        expect_forced(8, frames[0], "before the reset");
+        traffic_percent = 100;
+        wait_core(20);
+        wait_core_phase(distances[i]);
+        reset_core(40.0);
+        wait_running();
+        traffic_percent = 0;
+        drain();
+        if (i == 0) begin
+          expect_case(8, frames[0], 1'b0, 10'd0, 2'b00, miss_attributes(10'd0), "after release, profiles disabled");
+          write_profile(0, miss_profile[0]);
+          write_profile(1, miss_profile[1]);
+          expect_case(8, frames[0], 1'b0, 10'd0, 2'b01, miss_attributes(10'd0),
+                      "profiles enabled again, DEFAULT_SUBIF zero");
+          reg_write(ADDR_DEFAULT_SUBIF, 32'(MISS_DEFAULT));
+          expect_forced_miss(8, frames[0], "DEFAULT_SUBIF written again");
+          expect_counters(8, 0, 2, 0, 0);
+        end
+      end
+      forced_cases[8] += forced_resets - resets;
+      if (forced_resets == resets)
+        fail("case 8: no core reset had forced misses at edges 1 to 3");
+    endtask
+
   endclass
 
   lir_bench bench = new();
@@ -3896,6 +4856,10 @@
     core_low_edges >= 4 |-> !res_valid)
     else bench.fail("assertion: res_valid high during core reset");
 
+  bank_error_miss: assert property (@(posedge core_clk) disable iff (!core_checking)
+    res_valid && res_error[0] |-> !res_hit)
+    else bench.fail("assertion: res_hit high with res_error bit 0");
+
   scan_quiet: assert property (@(posedge core_clk) disable iff (!core_checking)
     !scan_en |-> scan_out == '0)
     else bench.fail("assertion: scan_out not low while scan_en is low");
@@ -3954,6 +4918,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period));
+    void'($value$plusargs("error_limit=%d", error_limit));
     trace_ring = $test$plusargs("trace_ring");
     random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
     foreach (test_name[i])
@@ -4018,6 +4983,7 @@
       "reset_both": bench.test_reset_both();
       "rehash":     bench.test_rehash();
       "lookup":     bench.test_lookup();
+      "eco_miss":   bench.test_eco_miss();
       default:      bench.fail($sformatf("unknown run %s", test_name));
     endcase
 
@@ -4025,6 +4991,7 @@
     bench.wait_ring_idle();
     bench.report_exact_edges();
     bench.report_absent_profiles();
+    bench.report_forced_misses();
     bench.report_order();
     if (results_seen == 0)
       bench.fail("no result was checked");
