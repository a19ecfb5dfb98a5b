--- a/tb/smem_tb.sv
+++ b/tb/smem_tb.sv
@@ -13,7 +13,7 @@
   localparam int STATUS_RING = 8192;
   localparam int MAX_ERRORS = 10;
   localparam int STATUS_WINDOW = 8;
-  localparam string CASE_DIR = "tests/cases";
+  localparam string CASE_DIR = "build/smem_eco2/src/tests/cases";
 
   // RECORD FIELDS
   localparam int H_RST_N = 0;
@@ -1201,7 +1201,7 @@
   endtask
 
   // PEAK ENTRIES
-  // Each trial takes two one-round indexed loads PAIR_GAP edges apart and places one register access at a set
+  // Each trial takes two one-round indexed loads pair_gap edges apart and places one register access at a set
   // offset from the first take edge. The access cycle is the first clk edge after the request flop loads, plus a
   // latency measured with LINEAR_COUNT once for reads and once for writes. A vector taken at edge a holds its
   // entry from edge a+3 (first round in RND) to edge a+10 (results shown).
@@ -1230,6 +1230,7 @@
   bit traffic_on = 1'b0;
   longint trial_start = 0;
   longint pair_take = 0;
+  int pair_gap = PAIR_GAP;
   int pair_vectors = 0;
   bit trial_stall [TRIAL_CYCLES];
   bit trial_filler [TRIAL_CYCLES];
@@ -1250,7 +1251,7 @@
     int count;
     count = 0;
     for (int v = 0; v < pair_vectors; v++)
-      if (n >= pair_take + PAIR_GAP * v + 3 && n < pair_take + PAIR_GAP * v + 10)
+      if (n >= pair_take + pair_gap * v + 3 && n < pair_take + pair_gap * v + 10)
         count++;
     return count;
   endfunction
@@ -1277,7 +1278,7 @@
         count += trial_stall[n - trial_start];
       else
         for (int v = 0; v < pair_vectors; v++)
-          count += int'(n == pair_take + PAIR_GAP * v + 3);
+          count += int'(n == pair_take + pair_gap * v + 3);
     end
     return count;
   endfunction
@@ -1297,13 +1298,13 @@
       trial_stall[i] = seq_stall;
       expected = '0;
       for (int v = 0; v < vectors; v++)
-        if (cycle == first_take + PAIR_GAP * v + 10)
+        if (cycle == first_take + pair_gap * v + 10)
           expected = '1;
       if (pe_rvalid !== expected || seq_rindexed !== (expected != '0))
         fail($sformatf("pe_rvalid %b, seq_rindexed %b in cycle %0d of a pair taken at edge %0d", pe_rvalid,
                        seq_rindexed, cycle, first_take));
       seq_mode = 2'd0;
-      if (vectors > 0 && (cycle + 1 == first_take || (vectors > 1 && cycle + 1 == first_take + PAIR_GAP))) begin
+      if (vectors > 0 && (cycle + 1 == first_take || (vectors > 1 && cycle + 1 == first_take + pair_gap))) begin
         if (seq_stall)
           fail($sformatf("vector of the pair refused in cycle %0d", cycle));
         present_bins();
@@ -1442,7 +1443,7 @@
     // The sorter holds a one-round vector in cycle a+2 alone.
     if (kind == TRIAL_STATUS) begin
       expected = {25'd0, 3'(pair_entries(access)), 2'd0, trial_stall[access - trial_start],
-                  access == pair_take + 2 || access == pair_take + PAIR_GAP + 2};
+                  access == pair_take + 2 || access == pair_take + pair_gap + 2};
       if (value !== expected)
         fail($sformatf("STATUS %s returned 0x%08h, expected 0x%08h", what, value, expected));
       return;
@@ -1596,6 +1597,237 @@
     measure_access_latency(1'b1);
   endtask
 
+  // CLEARING READS
+  // With CTRL[3] set, a read of PEAK_ENTRIES performed in cycle c returns the value held in cycle c and clears it
+  // at edge c+1, and cycle c is not counted. Each trial sets CTRL, places one access among a pair as the peak run
+  // does, then reads CTRL and PEAK_ENTRIES twice, so that the second read shows whether the first one cleared.
+  // The pair is taken six edges apart, so both entries are in use in cycle a+9 alone. A clearing read there
+  // returns 1 and must leave 1, since the one cycle that would raise the peak to 2 is its own.
+
+  localparam logic [31:0] READ_CLEAR = 32'h8;
+  localparam int CLEAR_GAP = 6;
+  localparam int CLEAR_LAST_OFFSET = 17;
+
+  localparam int CLEAR_READ = 0;
+  localparam int CLEAR_READ_OFF = 1;
+  localparam int SET_WITH_CLEAR = 2;
+  localparam int SET_BIT = 3;
+  localparam int UNSET_BIT = 4;
+  localparam int PEAK_WRITE = 5;
+  localparam int NEAR_READ = 6;
+
+  function automatic logic [31:0] clear_setup(input int kind);
+    case (kind)
+      CLEAR_READ, UNSET_BIT, PEAK_WRITE, NEAR_READ: return 32'h3 | READ_CLEAR;
+      default: return 32'h3;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] clear_data(input int kind, input int offset);
+    case (kind)
+      CLEAR_READ_OFF: return offset % 2 ? 32'h8 : 32'hC;
+      SET_WITH_CLEAR: return offset % 4 == 0 ? 32'hB : offset % 4 == 1 ? 32'hF : offset % 4 == 2 ? 32'hFFFFFFFF : 32'hA;
+      SET_BIT: return offset % 2 ? 32'h9 : 32'hD;
+      UNSET_BIT: return offset % 3 == 0 ? 32'h1 : offset % 3 == 1 ? 32'h5 : 32'hFFFFFFF5;
+      PEAK_WRITE: return offset % 3 == 0 ? 32'h0 : offset % 3 == 1 ? 32'h8 : 32'hFFFFFFFF;
+      default: return '0;
+    endcase
+  endfunction
+
+  // Addresses one bit away from PEAK_ENTRIES: STATUS and STALL_COUNT among them, the rest unmapped.
+  function automatic logic [7:0] near_address(input int offset);
+    return A_PEAK_ENTRIES ^ 8'(1 << (offset % 8));
+  endfunction
+
+  function automatic logic [31:0] near_value(input logic [7:0] address, input longint access);
+    if (address == A_STATUS)
+      return {25'd0, 3'(pair_entries(access)), 2'd0, trial_stall[access - trial_start],
+              access == pair_take + 2 || access == pair_take + pair_gap + 2};
+    if (address == A_STALL_COUNT)
+      return pair_count(A_STALL_COUNT, trial_start, access - 1);
+    return '0;
+  endfunction
+
+  task automatic clear_trial(input int kind, input int offset);
+    logic [31:0] value;
+    logic [31:0] setup;
+    logic [31:0] data;
+    logic [31:0] control;
+    logic [31:0] peak;
+    logic [7:0] address;
+    bit write;
+    longint access;
+    longint last;
+    string what;
+    setup = clear_setup(kind);
+    data = clear_data(kind, offset);
+    write = kind >= SET_WITH_CLEAR && kind <= PEAK_WRITE;
+    address = kind == NEAR_READ ? near_address(offset) : kind == PEAK_WRITE || !write ? A_PEAK_ENTRIES : A_CTRL;
+    @(negedge reg_clk);
+    reg_transfer(1'b1, A_CTRL, setup, 1'b1, value);
+
+    // a peak of 2 held with counting off
+    if (kind == CLEAR_READ_OFF) begin
+      @(negedge clk);
+      drive_pair(cycle + 4, 2);
+      @(negedge reg_clk);
+      reg_transfer(1'b1, A_CTRL, data, 1'b1, value);
+    end
+
+    fork
+      begin
+        plan_request(write);
+        reg_transfer(write, address, data, 1'b1, value);
+      end
+      begin
+        wait (plan_ready);
+        @(negedge clk);
+        drive_pair(planned_access - offset, 2);
+      end
+    join
+    plan_ready = 1'b0;
+    access = planned_access;
+    last = trial_start + TRIAL_CYCLES - 1;
+    what = write ? $sformatf("write of 0x%08h to 0x%02h", data, address) : $sformatf("read of 0x%02h", address);
+    what = $sformatf("%s after CTRL 0x%08h, in cycle %0d, %0d after the first take", what, setup, access, offset);
+
+    // the access itself
+    if (kind == CLEAR_READ && value !== pair_peak(trial_start, access - 1))
+      fail($sformatf("clearing %s returned 0x%08h, expected %0d", what, value, pair_peak(trial_start, access - 1)));
+    if (kind == CLEAR_READ_OFF && value !== 32'h2)
+      fail($sformatf("clearing %s with counting off returned 0x%08h, expected 2", what, value));
+    if (kind == NEAR_READ && value !== near_value(address, access))
+      fail($sformatf("%s returned 0x%08h, expected 0x%08h", what, value, near_value(address, access)));
+
+    // state left behind
+    control = kind == CLEAR_READ_OFF || address == A_CTRL ? data : setup;
+    control &= 32'hD;
+    case (kind)
+      CLEAR_READ: peak = pair_peak(access + 1, last);
+      CLEAR_READ_OFF: peak = 0;
+      SET_WITH_CLEAR: peak = data[0] ? pair_peak(access + 1, last) : 0;
+      default: peak = pair_peak(trial_start, last);
+    endcase
+    @(negedge reg_clk);
+    reg_read_check(A_CTRL, control, what);
+    reg_read_check(A_PEAK_ENTRIES, peak, what);
+    reg_read_check(A_PEAK_ENTRIES, control[3] ? 32'h0 : peak, $sformatf("second read, %s", what));
+    if (kind == CLEAR_READ)
+      reg_read_check(A_LINEAR_COUNT, pair_count(A_LINEAR_COUNT, trial_start, last), what);
+  endtask
+
+  // The access raised in the core reset is performed in cycle m+1: a read of CTRL, or a write that sets bit 3.
+  task automatic clear_core_reset(input bit write);
+    logic [31:0] value;
+    longint start;
+    string what;
+    what = $sformatf("%s of CTRL performed in cycle m+1 of the core reset", write ? "write" : "read");
+    @(negedge reg_clk);
+    reg_transfer(1'b1, A_CTRL, 32'h7 | READ_CLEAR, 1'b1, value);
+    traffic_on = 1'b1;
+    fork
+      begin
+        @(negedge clk);
+        stream_bins(0);
+      end
+      begin
+        repeat (40) @(negedge clk);
+        rst_n = 1'b0;
+        repeat (2) @(negedge reg_clk);
+        reg_addr = A_CTRL;
+        reg_write = write;
+        reg_wdata = 32'h1 | READ_CLEAR;
+        reg_req = 1'b1;
+        transfers++;
+        start = reg_cycle;
+        repeat (2) @(negedge reg_clk);
+        @(negedge clk);
+        rst_n = 1'b1;
+        @(negedge reg_clk);
+        wait_ack(1'b1, start, 1'b0, what);
+        if (!write && reg_rdata !== CTRL_RESET)
+          fail($sformatf("CTRL read 0x%08h in the first cycle after the core reset", reg_rdata));
+        finish_transfer();
+        traffic_on = 1'b0;
+      end
+    join
+    repeat (20) @(negedge clk);
+    @(negedge reg_clk);
+    reg_read_check(A_CTRL, write ? 32'h1 | READ_CLEAR : CTRL_RESET, what);
+    reg_read_check(A_PEAK_ENTRIES, 32'h2, what);
+    reg_read_check(A_PEAK_ENTRIES, write ? 32'h0 : 32'h2, $sformatf("second read after the %s", what));
+  endtask
+
+  // The traffic under the register resets never holds two entries, so a peak of 2 is the pair's, and it keeps
+  // one entry in use in every 14 cycles, so a read that comes 20 or more cycles after a clear returns 1.
+  task automatic clear_register_reset();
+    logic [31:0] value;
+    @(negedge reg_clk);
+    reg_transfer(1'b1, A_CTRL, 32'h3 | READ_CLEAR, 1'b1, value);
+    @(negedge clk);
+    drive_pair(cycle + 4, 2);
+    traffic_on = 1'b1;
+    fork
+      begin
+        @(negedge clk);
+        stream_bins(11);
+      end
+      begin
+        // reset with no transfer, then a clearing read raised in cycle m+1
+        @(negedge reg_clk);
+        reg_reset_pulse(4);
+        while (reg_cycle < reg_reset_m + 1)
+          @(negedge reg_clk);
+        reg_addr = A_PEAK_ENTRIES;
+        reg_write = 1'b0;
+        reg_req = 1'b1;
+        transfers++;
+        expect_ack_after_release("clearing read of PEAK_ENTRIES in the first cycle after the register reset");
+        if (reg_rdata !== 32'h2)
+          fail($sformatf("PEAK_ENTRIES read 0x%08h in the first cycle after the register reset", reg_rdata));
+        finish_transfer();
+
+        // The core performs the read before the reset cuts the transfer and again after it, since reg_req
+        // stays high. The first access clears, so the master gets the stream's peak since then.
+        repeat (3) @(negedge reg_clk);
+        reg_addr = A_PEAK_ENTRIES;
+        reg_write = 1'b0;
+        reg_req = 1'b1;
+        transfers++;
+        @(negedge reg_clk);
+        reg_reset_pulse(5);
+        expect_ack_after_release("clearing read of PEAK_ENTRIES held across the register reset");
+        if (reg_rdata !== 32'h1)
+          fail($sformatf("PEAK_ENTRIES read 0x%08h across the register reset, expected 1", reg_rdata));
+        finish_transfer();
+        traffic_on = 1'b0;
+      end
+    join
+    repeat (20) @(negedge clk);
+    @(negedge reg_clk);
+    reg_read_check(A_PEAK_ENTRIES, 32'h1, "traffic after a clearing read across the register reset");
+    reg_read_check(A_PEAK_ENTRIES, 32'h0, "second read after the register resets");
+    reg_read_check(A_CTRL, 32'h1 | READ_CLEAR, "after the register resets");
+  endtask
+
+  task automatic peak_clear_run();
+    watchdog_cycles = 1000000;
+    if (depth < 2) begin
+      $display("BENCH FAIL %s: needs RETURN_DEPTH 2 or more, not %0d", test_name, depth);
+      $finish;
+    end
+    pair_gap = CLEAR_GAP;
+    mark_reference();
+    measure_access_latency(1'b0);
+    for (int kind = CLEAR_READ; kind <= NEAR_READ; kind++)
+      for (int offset = FIRST_OFFSET; offset <= CLEAR_LAST_OFFSET; offset++)
+        clear_trial(kind, offset);
+    clear_core_reset(1'b0);
+    clear_core_reset(1'b1);
+    clear_register_reset();
+    measure_access_latency(1'b1);
+  endtask
+
   // PREAMBLE
 
   task automatic start_up();
@@ -1621,7 +1853,7 @@
     reg_transfer(1'b0, A_ID, '0, 1'b1, value);
     id_value = value;
     depth = value[7:0];
-    if (value[31:8] !== 24'h534D02 || depth < 1 || depth > 4) begin
+    if (value[31:8] !== 24'h534D03 || depth < 1 || depth > 4) begin
       $display("BENCH FAIL %s: ID reads 0x%08h", test_name, value);
       $finish;
     end
@@ -1641,6 +1873,8 @@
       end
       "peak":
         peak_run();
+      "peak_clear":
+        peak_clear_run();
       default: begin
         $display("BENCH FAIL unknown run '%s'", test_name);
         $finish;
