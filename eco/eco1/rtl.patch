--- a/rtl/smem_regs.sv
+++ b/rtl/smem_regs.sv
@@ -29,7 +29,7 @@
   output logic        gate_force
 );
 
-  localparam logic [31:0] ID = {24'h534D01, 8'(RETURN_DEPTH)};
+  localparam logic [31:0] ID = {24'h534D02, 8'(RETURN_DEPTH)};
 
   // REGISTER MAP
   localparam logic [7:0] ADDR_ID = 8'h00;
@@ -41,6 +41,7 @@
   localparam logic [7:0] ADDR_MERGE_COUNT = 8'h1C;
   localparam logic [7:0] ADDR_STALL_COUNT = 8'h20;
   localparam logic [7:0] ADDR_ERROR_COUNT = 8'h24;
+  localparam logic [7:0] ADDR_PEAK_ENTRIES = 8'h28;
 
   logic        reg_rst_n_sync;
   logic        reg_reset;
@@ -66,6 +67,7 @@
   logic [31:0] merge_count;
   logic [31:0] stall_count;
   logic [31:0] error_count;
+  logic [2:0]  peak_entries;
 
   // REGISTER DOMAIN
   smem_sync u_reset_sync (
@@ -160,6 +162,7 @@
       ADDR_MERGE_COUNT: read_word = merge_count;
       ADDR_STALL_COUNT: read_word = stall_count;
       ADDR_ERROR_COUNT: read_word = error_count;
+      ADDR_PEAK_ENTRIES: read_word = {29'd0, peak_entries};
       default: read_word = '0;
     endcase
   end
@@ -196,4 +199,13 @@
     end
   end
 
+  // PEAK ENTRIES
+  always_ff @(posedge clk) begin
+    if (core_reset || clear_counters) begin
+      peak_entries <= '0;
+    end else if (count_enable && entries_in_use > peak_entries) begin
+      peak_entries <= entries_in_use;
+    end
+  end
+
 endmodule
