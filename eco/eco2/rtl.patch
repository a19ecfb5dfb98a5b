--- a/rtl/smem_regs.sv
+++ b/rtl/smem_regs.sv
@@ -29,7 +29,7 @@
   output logic        gate_force
 );
 
-  localparam logic [31:0] ID = {24'h534D02, 8'(RETURN_DEPTH)};
+  localparam logic [31:0] ID = {24'h534D03, 8'(RETURN_DEPTH)};
 
   // REGISTER MAP
   localparam logic [7:0] ADDR_ID = 8'h00;
@@ -49,7 +49,7 @@
   logic        take;
   logic        write_q;
   logic [7:0]  address_q;
-  logic [2:0]  wdata_q;   // only CTRL is writable
+  logic [3:0]  wdata_q;   // only CTRL is writable
   logic        ack_sync;
   logic        ack_delayed;
   logic [31:0] rdata_q;
@@ -61,6 +61,8 @@
   logic [31:0] read_word;
   logic [31:0] read_hold;
   logic        count_enable;
+  logic        peak_read_clear;
+  logic        clear_peak;
   logic [31:0] linear_count;
   logic [31:0] irregular_count;
   logic [31:0] round_count;
@@ -94,7 +96,7 @@
     if (take) begin
       write_q <= reg_write;
       address_q <= reg_addr;
-      wdata_q <= reg_wdata[2:0];
+      wdata_q <= reg_wdata[3:0];
     end
   end
 
@@ -154,7 +156,7 @@
   always_comb begin
     case (address_q)
       ADDR_ID: read_word = ID;
-      ADDR_CTRL: read_word = {29'd0, gate_force, 1'b0, count_enable};
+      ADDR_CTRL: read_word = {28'd0, peak_read_clear, gate_force, 1'b0, count_enable};
       ADDR_STATUS: read_word = {25'd0, entries_in_use, 2'd0, stall, sorter_busy};
       ADDR_LINEAR_COUNT: read_word = linear_count;
       ADDR_IRREGULAR_COUNT: read_word = irregular_count;
@@ -172,14 +174,19 @@
     if (core_reset) begin
       count_enable <= 1'b1;
       gate_force <= 1'b0;
+      peak_read_clear <= 1'b0;
     end else if (access && write_q && address_q == ADDR_CTRL) begin
       count_enable <= wdata_q[0];
       gate_force <= wdata_q[2];
+      peak_read_clear <= wdata_q[3];
     end
   end
 
   assign clear_counters = access & write_q & (address_q == ADDR_CTRL) & wdata_q[1];
 
+  // A read of PEAK_ENTRIES clears it when CTRL[3] is set (ECO 2).
+  assign clear_peak = access & ~write_q & (address_q == ADDR_PEAK_ENTRIES) & peak_read_clear;
+
   // COUNTERS
   always_ff @(posedge clk) begin
     if (core_reset || clear_counters) begin
@@ -201,7 +208,7 @@
 
   // PEAK ENTRIES
   always_ff @(posedge clk) begin
-    if (core_reset || clear_counters) begin
+    if (core_reset || clear_counters || clear_peak) begin
       peak_entries <= '0;
     end else if (count_enable && entries_in_use > peak_entries) begin
       peak_entries <= entries_in_use;
