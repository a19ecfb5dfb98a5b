--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -319,7 +319,7 @@
     end else begin
       $display("FAIL stimulus/registers: %0d of %0d transfers completed", transfers_done, transfers_started);
     end
-    if (id_read[31:8] === 24'h534D02) begin
+    if (id_read[31:8] === 24'h534D03) begin
       $display("pass stimulus/id: ID reads %h", id_read);
     end else begin
       $display("FAIL stimulus/id: ID reads %h", id_read);
