diff --git a/rtl/bank/erc_bank.sv b/rtl/bank/erc_bank.sv
index deb385b..7c19335 100644
--- a/rtl/bank/erc_bank.sv
+++ b/rtl/bank/erc_bank.sv
@@ -193,6 +193,7 @@ module erc_bank
     .region         (request_region),
     .first          (request_first),
     .last           (request_last),
+    .epoch          (cfg_epoch_q),
     .pop            (check_valid && rank_ready),
     .head_valid     (check_valid),
     .head_hit       (check_hit),
diff --git a/rtl/bank/erc_bank_check.sv b/rtl/bank/erc_bank_check.sv
index 55b41b6..695f884 100644
--- a/rtl/bank/erc_bank_check.sv
+++ b/rtl/bank/erc_bank_check.sv
@@ -11,6 +11,7 @@ module erc_bank_check
   input  logic [31:0]            region,
   input  logic [7:0]             first,
   input  logic [7:0]             last,
+  input  logic [7:0]             epoch,
   input  logic                   pop,
   output logic                   head_valid,
   output logic [WAYS-1:0]        head_hit,
@@ -40,6 +41,7 @@ module erc_bank_check
       .region       (region),
       .first        (first),
       .last         (last),
+      .epoch        (epoch),
       .hit          (hit[w]),
       .match        (match[w]),
       .free         (free[w]),
diff --git a/rtl/bank/erc_bank_way_check.sv b/rtl/bank/erc_bank_way_check.sv
index 9b9e1cc..ff08466 100644
--- a/rtl/bank/erc_bank_way_check.sv
+++ b/rtl/bank/erc_bank_way_check.sv
@@ -1,4 +1,4 @@
-// Key, parity and overlap check of one way, with the hit clipped to the request.
+// Key, epoch, parity and overlap check of one way, with the hit clipped to the request.
 module erc_bank_way_check
   import erc_pkg::*;
 (
@@ -7,6 +7,7 @@ module erc_bank_way_check
   input  logic [31:0] region,
   input  logic [7:0]  first,
   input  logic [7:0]  last,
+  input  logic [7:0]  epoch,
   output logic        hit,           // lookup hit
   output logic        match,         // valid, same key and overlapping, for updates
   output logic        free,          // invalid or bad parity
@@ -18,6 +19,7 @@ module erc_bank_way_check
 
   logic        parity_good;
   logic        key_equal;
+  logic        epoch_equal;
   logic        overlap;
   logic [8:0]  way_end;
   logic        starts_before;
@@ -29,10 +31,11 @@ module erc_bank_way_check
   // QUALIFICATION
   assign parity_good = (parity_of(entry) == entry.parity);
   assign key_equal   = (entry.volume == volume) && (entry.region == region);
+  assign epoch_equal = (entry.epoch == epoch);
   assign way_end     = {1'b0, entry.start} + {1'b0, entry.len_m1};
   assign overlap     = (entry.start <= last) && (way_end >= {1'b0, first});
 
-  assign hit   = entry.valid & key_equal & parity_good & overlap;
+  assign hit   = entry.valid & key_equal & epoch_equal & parity_good & overlap;
   assign match = entry.valid & key_equal & overlap;
   assign free  = !entry.valid || !parity_good;
   assign bad   = entry.valid && !parity_good;
diff --git a/rtl/ozieri_erc.sv b/rtl/ozieri_erc.sv
index 893ec7d..1b3a98a 100644
--- a/rtl/ozieri_erc.sv
+++ b/rtl/ozieri_erc.sv
@@ -140,6 +140,7 @@ module ozieri_erc
 
   logic                cfg_alloc;
   logic                cfg_parity_inject;
+  logic [7:0]          cfg_epoch;
 
   // CORE STATE (north-west edge)
   logic       core_ready;
@@ -486,7 +487,8 @@ module ozieri_erc
     .counters          (counter_values),
     .counter_clear     (counter_clear),
     .cfg_alloc         (cfg_alloc),
-    .cfg_parity_inject (cfg_parity_inject)
+    .cfg_parity_inject (cfg_parity_inject),
+    .cfg_epoch         (cfg_epoch)
   );
 
   erc_counters u_counters (
@@ -520,7 +522,7 @@ module ozieri_erc
     .beat_valid        (bank_beat_valid[0]),
     .beat_data         (bank_beat_data[0]),
     .beat_credit       (bank_beat_credit[0]),
-    .cfg_epoch         (8'h00),
+    .cfg_epoch         (cfg_epoch),
     .cfg_parity_inject (cfg_parity_inject),
     .ready             (bank_ready[0]),
     .parity_error      (bank_parity_error[0])
@@ -542,7 +544,7 @@ module ozieri_erc
     .beat_valid        (bank_beat_valid[1]),
     .beat_data         (bank_beat_data[1]),
     .beat_credit       (bank_beat_credit[1]),
-    .cfg_epoch         (8'h00),
+    .cfg_epoch         (cfg_epoch),
     .cfg_parity_inject (cfg_parity_inject),
     .ready             (bank_ready[1]),
     .parity_error      (bank_parity_error[1])
@@ -564,7 +566,7 @@ module ozieri_erc
     .beat_valid        (bank_beat_valid[2]),
     .beat_data         (bank_beat_data[2]),
     .beat_credit       (bank_beat_credit[2]),
-    .cfg_epoch         (8'h00),
+    .cfg_epoch         (cfg_epoch),
     .cfg_parity_inject (cfg_parity_inject),
     .ready             (bank_ready[2]),
     .parity_error      (bank_parity_error[2])
@@ -586,7 +588,7 @@ module ozieri_erc
     .beat_valid        (bank_beat_valid[3]),
     .beat_data         (bank_beat_data[3]),
     .beat_credit       (bank_beat_credit[3]),
-    .cfg_epoch         (8'h00),
+    .cfg_epoch         (cfg_epoch),
     .cfg_parity_inject (cfg_parity_inject),
     .ready             (bank_ready[3]),
     .parity_error      (bank_parity_error[3])
diff --git a/rtl/top/erc_ahb_slave.sv b/rtl/top/erc_ahb_slave.sv
index 1db3565..4e5bf35 100644
--- a/rtl/top/erc_ahb_slave.sv
+++ b/rtl/top/erc_ahb_slave.sv
@@ -62,8 +62,8 @@ module erc_ahb_slave (
 
   // REGISTER MAP
   // A word that the map does not name is refused in the data phase, as a
-  // misaligned transfer is, and never reaches the core.
-  assign unmapped = (request_word > 10'h00C) || (request_word == 10'h003);
+  // misaligned transfer is, and never reaches the core. EPOCH fills 0x00C.
+  assign unmapped = (request_word > 10'h00C);
 
   // DATA PHASE
   always_ff @(posedge clk) begin
diff --git a/rtl/top/erc_regs.sv b/rtl/top/erc_regs.sv
index 121e9d8..6d5dac8 100644
--- a/rtl/top/erc_regs.sv
+++ b/rtl/top/erc_regs.sv
@@ -6,7 +6,7 @@ module erc_regs (
   input  logic        write,
   input  logic [9:0]  word,           // haddr[11:2]
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [31:0] write_data,     // CTRL keeps two bits
+  input  logic [31:0] write_data,     // CTRL keeps two bits, EPOCH eight
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [31:0] read_data,
   input  logic        core_ready,
@@ -14,7 +14,8 @@ module erc_regs (
   input  logic [31:0] counters [9],
   output logic [8:0]  counter_clear,
   output logic        cfg_alloc,
-  output logic        cfg_parity_inject
+  output logic        cfg_parity_inject,
+  output logic [7:0]  cfg_epoch
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4552_4301;
@@ -30,6 +31,14 @@ module erc_regs (
     end
   end
 
+  // EPOCH
+  always_ff @(posedge clk) begin
+    if (rst)
+      cfg_epoch <= 8'h00;
+    else if (access && write && (word == 10'h003))
+      cfg_epoch <= write_data[7:0];
+  end
+
   for (genvar i = 0; i < 9; i++) begin : g_clear
     assign counter_clear[i] = access && write && (word == 10'(4 + i));
   end
@@ -41,6 +50,7 @@ module erc_regs (
       10'h000: read_data = ID_VALUE;
       10'h001: read_data = {30'b0, cfg_parity_inject, cfg_alloc};
       10'h002: read_data = {19'b0, fill_count, 7'b0, core_ready};
+      10'h003: read_data = {24'b0, cfg_epoch};
       default: begin
         for (int i = 0; i < 9; i++) begin
           if (word == 10'(4 + i)) begin
