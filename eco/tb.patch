diff -ruN a/tb/erc_ref_model.sv b/tb/erc_ref_model.sv
--- a/tb/erc_ref_model.sv
+++ b/tb/erc_ref_model.sv
@@ -38,6 +38,8 @@
     bit [7:0]  start;
     bit [7:0]  len_m1;
     bit [27:0] slot;
+    bit [7:0]  epoch;
+    bit        old_data;     // installed after an EPOCH change with data fetched before it
   } way_t;
 
   typedef way_t [WAYS-1:0] set_t;
@@ -70,6 +72,8 @@
 
   hit_t computed_hits[$];
   bit   computed_parity;
+  bit   computed_old;
+  bit   computed_stale;
 
   function automatic bit overlaps(int a_start, int a_last, int b_start, int b_last);
     return (a_start <= b_last) && (b_start <= a_last);
@@ -89,11 +93,15 @@
     return 0;
   endfunction
 
-  // Hits of one lookup, ordered by start, and whether it met a bad-parity way
-  function automatic void lookup_hits(set_t ways, bit [31:0] volume, bit [31:0] region, int first, int last);
+  // Hits of one lookup under one EPOCH, ordered by start, and whether it met a bad-parity way, a hit
+  // on data from before the last EPOCH change, or a way of its blocks left out by the epoch compare
+  function automatic void lookup_hits(set_t ways, bit [31:0] volume, bit [31:0] region, int first, int last,
+                                      bit [7:0] epoch);
     hit_t hit;
     computed_hits.delete();
     computed_parity = 1'b0;
+    computed_old    = 1'b0;
+    computed_stale  = 1'b0;
     for (int w = 0; w < WAYS; w++) begin
       int way_start;
       int way_last;
@@ -106,6 +114,11 @@
       way_start = int'(ways[w].start);
       way_last  = way_start + int'(ways[w].len_m1);
       if (!overlaps(way_start, way_last, first, last)) continue;
+      if (ways[w].epoch != epoch) begin
+        computed_stale = 1'b1;
+        continue;
+      end
+      computed_old |= ways[w].old_data;
       hit.start = (way_start > first) ? way_start : first;
       hit.last  = (way_last < last) ? way_last : last;
       hit.slot  = ways[w].slot + 28'(hit.start - way_start);
@@ -115,8 +128,9 @@
   endfunction
 
   function automatic string way_text(way_t w);
-    return $sformatf("%s%s v%08h r%08h [%0d,%0d] slot %07h", w.valid ? "V" : "-", w.bad_parity ? "P" : " ",
-                     w.volume, w.region, w.start, int'(w.start) + int'(w.len_m1), w.slot);
+    return $sformatf("%s%s v%08h r%08h [%0d,%0d] slot %07h epoch %02h%s", w.valid ? "V" : "-", w.bad_parity ? "P" : " ",
+                     w.volume, w.region, w.start, int'(w.start) + int'(w.len_m1), w.slot, w.epoch,
+                     w.old_data ? " old" : "");
   endfunction
 
   // FILL TABLE, as seen from the ports
@@ -191,6 +205,24 @@
   bit         ctrl_known  = 1'b1;
   bit [1:0]   ctrl_value  = 2'b01;
 
+  // FLUSH EPOCH
+  // Each segment holds the values that EPOCH may have from its cycle on: one while the value is
+  // known, the old and the new one while a write is in flight or was abandoned.
+  typedef struct packed {
+    longint   from_cycle;
+    bit [7:0] value_a;
+    bit [7:0] value_b;
+  } epoch_seg_t;
+
+  epoch_seg_t epoch_timeline[$];
+  bit [7:0]   epoch_value        = 8'h00;   // last value known for certain
+  bit [7:0]   epoch_other        = 8'h00;   // the other possible value while it is not known
+  bit         epoch_known        = 1'b1;
+  bit         epoch_changing     = 1'b0;
+  longint     flush_start        = -1;      // the write of the last EPOCH change, start and end
+  longint     flush_end          = -1;
+  longint     last_install_cycle = -NEVER;
+
   // COUNTERS
   typedef struct packed {
     longint cycle;
@@ -219,6 +251,7 @@
     longint   not_before;
     int       fill;
     longint   id;
+    bit       before_flush;   // owed or intended when the last EPOCH change began
   } bk_item_t;
 
   bk_item_t bk_queue[$];
@@ -245,6 +278,9 @@
   longint stat_late_pending = 0;   // pendings after their fill's install was accepted
   longint stat_stale        = 0;   // fills made stale
   longint stat_reused       = 0;   // tags allocated again
+  longint stat_epoch_changes = 0;
+  longint stat_epoch_misses  = 0;  // lookups with a way of their blocks left out by the epoch compare
+  longint stat_old_installs  = 0;  // installs after an EPOCH change of data fetched before it
 
   // WORKLOAD
   bit     workload_open    = 1'b0;
@@ -284,6 +320,13 @@
     alloc_value = 1'b1;
     ctrl_known  = 1'b1;
     ctrl_value  = 2'b01;
+    epoch_timeline.delete();
+    epoch_timeline.push_back('{from_cycle: now_cycle, value_a: 8'h00, value_b: 8'h00});
+    epoch_value        = 8'h00;
+    epoch_other        = 8'h00;
+    epoch_known        = 1'b1;
+    epoch_changing     = 1'b0;
+    last_install_cycle = -NEVER;
   endfunction
 
   // Every command in flight is dropped by a core reset
@@ -405,6 +448,92 @@
     alloc_segment(now_cycle, !alloc_value, alloc_value);
   endfunction
 
+  // EPOCH OVER TIME
+  function automatic void epoch_segment(bit [7:0] value_a, bit [7:0] value_b);
+    epoch_timeline.push_back('{from_cycle: now_cycle, value_a: value_a, value_b: value_b});
+  endfunction
+
+  // The values EPOCH may have had from one cycle to another, each once
+  function automatic void epoch_possible(longint from_cycle, longint to_cycle, ref bit [7:0] values[$]);
+    values.delete();
+    for (int i = 0; i < epoch_timeline.size(); i++) begin
+      longint seg_end;
+      seg_end = (i + 1 < epoch_timeline.size()) ? epoch_timeline[i + 1].from_cycle - 1 : NEVER;
+      if (epoch_timeline[i].from_cycle <= to_cycle && seg_end >= from_cycle) begin
+        bit [7:0] found[$];
+        found = values.find_first with (item == epoch_timeline[i].value_a);
+        if (found.size() == 0) values.push_back(epoch_timeline[i].value_a);
+        found = values.find_first with (item == epoch_timeline[i].value_b);
+        if (found.size() == 0) values.push_back(epoch_timeline[i].value_b);
+      end
+    end
+  endfunction
+
+  function automatic void epoch_write_started(bit [31:0] value);
+    epoch_changing = 1'b1;
+    epoch_segment(epoch_value, value[7:0]);
+  endfunction
+
+  // ERROR or OKAY decides the value; an abandoned write leaves either. A change that took effect is
+  // a flush: the entries written before it miss from then on.
+  function automatic void epoch_write_ended(bit [31:0] value, bit okay, bit abandoned, longint start, longint stop);
+    epoch_changing = 1'b0;
+    if (abandoned) begin
+      epoch_known = 1'b0;
+      epoch_other = value[7:0];
+      return;
+    end
+    if (okay && value[7:0] != epoch_value) begin
+      if (start - last_install_cycle < UPDATE_WINDOW)
+        fail($sformatf("bench: EPOCH changed %0d cycles after an install, which may take either value",
+                       start - last_install_cycle));
+      for (int b = 0; b < BANKS; b++)
+        for (int s = 0; s < SETS; s++)
+          for (int w = 0; w < WAYS; w++)
+            if (index_sets[b][s][w].valid && index_sets[b][s][w].epoch == value[7:0])
+              fail($sformatf("bench: EPOCH %02h written again while bank %0d set %0d way %0d holds an entry of it",
+                             value[7:0], b, s, w));
+      epoch_value = value[7:0];
+      flush_start = start;
+      flush_end   = stop;
+      stat_epoch_changes++;
+    end
+    epoch_known = 1'b1;
+    epoch_segment(epoch_value, epoch_value);
+  endfunction
+
+  function automatic void epoch_read(bit [31:0] value);
+    if (value[31:8] != '0) begin
+      fail($sformatf("EPOCH reads 0x%08h, bits above 7 must be 0", value));
+      return;
+    end
+    if (epoch_known) begin
+      if (value[7:0] != epoch_value) fail($sformatf("EPOCH reads 0x%02h, expected 0x%02h", value[7:0], epoch_value));
+      return;
+    end
+    if (value[7:0] != epoch_value && value[7:0] != epoch_other)
+      fail($sformatf("EPOCH reads 0x%02h after an abandoned write, expected 0x%02h or 0x%02h", value[7:0], epoch_value,
+                     epoch_other));
+    if (value[7:0] != epoch_value) begin
+      epoch_value = value[7:0];
+      flush_start = now_cycle;
+      flush_end   = now_cycle;
+      stat_epoch_changes++;
+    end
+    epoch_known = 1'b1;
+    epoch_segment(epoch_value, epoch_value);
+  endfunction
+
+  // Data of an install fetched before the last EPOCH change: owed or intended when the change
+  // began, or the answer to a fill allocated before it
+  function automatic bit install_is_old(bk_item_t item);
+    if (item.data.invalidate || flush_start < 0) return 1'b0;
+    if (item.before_flush) return 1'b1;
+    if (item.kind != BK_FILL || item.fill < 0 || item.fill >= fills.size()) return 1'b0;
+    if (fills[item.fill].epoch != reset_epoch) return 1'b0;
+    return fills[item.fill].alloc_cycle < flush_start;
+  endfunction
+
   // LOCKS between backend updates and allocations on one key
   function automatic void keys_of(command_t c, output bit [63:0] key0, output bit [63:0] key1, output bit two);
     key0 = key_of(c.volume, c.region);
@@ -474,7 +603,7 @@
   endfunction
 
   // BACKEND UPDATE, in acceptance order
-  function automatic void backend_accepted(backend_t u);
+  function automatic void backend_accepted(backend_t u, bit old_data = 1'b0);
     int   bank;
     int   set;
     int   last;
@@ -510,6 +639,8 @@
       int h;
       count_event(CNT_INSTALL);
       if (inject_changing) fail("bench: an install was accepted while parity injection was changing");
+      if (epoch_changing || !epoch_known) fail("bench: an install was accepted while EPOCH was changing or unknown");
+      last_install_cycle = now_cycle;
       write = 1'b1;
       h     = u.tag_valid ? holder[u.fill_tag] : -1;
       if (h >= 0 && fills[h].volume == u.volume && fills[h].region == u.region &&
@@ -533,6 +664,9 @@
         entry.start      = 8'(u.start);
         entry.len_m1     = 8'(u.len_m1);
         entry.slot       = u.slot;
+        entry.epoch      = epoch_value;
+        entry.old_data   = old_data;
+        if (old_data) stat_old_installs++;
         chosen           = -1;
         for (int w = 0; w < WAYS; w++) begin
           if (!ways[w].valid || ways[w].bad_parity ||
@@ -721,6 +855,11 @@
                      fills[f].stale ? $sformatf(" stale@%0d", fills[f].stale_cycle) : "");
   endfunction
 
+  // A command accepted once the last EPOCH change had taken effect must see no data from before it
+  function automatic bit after_flush(cmd_rec_t c);
+    return flush_end >= 0 && c.accept_cycle > flush_end;
+  endfunction
+
   // One gap of one lookup: its non-hit descriptors against the fill table
   function automatic void check_gap(cmd_rec_t c, lookup_info_t look, int gap_start, int gap_last,
                                     descriptor_t pieces[$], int match_high);
@@ -761,6 +900,9 @@
           else if (fill_stale(h, c, d.cycle) == LIVE)
             fail($sformatf("cmd %04h: pending on %s, which is stale by then", c.cmd.tag, fill_text(h)));
           if (fills[h].released && fills[h].release_cycle < d.cycle) stat_late_pending++;
+          if (after_flush(c) && fills[h].alloc_cycle < flush_start)
+            fail($sformatf("cmd %04h, accepted after the EPOCH change at %0d, got a pending on %s, allocated before it",
+                           c.cmd.tag, flush_end, fill_text(h)));
           resolve_live(h, c);
         end
       end else if (d.kind == KIND_MISS) begin
@@ -917,6 +1059,9 @@
         int          candidates[$];
         bit          parity_any;
         bit          parity_all;
+        bit          old_all;
+        bit          stale_any;
+        bit [7:0]    epochs[$];
         bit          matched;
         int          span;
         l    = looks[k];
@@ -959,19 +1104,28 @@
         match_high = low;
         parity_any = 1'b0;
         parity_all = 1'b1;
+        old_all    = 1'b1;
+        stale_any  = 1'b0;
+
+        // The lookup compares with EPOCH as it stood at its SRAM read
+        epoch_possible(c.accept_cycle, mine[0].cycle, epochs);
         foreach (candidates[i]) begin
-          bit same;
-          lookup_hits(set_at(l.bank, l.set, candidates[i]), l.volume, l.region, l.first, l.last);
-          same = (computed_hits.size() == seen_hits.size());
-          if (same) foreach (seen_hits[j]) if (seen_hits[j] != computed_hits[j]) same = 1'b0;
-          if (same) begin
-            int span_end;
-            span_end = (i + 1 < candidates.size()) ? candidates[i + 1] - 1 : high;
-            if (!matched || candidates[i] < match_low) match_low = candidates[i];
-            if (span_end > match_high) match_high = span_end;
-            matched     = 1'b1;
-            parity_any |= computed_parity;
-            parity_all &= computed_parity;
+          foreach (epochs[e]) begin
+            bit same;
+            lookup_hits(set_at(l.bank, l.set, candidates[i]), l.volume, l.region, l.first, l.last, epochs[e]);
+            same = (computed_hits.size() == seen_hits.size());
+            if (same) foreach (seen_hits[j]) if (seen_hits[j] != computed_hits[j]) same = 1'b0;
+            if (same) begin
+              int span_end;
+              span_end = (i + 1 < candidates.size()) ? candidates[i + 1] - 1 : high;
+              if (!matched || candidates[i] < match_low) match_low = candidates[i];
+              if (span_end > match_high) match_high = span_end;
+              matched     = 1'b1;
+              parity_any |= computed_parity;
+              parity_all &= computed_parity;
+              old_all    &= computed_old;
+              stale_any  |= computed_stale;
+            end
           end
         end
         if (!matched) begin
@@ -981,7 +1135,9 @@
           foreach (seen_hits[j]) $display("    seen hit [%0d,%0d] slot %07h", seen_hits[j].start, seen_hits[j].last,
                                           seen_hits[j].slot);
           ways = set_at(l.bank, l.set, high);
-          lookup_hits(ways, l.volume, l.region, l.first, l.last);
+          lookup_hits(ways, l.volume, l.region, l.first, l.last, epochs[epochs.size() - 1]);
+          $display("    EPOCH %02h (of %0d values since the command's acceptance)", epochs[epochs.size() - 1],
+                   epochs.size());
           foreach (computed_hits[j]) $display("    expected hit [%0d,%0d] slot %07h", computed_hits[j].start,
                                               computed_hits[j].last, computed_hits[j].slot);
           for (int w = 0; w < WAYS; w++) $display("    way %0d %s", w, way_text(ways[w]));
@@ -990,6 +1146,10 @@
         end else begin
           if (parity_all) parity_min++;
           if (parity_any) parity_max++;
+          if (stale_any) stat_epoch_misses++;
+          if (old_all && after_flush(c))
+            fail($sformatf("cmd %04h, accepted after the EPOCH change at %0d, hit data fetched before it in v%08h r%08h [%0d,%0d]",
+                           c.cmd.tag, flush_end, l.volume, l.region, l.first, l.last));
         end
         if (match_low > floors[l.bank]) floors[l.bank] = match_low;
 
@@ -1072,6 +1232,7 @@
       item.data.fill_tag        = fills[f].tag;
       item.data.tag_valid       = 1'b1;
       item.data.reserved        = '0;
+      item.before_flush         = 1'b0;
       item.not_before           = now_cycle + random_range(answer_delay_min, answer_delay_max);
       fills[f].answered         = 1'b1;
       bk_queue.push_back(item);
@@ -1113,6 +1274,8 @@
              stat_allocations, stat_reused, stat_stale, stat_versions);
     $display("misses cut at a fill %0d, untagged with the table full %0d, pendings after the install %0d",
              stat_cut_misses, stat_full_misses, stat_late_pending);
+    $display("EPOCH changes %0d, lookups with a way left out by the epoch compare %0d, installs of old data %0d",
+             stat_epoch_changes, stat_epoch_misses, stat_old_installs);
   endfunction
 
 endpackage
diff -ruN a/tb/erc_tb.sv b/tb/erc_tb.sv
--- a/tb/erc_tb.sv
+++ b/tb/erc_tb.sv
@@ -230,9 +230,10 @@
     bk_item_t item;
     int       pick;
     pick            = random_range(1, bk_mix_plain + bk_mix_inval + bk_mix_foreign + bk_mix_drop);
-    item.fill       = -1;
-    item.not_before = 0;
-    item.id         = 0;
+    item.fill         = -1;
+    item.not_before   = 0;
+    item.id           = 0;
+    item.before_flush = 1'b0;
     if (pick <= bk_mix_plain) begin
       item.kind = BK_PLAIN;
       item.data = random_extent(1'b0);
@@ -384,7 +385,7 @@
     // BACKEND PORT
     if (bk_busy && bk_valid && bk_ready === 1'b1) begin
       if (core_state == CORE_UP) begin
-        backend_accepted(unpack_backend(bk_data));
+        backend_accepted(unpack_backend(bk_data), install_is_old(bk_current));
         if (bk_current_locked) lock_key(bk_current, now_cycle + STALE_DELAY);
         if (now_cycle - bk_raised > bk_longest) bk_longest = now_cycle - bk_raised;
         if (bk_last_accept == now_cycle - 1) bk_pairs++;
@@ -729,6 +730,7 @@
     case (op.addr)
       REG_ID: if (op.rdata != ID_VALUE) fail($sformatf("ID reads 0x%08h", op.rdata));
       REG_CTRL: ctrl_read(op.rdata);
+      REG_EPOCH: epoch_read(op.rdata);
       REG_STATUS: begin
         if (op.rdata[31:13] != '0 || op.rdata[7:1] != '0) fail($sformatf("STATUS reads 0x%08h, unused bits set", op.rdata));
         if (quiet && answer == 0) check_fill_count(int'(op.rdata[12:8]));
@@ -758,6 +760,7 @@
 
   function automatic void write_started(ahb_op_t op);
     if (op.addr == REG_CTRL && op.size == 3'd2) ctrl_write_started(op.wdata);
+    if (op.addr == REG_EPOCH && op.size == 3'd2) epoch_write_started(op.wdata);
   endfunction
 
   function automatic void write_done(ahb_op_t op, bit abandoned);
@@ -765,6 +768,14 @@
     int answer;
     size_bad = (op.size != 3'd2) || (op.addr[1:0] != 2'b00);
     if (op.addr == REG_CTRL && op.size == 3'd2) ctrl_write_ended(op.wdata, !op.error && !across_reset(op), abandoned);
+    // Every install that the backend owes or intends when EPOCH changes carries data from before it
+    if (op.addr == REG_EPOCH && op.size == 3'd2) begin
+      if (!abandoned && !op.error && !across_reset(op) && op.wdata[7:0] != epoch_value) begin
+        foreach (bk_queue[i]) bk_queue[i].before_flush = 1'b1;
+        if (bk_busy) bk_current.before_flush = 1'b1;
+      end
+      epoch_write_ended(op.wdata, !op.error && !across_reset(op), abandoned, op.start, op.stop);
+    end
     if (abandoned) return;
     answer = size_bad ? 1 : expected_answer(op.start, op.stop);
     if (answer == 0 && op.error) fail($sformatf("AHB write of 0x%03h got ERROR, expected OKAY", op.addr));
@@ -932,6 +943,7 @@
   task automatic final_checks();
     bit [31:0] value;
     read_all_registers();
+    reg_read(REG_EPOCH, value);
     reg_read(REG_STATUS, value);
     if (live_fills() == 0 && value[12:8] != 0) fail($sformatf("fill count %0d after the drain", value[12:8]));
   endtask
@@ -987,6 +999,7 @@
     item.data.tag_valid  = 1'b0;
     item.data.reserved   = '0;
     item.id              = ++update_id;
+    item.before_flush    = 1'b0;
     return item;
   endfunction
 
diff -ruN a/tb/erc_tb_tests.svh b/tb/erc_tb_tests.svh
--- a/tb/erc_tb_tests.svh
+++ b/tb/erc_tb_tests.svh
@@ -15,6 +15,15 @@
       "registers":    test_registers();
       "workload":     test_workload();
       "fill_table":   test_fill_table();
+      "eco_registers":    test_eco_registers();
+      "eco_hit":          test_eco_hit();
+      "eco_stale":        test_eco_stale();
+      "eco_install":      test_eco_install();
+      "eco_core_reset":   test_eco_core_reset();
+      "eco_fabric_reset": test_eco_fabric_reset();
+      "eco_procedure":    test_eco_procedure();
+      "eco_d11":          test_eco_d11();
+      "eco_s4":           test_eco_s4();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -1158,7 +1167,7 @@
     // Unmapped words read 0 and ignore writes
     for (int i = 0; i < 5; i++) begin
       bit [11:0] address;
-      address = (i == 0) ? REG_EPOCH : (i == 1) ? 12'h034 : (i == 2) ? 12'h100 : (i == 3) ? 12'h7FC : 12'hFFC;
+      address = (i == 0) ? 12'h038 : (i == 1) ? 12'h034 : (i == 2) ? 12'h100 : (i == 3) ? 12'h7FC : 12'hFFC;
       reg_write(address, 32'hA5A5_5A5A);
       reg_read(address, value);
     end
@@ -1473,3 +1482,696 @@
     if (workload_latency > LATENCY_LIMIT) fail($sformatf("first descriptor latency over the limit of %0d", LATENCY_LIMIT));
     if (workload_over > 0) fail($sformatf("%0d workload commands gave more than two descriptors", workload_over));
   endtask
+
+  // FLUSH EPOCH
+  // Region k of a run of regions, moved within its group of four so that the key falls in the bank
+  function automatic bit [31:0] bank_region(bit [31:0] volume, int bank, int k);
+    bit [31:0] region;
+    region = 32'h0000_0E00 + 32'(4 * k);
+    return region + 32'(bank_of(volume, region) ^ bank);
+  endfunction
+
+  int epoch_changes = 0;
+
+  // Steps 1 to 3 of the procedure: commands stopped, every command's last descriptor and every
+  // install that the backend owes or intends transferred, then 256 cycles after the last install
+  task automatic epoch_quiet();
+    int waited;
+    cmd_auto        = 1'b0;
+    bk_auto         = 1'b0;
+    cmd_hold        = 1'b1;
+    answers_enabled = 1'b1;
+    answer_banks    = 4'hF;
+    waited          = 0;
+    while (cmd_busy || cmd_q.size() > 0 || bk_queue.size() > 0 || bk_busy) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > 8000) begin
+        fail($sformatf("epoch change: %0d commands and %0d backend items left after 8000 cycles", cmd_q.size(),
+                       bk_queue.size()));
+        break;
+      end
+    end
+    while (now_cycle < last_install_cycle + UPDATE_WINDOW) @(posedge core_clk);
+  endtask
+
+  // The whole procedure: quiet, the write with its OKAY, and traffic as it was
+  task automatic change_epoch(bit [7:0] value);
+    bit      saved_cmd;
+    bit      saved_bk;
+    ahb_op_t ops[$];
+    saved_cmd = cmd_auto;
+    saved_bk  = bk_auto;
+    epoch_quiet();
+    ops.push_back(ahb_op(1'b1, REG_EPOCH, 32'(value)));
+    ahb_sequence(ops);
+    if (ops[0].error) fail($sformatf("EPOCH write of 0x%02h got ERROR", value));
+    epoch_changes++;
+    if (trace) $display("cycle %0d: EPOCH %02h", now_cycle, value);
+    cmd_hold = 1'b0;
+    cmd_auto = saved_cmd;
+    bk_auto  = saved_bk;
+  endtask
+
+  // The write alone, as software that skips the procedure would do it
+  task automatic write_epoch_at_once(bit [7:0] value);
+    ahb_op_t ops[$];
+    ops.push_back(ahb_op(1'b1, REG_EPOCH, 32'(value)));
+    ahb_sequence(ops);
+    if (ops[0].error) fail($sformatf("EPOCH write of 0x%02h got ERROR", value));
+    epoch_changes++;
+  endtask
+
+  // One piece list for a read, against the expected list
+  task automatic expect_read(command_t c, string what);
+    bit good;
+    read_back(c);
+    good = picked.size() == expected.size();
+    foreach (expected[i])
+      if (good && (picked[i].kind != expected[i].kind || picked[i].offset != expected[i].offset ||
+                   picked[i].length != expected[i].length || picked[i].slot != expected[i].slot))
+        good = 1'b0;
+    if (!good) begin
+      string text;
+      text = "";
+      foreach (expected[i])
+        text = {text, $sformatf(" %s [%0d+%0d] slot %07h", kind_name(expected[i].kind), expected[i].offset,
+                                expected[i].length, expected[i].slot)};
+      fail($sformatf("%s: read of v%08h r%08h [%0d+%0d] under EPOCH %02h got%s, expected%s", what, c.volume, c.region,
+                     c.offset, c.count, epoch_value, picked_text(), text));
+    end
+    expected.delete();
+  endtask
+
+  task automatic expect_hit(bit [31:0] volume, bit [31:0] region, int first, int count, bit [27:0] slot, string what);
+    expect_piece(KIND_HIT, 0, count, slot);
+    expect_read(make_command(volume, region, first, count, 1'b1), what);
+  endtask
+
+  task automatic expect_miss(bit [31:0] volume, bit [31:0] region, int first, int count, string what);
+    expect_piece(KIND_MISS, 0, count);
+    expect_read(make_command(volume, region, first, count, 1'b1), what);
+  endtask
+
+  // EPOCH REGISTER: reset value, every value of the field, the bits above it, bad sizes, the other
+  // registers beside it, and a core reset
+  task automatic test_eco_registers();
+    bit [31:0] value;
+    max_cycles = 40000;
+    power_up();
+    reg_read(REG_EPOCH, value);
+    if (value != 32'h0) fail($sformatf("EPOCH reads 0x%08h after power-up, expected 0", value));
+
+    // Walking ones and zeros, then every value with the bits above written as ones
+    for (int i = 0; i < 8; i++) reg_write_read(REG_EPOCH, 32'h1 << i);
+    for (int i = 0; i < 8; i++) reg_write_read(REG_EPOCH, 32'(8'hFF ^ (8'h1 << i)));
+    for (int v = 0; v < 256; v++) reg_write_read(REG_EPOCH, {24'hFF_FFFF, 8'(v)});
+    reg_burst(REG_EPOCH, 32'h0000_00C3);
+
+    // Wrong size or alignment: ERROR and no effect
+    reg_write(REG_EPOCH, 32'h0, 3'd0);
+    reg_write(REG_EPOCH, 32'h0, 3'd1);
+    reg_write(REG_EPOCH, 32'h0, 3'd3);
+    reg_write(REG_EPOCH + 12'd1, 32'h0);
+    reg_write(REG_EPOCH + 12'd2, 32'h0, 3'd1);
+    reg_read(REG_EPOCH, value);
+    reg_read(REG_EPOCH, value, 3'd1);
+
+    // The neighbours keep their own values
+    reg_write_read(REG_CTRL, 32'h2);
+    reg_read(REG_EPOCH, value);
+    reg_write_read(REG_EPOCH, 32'h0000_003C);
+    reg_read(REG_CTRL, value);
+    for (int a = 0; a < 12'h040; a += 4)
+      if (a != REG_CTRL && a != REG_EPOCH) reg_write(12'(a), 32'hFFFF_FF00 | 32'(a));
+    reg_write(12'h10C, 32'hFFFF_FFFF);
+    reg_write(12'hFFC, 32'hFFFF_FFFF);
+    reg_read(REG_EPOCH, value);
+    reg_read(REG_ID, value);
+    reg_read(REG_STATUS, value);
+    reg_write_read(REG_CTRL, 32'h1);
+
+    // A core reset returns it to 0
+    for (int i = 0; i < 3; i++) begin
+      reg_write_read(REG_EPOCH, 32'h0000_00A5 + 32'(i));
+      core_reset(4 + 4 * i);
+      wait_core_up();
+      reg_read(REG_EPOCH, value);
+      if (value != 32'h0) fail($sformatf("EPOCH reads 0x%08h after a core reset, expected 0", value));
+    end
+
+    // Traffic under a nonzero EPOCH, read now and then
+    change_epoch(8'h81);
+    cmd_auto = 1'b1;
+    bk_auto  = 1'b1;
+    for (int i = 0; i < 4; i++) begin
+      traffic_with_reads(150);
+      reg_read(REG_EPOCH, value);
+    end
+    drain();
+    final_checks();
+  endtask
+
+  // HIT ONLY ON THE CURRENT EPOCH
+  // One key holds ways of three epochs side by side in each bank, and a read across them hits only
+  // the current one. A bad-parity way of an old epoch still counts in PARITY_COUNT.
+  localparam bit [31:0] CURRENT_VOLUME = 32'h0E11_0000;
+
+  task automatic test_eco_hit();
+    bit [31:0] value;
+    bit [27:0] slots [BANKS][3];
+    bit [7:0]  values [3] = '{8'h5A, 8'hA5, 8'h3C};
+    max_cycles = 16000;
+    power_up();
+    for (int round = 0; round < 3; round++) begin
+      change_epoch(values[round]);
+      for (int b = 0; b < BANKS; b++) begin
+        slots[b][round] = random_slot();
+        send_update(make_update(1'b0, CURRENT_VOLUME, bank_region(CURRENT_VOLUME, b, 0), 8 * round, 8 * round + 7,
+                                slots[b][round]));
+      end
+      wait_quiet(UPDATE_WINDOW);
+      for (int b = 0; b < BANKS; b++) begin
+        bit [31:0] region;
+        region = bank_region(CURRENT_VOLUME, b, 0);
+        if (round > 0) expect_piece(KIND_MISS, 0, 8 * round);
+        expect_piece(KIND_HIT, 8 * round, 8, slots[b][round]);
+        expect_piece(KIND_MISS, 8 * round + 8, 32 - 8 * round - 8);
+        expect_read(make_command(CURRENT_VOLUME, region, 0, 32, 1'b1), "hit on the current epoch only");
+        expect_hit(CURRENT_VOLUME, region, 8 * round + 2, 4, slots[b][round] + 28'd2, "hit clipped inside the extent");
+        if (round > 0) expect_miss(CURRENT_VOLUME, region, 0, 8, "way of the first epoch");
+      end
+    end
+
+    // Bad parity under one epoch, read under the next
+    reg_write(REG_PARITY, 32'h0);
+    reg_write(REG_CTRL, 32'h3);
+    for (int b = 0; b < BANKS; b++)
+      send_update(make_update(1'b0, CURRENT_VOLUME ^ 32'h0000_0101, bank_region(CURRENT_VOLUME, b, 0), 40, 47,
+                              random_slot()));
+    wait_quiet(UPDATE_WINDOW);
+    reg_write(REG_CTRL, 32'h1);
+    change_epoch(8'hC3);
+    for (int b = 0; b < BANKS; b++) expect_miss(CURRENT_VOLUME, bank_region(CURRENT_VOLUME, b, 0), 0, 32, "after the fourth change");
+    wait_quiet();
+    reg_read(REG_PARITY, value);
+    if (value != 32'(BANKS)) fail($sformatf("PARITY_COUNT %0d after %0d reads of sets with a bad way of an old epoch",
+                                            value, BANKS));
+    cmd_auto = 1'b1;
+    bk_auto  = 1'b1;
+    traffic_with_reads(600);
+    drain();
+    final_checks();
+    if (stat_epoch_misses == 0) fail("no lookup met a way of an old epoch");
+  endtask
+
+  // MISS ON A STALE EPOCH
+  // Each change flips one bit of EPOCH, up from 0 to FF and down to 0 again, so every bit of the
+  // compare and of every bank's copy is seen alone in both directions. Extents in all four banks
+  // are read after each change and written again under the new value.
+  localparam bit [31:0] STALE_VOLUME = 32'h0E22_0000;
+
+  task automatic test_eco_stale();
+    bit [7:0]  walk[$];
+    bit [7:0]  value;
+    bit [27:0] slots [BANKS];
+    max_cycles = 20000;
+    power_up();
+    value = 8'h00;
+    for (int i = 0; i < 8; i++) begin
+      value |= 8'h1 << i;
+      walk.push_back(value);
+    end
+    for (int i = 0; i < 8; i++) begin
+      value &= ~(8'h1 << i);
+      walk.push_back(value);
+    end
+
+    for (int b = 0; b < BANKS; b++) begin
+      slots[b] = random_slot();
+      send_update(make_update(1'b0, STALE_VOLUME, bank_region(STALE_VOLUME, b, 0), 32, 39, slots[b]));
+    end
+    wait_quiet(UPDATE_WINDOW);
+    for (int b = 0; b < BANKS; b++) expect_hit(STALE_VOLUME, bank_region(STALE_VOLUME, b, 0), 32, 8, slots[b], "before the walk");
+
+    foreach (walk[k]) begin
+      change_epoch(walk[k]);
+      for (int b = 0; b < BANKS; b++)
+        expect_miss(STALE_VOLUME, bank_region(STALE_VOLUME, b, 0), 32, 8, $sformatf("stale after change %0d", k));
+      for (int b = 0; b < BANKS; b++) begin
+        slots[b] = random_slot();
+        send_update(make_update(1'b0, STALE_VOLUME, bank_region(STALE_VOLUME, b, 0), 32, 39, slots[b]));
+      end
+      wait_quiet(UPDATE_WINDOW);
+      for (int b = 0; b < BANKS; b++)
+        expect_hit(STALE_VOLUME, bank_region(STALE_VOLUME, b, 0), 32, 8, slots[b], $sformatf("written again after change %0d", k));
+    end
+    final_checks();
+  endtask
+
+  // INSTALLS STAMPED WITH THE CURRENT EPOCH
+  // Untagged and tagged installs under A hit under A and miss under B, and the same blocks installed
+  // under B hit. A set full of ways of an old epoch is replaced by the victim counter, since the
+  // epoch plays no part in the choice of a way, and an invalidate clears a way of an old epoch.
+  localparam bit [31:0] INSTALL_VOLUME = 32'h0E33_0000;
+
+  // A key of the same bank and set as the volume's own, k-th of its kind
+  function automatic bit [31:0] same_set_volume(bit [31:0] volume, int k);
+    return volume ^ (32'(k) * 32'h0101_0000);
+  endfunction
+
+  task automatic tagged_fills(bit [31:0] volume, int k, int first);
+    int tags [BANKS];
+    answers_enabled = 1'b0;
+    desc_log.delete();
+    for (int b = 0; b < BANKS; b++) begin
+      read_back(make_command(volume, bank_region(volume, b, k), first, 8));
+      tags[b] = picked_fill_tag();
+      if (tags[b] < 0) fail($sformatf("a read of an empty extent in bank %0d allocated no fill:%s", b, picked_text()));
+    end
+    answers_enabled = 1'b1;
+    while (bk_queue.size() > 0 || bk_busy) @(posedge core_clk);
+    wait_quiet(UPDATE_WINDOW);
+  endtask
+
+  function automatic bit [27:0] installed_slot(bit [31:0] volume, bit [31:0] region, int first);
+    int bank;
+    set_t ways;
+    bank = bank_of(volume, region);
+    ways = index_sets[bank][set_of(volume, region)];
+    for (int w = 0; w < WAYS; w++)
+      if (ways[w].valid && ways[w].volume == volume && ways[w].region == region && ways[w].start == 8'(first))
+        return ways[w].slot;
+    return '0;
+  endfunction
+
+  task automatic test_eco_install();
+    bit [27:0] slots [BANKS];
+    bit [31:0] region;
+    max_cycles = 24000;
+    power_up();
+
+    // Under A: untagged at blocks 0-7, tagged at 64-71
+    change_epoch(8'h3C);
+    for (int b = 0; b < BANKS; b++) begin
+      slots[b] = random_slot();
+      send_update(make_update(1'b0, INSTALL_VOLUME, bank_region(INSTALL_VOLUME, b, 0), 0, 7, slots[b]));
+    end
+    tagged_fills(INSTALL_VOLUME, 0, 64);
+    for (int b = 0; b < BANKS; b++) begin
+      region = bank_region(INSTALL_VOLUME, b, 0);
+      expect_hit(INSTALL_VOLUME, region, 0, 8, slots[b], "untagged install under A");
+      expect_hit(INSTALL_VOLUME, region, 64, 8, installed_slot(INSTALL_VOLUME, region, 64), "tagged install under A");
+    end
+
+    // Under B both miss, and a read that may allocate gets a new fill, not a pending
+    change_epoch(8'hC3);
+    desc_log.delete();
+    for (int b = 0; b < BANKS; b++) begin
+      region = bank_region(INSTALL_VOLUME, b, 0);
+      expect_miss(INSTALL_VOLUME, region, 0, 8, "untagged install under A, read under B");
+      expect_miss(INSTALL_VOLUME, region, 64, 8, "tagged install under A, read under B");
+    end
+    tagged_fills(INSTALL_VOLUME, 0, 64);
+
+    // The same blocks installed under B replace the old ways and hit
+    for (int b = 0; b < BANKS; b++) begin
+      slots[b] = random_slot();
+      send_update(make_update(1'b0, INSTALL_VOLUME, bank_region(INSTALL_VOLUME, b, 0), 0, 7, slots[b]));
+    end
+    wait_quiet(UPDATE_WINDOW);
+    for (int b = 0; b < BANKS; b++) begin
+      region = bank_region(INSTALL_VOLUME, b, 0);
+      expect_hit(INSTALL_VOLUME, region, 0, 8, slots[b], "installed again under B");
+      expect_hit(INSTALL_VOLUME, region, 64, 8, installed_slot(INSTALL_VOLUME, region, 64), "tagged install under B");
+    end
+
+    // Victims among the ways of an old epoch: ten keys under B move bank 0's counter to 2, eight
+    // more under C go round it once, and a ninth replaces the first of them
+    region = bank_region(INSTALL_VOLUME, 0, 1);
+    for (int k = 0; k < 10; k++)
+      send_update(make_update(1'b0, same_set_volume(INSTALL_VOLUME, k), region, 16, 23, random_slot()));
+    wait_quiet(UPDATE_WINDOW);
+    for (int k = 0; k < 10; k++) begin
+      command_t c;
+      c = make_command(same_set_volume(INSTALL_VOLUME, k), region, 16, 8, 1'b1);
+      read_back(c);
+    end
+    change_epoch(8'h99);
+    for (int k = 10; k < 19; k++)
+      send_update(make_update(1'b0, same_set_volume(INSTALL_VOLUME, k), region, 16, 23, random_slot()));
+    wait_quiet(UPDATE_WINDOW);
+    for (int k = 0; k < 19; k++) read_back(make_command(same_set_volume(INSTALL_VOLUME, k), region, 16, 8, 1'b1));
+
+    // An invalidate clears a way of an old epoch, and the blocks installed again hit
+    change_epoch(8'h66);
+    for (int b = 0; b < BANKS; b++)
+      send_update(make_update(1'b1, INSTALL_VOLUME, bank_region(INSTALL_VOLUME, b, 0), 4, 4));
+    for (int b = 0; b < BANKS; b++) begin
+      slots[b] = random_slot();
+      send_update(make_update(1'b0, INSTALL_VOLUME, bank_region(INSTALL_VOLUME, b, 0), 8, 11, slots[b]));
+    end
+    wait_quiet(UPDATE_WINDOW);
+    for (int b = 0; b < BANKS; b++) begin
+      region = bank_region(INSTALL_VOLUME, b, 0);
+      expect_piece(KIND_MISS, 0, 8);
+      expect_piece(KIND_HIT, 8, 4, slots[b]);
+      expect_read(make_command(INSTALL_VOLUME, region, 0, 12, 1'b1), "invalidate of an old way, then an install");
+    end
+
+    cmd_auto = 1'b1;
+    bk_auto  = 1'b1;
+    traffic_with_reads(500);
+    drain();
+    final_checks();
+  endtask
+
+  // FIRST CYCLES AFTER A CORE RESET
+  // EPOCH is nonzero and traffic runs when the core resets. A write of EPOCH in a long reset gets
+  // ERROR, a read of it in the first fabric cycle after core_rst_n rises gets ERROR while the core
+  // clears, the first OKAY reads 0, and so does a read in the first fabric cycle after the clear. A
+  // read and an install wait through the reset and go at the first edge of their ready; the
+  // install is stamped 0 and hits.
+  task automatic epoch_reset_in_traffic(int hold);
+    bit [31:0] value;
+    ahb_op_t   ops[$];
+    int        polls;
+    answers_enabled = 1'b0;
+    fork
+      core_reset(hold);
+      begin
+        while (core_state != CORE_DOWN) @(posedge core_clk);
+        first_read    = make_command(RESET_VOLUME, 32'h0000_0D01, random_range(0, 24), 8, 1'b1);
+        first_install = make_update(1'b0, RESET_VOLUME, 32'h0000_0D00 + 32'(4 * (core_resets % 2)), 8 * core_resets,
+                                    8 * core_resets + 7, random_slot());
+        cmd_source.push_front('{cmd: first_read, may_alter: 1'b0, workload: 1'b0});
+        bk_queue.push_front(first_install);
+        if (hold >= 24) begin
+          cycles(RESET_GRACE + 1);
+          reg_write(REG_EPOCH, 32'h0000_0077);
+        end
+        wait (core_rst_n === 1'b1);
+        reg_read(REG_EPOCH, value);
+      end
+    join
+    answers_enabled = 1'b0;
+
+    // Until an access is served
+    polls = 0;
+    do begin
+      ops.delete();
+      ops.push_back(ahb_op(1'b0, REG_EPOCH));
+      ahb_sequence(ops);
+      polls++;
+    end while (ops[0].error && polls < 200);
+    if (ops[0].error) fail("EPOCH reads still get ERROR long after the core reset");
+    else if (ops[0].rdata != 32'h0) fail($sformatf("first EPOCH read served after a core reset: 0x%08h", ops[0].rdata));
+    wait_core_up();
+
+    // First fabric cycle after the clear
+    reg_read(REG_EPOCH, value);
+    if (value != 32'h0) fail($sformatf("EPOCH 0x%0h in the first cycle after the clear, expected 0", value));
+    first_transfers();
+  endtask
+
+  task automatic test_eco_core_reset();
+    bit [31:0] value;
+    bit [7:0]  values [3] = '{8'h40, 8'h41, 8'h42};
+    int        holds  [3] = '{30, 12, 1};
+    max_cycles = 24000;
+    power_up();
+    reg_read(REG_EPOCH, value);
+    for (int round = 0; round < 3; round++) begin
+      cmd_auto         = 1'b1;
+      bk_auto          = 1'b1;
+      ready_mode       = READY_RANDOM;
+      answer_delay_min = 4;
+      answer_delay_max = 80;
+      traffic_with_reads(300);
+      change_epoch(values[round]);
+      traffic_with_reads(300);
+      epoch_reset_in_traffic(holds[round]);
+      ready_mode = READY_HIGH;
+      first_served();
+      answers_enabled = 1'b1;
+      cmd_auto        = 1'b0;
+      bk_auto         = 1'b0;
+      cmd_source.delete();
+      wait_quiet();
+    end
+    drain();
+    final_checks();
+  endtask
+
+  // FIRST CYCLES AFTER A FABRIC RESET
+  // EPOCH lives in the core and survives. In the first fabric cycle after each reset a read of it
+  // gets its value, and a command in the first core cycle hits the extents of that epoch. A write
+  // abandoned by a fabric reset, made under the procedure, may or may not have taken effect, and
+  // the read after it tells which.
+  localparam bit [31:0] FABRIC_VOLUME = 32'h0E44_0000;
+
+  task automatic test_eco_fabric_reset();
+    bit [31:0] value;
+    bit [27:0] slots [BANKS];
+    max_cycles = 20000;
+    power_up();
+    change_epoch(8'h66);
+    for (int b = 0; b < BANKS; b++) begin
+      slots[b] = random_slot();
+      send_update(make_update(1'b0, FABRIC_VOLUME, bank_region(FABRIC_VOLUME, b, 0), 0, 7, slots[b]));
+    end
+    wait_quiet(UPDATE_WINDOW);
+    cmd_auto   = 1'b1;
+    bk_auto    = 1'b1;
+    ready_mode = READY_RANDOM;
+    traffic_with_reads(300);
+
+    for (int i = 0; i < 8; i++) begin
+      command_t probe;
+      probe = make_command(FABRIC_VOLUME, bank_region(FABRIC_VOLUME, i % BANKS, 0), 0, 8, 1'b1);
+      fabric_reset_pulse(random_range(1, 6));
+      while (!fabric_rst_n) @(posedge fabric_clk);
+      cmd_source.push_front('{cmd: probe, may_alter: 1'b0, workload: 1'b0});
+      cmd_wait = 0;
+      reg_read(REG_EPOCH, value);
+      if (value != 32'h66) fail($sformatf("EPOCH 0x%0h in the first cycle after a fabric reset, expected 0x66", value));
+      wait_command(probe.tag);
+      pick_logged(probe.tag);
+      if (!picked_single(KIND_HIT, 8) || picked[0].slot != slots[i % BANKS])
+        fail($sformatf("read in the first cycle after a fabric reset got%s, expected one hit at slot %07h", picked_text(),
+                       slots[i % BANKS]));
+      traffic_with_reads(150);
+    end
+
+    // Writes abandoned in flight, each with a value of its own
+    for (int i = 0; i < 6; i++) begin
+      epoch_quiet();
+      fork
+        reg_write(REG_EPOCH, 32'h0000_00B0 + 32'(i));
+        fabric_reset_pulse(random_range(1, 6));
+      join
+      while (!fabric_rst_n) @(posedge fabric_clk);
+      reg_read(REG_EPOCH, value);
+      cmd_hold = 1'b0;
+      for (int b = 0; b < BANKS; b++) read_back(make_command(FABRIC_VOLUME, bank_region(FABRIC_VOLUME, b, 0), 0, 8, 1'b1));
+      cmd_auto = 1'b1;
+      bk_auto  = 1'b1;
+      traffic_with_reads(150);
+    end
+    drain();
+    final_checks();
+  endtask
+
+  // EPOCH CHANGES IN TRAFFIC, each by the procedure
+  task automatic test_eco_procedure();
+    max_cycles = 20000;
+    power_up();
+    cmd_auto   = 1'b1;
+    bk_auto    = 1'b1;
+    ready_mode = READY_RANDOM;
+    ready_long = 1;
+    for (int round = 0; round < 7; round++) begin
+      traffic_with_reads(500);
+      if (round == 3) cmd_gap_zero = 90;
+      change_epoch(8'h11 * 8'(round + 1));
+    end
+    traffic_with_reads(500);
+    drain();
+    final_checks();
+    if (epoch_changes != 7 || stat_epoch_misses == 0)
+      fail($sformatf("%0d epoch changes, %0d lookups with a way of an old epoch", epoch_changes, stat_epoch_misses));
+  endtask
+
+  // D11: A FILL IN FLIGHT ACROSS AN EPOCH CHANGE
+  // A read allocates fill T and the backend holds its install, so a second read is made pending on
+  // T. The procedure waits for T's install and 256 cycles more before the write, so a read after
+  // the change misses and T's data, stamped with the old epoch, never hits. With +unsafe the write
+  // goes while T is in flight: the read after it is trimmed against T, and T installs with the new
+  // epoch.
+  localparam bit [31:0] D11_VOLUME = 32'h0D11_0000;
+
+  task automatic d11_case(int bank, bit [7:0] value, bit unsafe);
+    bit [31:0] region;
+    command_t  fill_cmd;
+    int        tag;
+    region = bank_region(D11_VOLUME, bank, 0);
+    desc_log.delete();
+    answers_enabled = 1'b0;
+    fill_cmd = make_command(D11_VOLUME, region, 0, 8);
+    read_back(fill_cmd);
+    tag = picked_fill_tag();
+    if (tag < 0) fail($sformatf("D11 setup: the read of blocks 0-7 allocated no fill:%s", picked_text()));
+    read_back(make_command(D11_VOLUME, region, 0, 8, 1'b1));
+    if (!picked_single(KIND_PENDING, 8) || picked[0].slot != 28'(32 + tag))
+      fail($sformatf("D11 setup: a read before the change got%s, expected a pending on fill %0d", picked_text(), tag));
+
+    if (unsafe) write_epoch_at_once(value);
+    else change_epoch(value);
+    cmd_hold = 1'b0;
+
+    read_back(make_command(D11_VOLUME, region, 0, 8, 1'b1));
+    if (!picked_single(KIND_MISS, 8) || picked[0].slot != '0)
+      fail($sformatf("D11: bank %0d, a read after the change of EPOCH to %02h got%s, expected one untagged miss", bank,
+                     value, picked_text()));
+    answers_enabled = 1'b1;
+    while (bk_queue.size() > 0 || bk_busy) @(posedge core_clk);
+    wait_quiet(UPDATE_WINDOW);
+    read_back(make_command(D11_VOLUME, region, 0, 8, 1'b1));
+    if (!picked_single(KIND_MISS, 8) || picked[0].slot != '0)
+      fail($sformatf("D11: bank %0d, once fill %0d was installed, a read after the change got%s, expected one untagged miss",
+                     bank, tag, picked_text()));
+    wait_quiet(QUIET_DELAY + TOKEN_DELAY);
+  endtask
+
+  task automatic test_eco_d11();
+    bit unsafe;
+    unsafe     = $test$plusargs("unsafe");
+    max_cycles = 16000;
+    power_up();
+    change_epoch(8'h0D);
+    for (int b = 0; b < BANKS; b++) d11_case(b, 8'hD0 + 8'(b), unsafe);
+    cmd_auto = 1'b1;
+    bk_auto  = 1'b1;
+    traffic_with_reads(400);
+    drain();
+    final_checks();
+  endtask
+
+  // S4: A ZERO FILL COUNT IS NOT ENOUGH
+  // Two ways in which STATUS shows no fill while data from before the change is still to be
+  // installed. In the first the backend intends an untagged install, which no count shows. In the
+  // second a command is still in flight when the count is read, and allocates a fill before the
+  // write. With +unsafe EPOCH is written as soon as the count reads 0, as the architecture plan
+  // had it; otherwise by the procedure.
+  localparam bit [31:0] S4_VOLUME     = 32'h0544_0000;
+  localparam bit [31:0] FILLER_VOLUME = 32'h0545_0000;
+
+  function automatic bit take_update(longint id);
+    foreach (bk_queue[i]) begin
+      if (bk_queue[i].id == id) begin
+        bk_queue[i].not_before = 0;
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic s4_untagged(int bank, bit [7:0] value, bit unsafe);
+    bit [31:0] region;
+    bit [31:0] status;
+    bk_item_t  intended;
+    region   = bank_region(S4_VOLUME, bank, 0);
+    intended = make_update(1'b0, S4_VOLUME, region, 0, 7, random_slot());
+    intended.not_before = NEVER;
+    bk_queue.push_back(intended);
+    reg_read(REG_STATUS, status);
+    if (status[12:8] != 0) fail($sformatf("S4 setup: fill count %0d, expected 0", status[12:8]));
+
+    if (unsafe) begin
+      write_epoch_at_once(value);
+      void'(take_update(intended.id));
+      while (update_waiting(intended.id)) @(posedge core_clk);
+    end else begin
+      void'(take_update(intended.id));
+      change_epoch(value);
+      cmd_hold = 1'b0;
+    end
+    wait_quiet(UPDATE_WINDOW);
+    read_back(make_command(S4_VOLUME, region, 0, 8, 1'b1));
+    if (!picked_single(KIND_MISS, 8) || picked[0].slot != '0)
+      fail($sformatf("S4, untagged install: bank %0d, a read after the change of EPOCH to %02h got%s, expected one untagged miss",
+                     bank, value, picked_text()));
+  endtask
+
+  // Three reads of 32 one-block pieces each ahead of the command hold its trim back for some 48
+  // cycles, so the count is read before its allocation
+  task automatic s4_in_flight(int bank, bit [7:0] value, bit unsafe);
+    bit [31:0] region;
+    bit [31:0] filler_region;
+    bit [31:0] status;
+    command_t  late;
+    int        tag;
+    longint    written;
+    region        = bank_region(S4_VOLUME, bank, 1);
+    for (int k = 0; k < 8; k++) begin
+      filler_region = bank_region(FILLER_VOLUME, (bank + 1 + k) % BANKS, 2 * bank + 8 * k);
+      if (bank_of(FILLER_VOLUME, filler_region + 1) != bank && bank_of(FILLER_VOLUME, filler_region) != bank) break;
+    end
+    for (int b = 240; b < 256; b += 2)
+      send_update(make_update(1'b0, FILLER_VOLUME, filler_region, b, b, random_slot()));
+    for (int b = 0; b < 16; b += 2)
+      send_update(make_update(1'b0, FILLER_VOLUME, filler_region + 1, b, b, random_slot()));
+    wait_quiet(UPDATE_WINDOW);
+
+    desc_log.delete();
+    answers_enabled = 1'b0;
+    cmd_gap_zero    = 100;
+    late            = make_command(S4_VOLUME, region, 0, 8);
+    for (int i = 0; i < 3; i++)
+      cmd_source.push_back('{cmd: make_command(FILLER_VOLUME, filler_region, 240, 32, 1'b1), may_alter: 1'b0,
+                             workload: 1'b0});
+    cmd_source.push_back('{cmd: late, may_alter: 1'b0, workload: 1'b0});
+    cmd_wait = 0;
+    while (command_waiting(late.tag)) @(posedge core_clk);
+    reg_read(REG_STATUS, status);
+    if (status[12:8] != 0) fail($sformatf("S4 setup: fill count %0d with the command in flight, expected 0", status[12:8]));
+
+    if (unsafe) begin
+      cycles(100);
+      written = now_cycle;
+      write_epoch_at_once(value);
+    end else begin
+      change_epoch(value);
+      cmd_hold = 1'b0;
+      written  = now_cycle;
+    end
+    wait_command(late.tag);
+    pick_logged(late.tag);
+    tag = picked_fill_tag();
+    if (tag < 0 || picked[0].cycle >= written)
+      fail($sformatf("S4 setup: the command in flight got%s, expected a miss that allocates before the write at %0d",
+                     picked_text(), written));
+    answers_enabled = 1'b1;
+    while (bk_queue.size() > 0 || bk_busy) @(posedge core_clk);
+    wait_quiet(UPDATE_WINDOW);
+    read_back(make_command(S4_VOLUME, region, 0, 8, 1'b1));
+    if (!picked_single(KIND_MISS, 8) || picked[0].slot != '0)
+      fail($sformatf("S4, command in flight: bank %0d, a read after the change of EPOCH to %02h got%s, expected one untagged miss",
+                     bank, value, picked_text()));
+    wait_quiet(QUIET_DELAY + TOKEN_DELAY);
+  endtask
+
+  task automatic test_eco_s4();
+    bit unsafe;
+    unsafe     = $test$plusargs("unsafe");
+    max_cycles = 24000;
+    power_up();
+    change_epoch(8'h54);
+    for (int b = 0; b < BANKS; b++) s4_untagged(b, 8'h60 + 8'(b), unsafe);
+    for (int b = 0; b < BANKS; b++) s4_in_flight(b, 8'h70 + 8'(b), unsafe);
+    cmd_auto = 1'b1;
+    bk_auto  = 1'b1;
+    traffic_with_reads(400);
+    drain();
+    final_checks();
+  endtask
