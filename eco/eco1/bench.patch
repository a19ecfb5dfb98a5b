--- a/tb/smem_tb.sv
+++ b/tb/smem_tb.sv
@@ -13,6 +13,7 @@
   localparam int STATUS_RING = 8192;
   localparam int MAX_ERRORS = 10;
   localparam int STATUS_WINDOW = 8;
+  localparam string CASE_DIR = "build/smem_eco1/src/tests/cases";
 
   // RECORD FIELDS
   localparam int H_RST_N = 0;
@@ -45,6 +46,9 @@
   localparam logic [7:0] A_CTRL = 8'h04;
   localparam logic [7:0] A_STATUS = 8'h08;
   localparam logic [7:0] A_LINEAR_COUNT = 8'h10;
+  localparam logic [7:0] A_ROUND_COUNT = 8'h18;
+  localparam logic [7:0] A_STALL_COUNT = 8'h20;
+  localparam logic [7:0] A_PEAK_ENTRIES = 8'h28;
   localparam logic [31:0] CTRL_RESET = 32'h1;
 
   // SHADOW STATES
@@ -654,13 +658,13 @@
   function automatic string case_file(input string name, input int return_depth);
     int descriptor;
     string path;
-    path = $sformatf("tests/cases/%s_d%0d.hex", name, return_depth);
+    path = $sformatf("%s/%s_d%0d.hex", CASE_DIR, name, return_depth);
     descriptor = $fopen(path, "r");
     if (descriptor != 0) begin
       $fclose(descriptor);
       return path;
     end
-    return $sformatf("tests/cases/%s.hex", name);
+    return $sformatf("%s/%s.hex", CASE_DIR, name);
   endfunction
 
   task automatic load_trace(input string name);
@@ -1196,6 +1200,402 @@
     idle_expected = 1'b0;
   endtask
 
+  // PEAK ENTRIES
+  // Each trial takes two one-round indexed loads PAIR_GAP edges apart and places one register access at a set
+  // offset from the first take edge. The access cycle is the first clk edge after the request flop loads, plus a
+  // latency measured with LINEAR_COUNT once for reads and once for writes. A vector taken at edge a holds its
+  // entry from edge a+3 (first round in RND) to edge a+10 (results shown).
+
+  localparam int TRIAL_CYCLES = 72;
+  localparam int FILL_CYCLES = 60;
+  localparam int PAIR_GAP = 4;
+  localparam int FIRST_OFFSET = 1;
+  localparam int LAST_OFFSET = 14;
+  localparam int PHASE_MARGIN_PS = 10;
+  localparam logic [10:0] BINS = 11'd1280;
+
+  localparam int TRIAL_STATUS = 0;
+  localparam int TRIAL_READ = 1;
+  localparam int TRIAL_OFF = 2;
+  localparam int TRIAL_ON = 3;
+  localparam int TRIAL_CLEAR = 4;
+  localparam int TRIAL_CLEAR_OFF = 5;
+
+  longint reference_cycle = 0;  // a clk edge and its time, from which later edges are placed
+  longint reference_ps = 0;
+  longint read_latency = 0;
+  longint write_latency = 0;
+  longint planned_access = 0;
+  bit plan_ready = 1'b0;
+  bit traffic_on = 1'b0;
+  longint trial_start = 0;
+  longint pair_take = 0;
+  int pair_vectors = 0;
+  bit trial_stall [TRIAL_CYCLES];
+  bit trial_filler [TRIAL_CYCLES];
+
+  // Lane p loads bank p, so the vector passes in one round.
+  task automatic present_bins();
+    seq_mode = 2'd2;
+    seq_base = $urandom;
+    seq_offset = BINS - seq_base;
+    seq_stride = $urandom;
+    pe_valid = '1;
+    pe_store = '0;
+    for (int lane = 0; lane < LANES; lane++)
+      pe_addr[11*lane +: 11] = 11'(9 * lane);
+  endtask
+
+  function automatic int pair_entries(input longint n);
+    int count;
+    count = 0;
+    for (int v = 0; v < pair_vectors; v++)
+      if (n >= pair_take + PAIR_GAP * v + 3 && n < pair_take + PAIR_GAP * v + 10)
+        count++;
+    return count;
+  endfunction
+
+  function automatic logic [31:0] pair_peak(input longint first, input longint last);
+    int peak;
+    peak = 0;
+    for (longint n = first; n <= last; n++)
+      if (pair_entries(n) > peak)
+        peak = pair_entries(n);
+    return peak;
+  endfunction
+
+  // Counter events of cycles first to last: a filler taken at edge n, a stall in cycle n, a round in RND at n.
+  function automatic logic [31:0] pair_count(input logic [7:0] address, input longint first, input longint last);
+    int count;
+    count = 0;
+    for (longint n = first; n <= last; n++) begin
+      if (n < trial_start || n >= trial_start + TRIAL_CYCLES)
+        continue;
+      if (address == A_LINEAR_COUNT)
+        count += trial_filler[n - trial_start];
+      else if (address == A_STALL_COUNT)
+        count += trial_stall[n - trial_start];
+      else
+        for (int v = 0; v < pair_vectors; v++)
+          count += int'(n == pair_take + PAIR_GAP * v + 3);
+    end
+    return count;
+  endfunction
+
+  // Called just after a clk falling edge. Fillers are stride-1 vectors with no valid lane, presented in every
+  // cycle with the stall low, so that each cycle of the trial moves LINEAR_COUNT, STALL_COUNT or ROUND_COUNT.
+  task automatic drive_pair(input longint first_take, input int vectors);
+    logic [7:0] expected;
+    pair_take = first_take;
+    pair_vectors = vectors;
+    trial_start = cycle;
+    for (int i = 0; i < TRIAL_CYCLES; i++) begin
+      trial_stall[i] = 1'b0;
+      trial_filler[i] = 1'b0;
+    end
+    for (int i = 0; i < TRIAL_CYCLES; i++) begin
+      trial_stall[i] = seq_stall;
+      expected = '0;
+      for (int v = 0; v < vectors; v++)
+        if (cycle == first_take + PAIR_GAP * v + 10)
+          expected = '1;
+      if (pe_rvalid !== expected || seq_rindexed !== (expected != '0))
+        fail($sformatf("pe_rvalid %b, seq_rindexed %b in cycle %0d of a pair taken at edge %0d", pe_rvalid,
+                       seq_rindexed, cycle, first_take));
+      seq_mode = 2'd0;
+      if (vectors > 0 && (cycle + 1 == first_take || (vectors > 1 && cycle + 1 == first_take + PAIR_GAP))) begin
+        if (seq_stall)
+          fail($sformatf("vector of the pair refused in cycle %0d", cycle));
+        present_bins();
+      end else if (!seq_stall && i < FILL_CYCLES) begin
+        seq_mode = 2'd1;
+        seq_stride = 11'd1;
+        pe_valid = '0;
+        trial_filler[i + 1] = 1'b1;
+      end
+      @(negedge clk);
+    end
+    seq_mode = 2'd0;
+  endtask
+
+  // Times pass through a real variable, since Verilator takes $realtime in whole ns inside an expression.
+  task automatic mark_reference();
+    real now_ns;
+    @(posedge clk);
+    now_ns = $realtime;
+    reference_ps = $rtoi(now_ns * 1000.0 + 0.5);
+    @(negedge clk);
+    reference_cycle = cycle;
+  endtask
+
+  // Returns at the reg_clk falling edge on which the request is to rise, with planned_access set. Requests whose
+  // flop would load within a few ps of a clk edge are put off, since their first sampling edge is a race.
+  task automatic plan_request(input bit write);
+    real now_ns;
+    longint period_ps;
+    longint flop_ps;
+    longint phase_ps;
+    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
+    do begin
+      @(negedge reg_clk);
+      now_ns = $realtime;
+      flop_ps = $rtoi((now_ns + 2.5 * reg_period_ns) * 1000.0 + 0.5);
+      phase_ps = (flop_ps - reference_ps) % period_ps;
+    end while (phase_ps < PHASE_MARGIN_PS || phase_ps > period_ps - PHASE_MARGIN_PS);
+    planned_access = reference_cycle + (flop_ps - reference_ps) / period_ps + 1
+                     + (write ? write_latency : read_latency);
+    plan_ready = 1'b1;
+    repeat (2) @(negedge reg_clk);
+  endtask
+
+  // Fillers alone, with one access placed among them; gives the cycle the access was performed in. A count read
+  // in cycle c holds the fillers taken at edges trial_start+1 to c-1, and a write that stops the count in cycle
+  // c leaves those taken up to edge c.
+  task automatic filler_access(input bit write, output longint access);
+    logic [31:0] value;
+    @(negedge reg_clk);
+    reg_transfer(1'b1, A_CTRL, 32'h3, 1'b1, value);
+    fork
+      begin
+        plan_request(write);
+        reg_transfer(write, write ? A_CTRL : A_LINEAR_COUNT, '0, 1'b1, value);
+      end
+      begin
+        wait (plan_ready);
+        @(negedge clk);
+        drive_pair(0, 0);
+      end
+    join
+    plan_ready = 1'b0;
+    if (write) begin
+      @(negedge reg_clk);
+      reg_transfer(1'b0, A_LINEAR_COUNT, '0, 1'b1, value);
+      access = trial_start + longint'(value);
+    end else
+      access = trial_start + longint'(value) + 1;
+  endtask
+
+  task automatic measure_access_latency(input bit known);
+    longint access;
+    if (!known) begin
+      read_latency = 0;
+      write_latency = 0;
+    end
+    for (int write = 0; write < 2; write++) begin
+      filler_access(write, access);
+      if (known) begin
+        if (access != planned_access)
+          fail($sformatf("%s performed in cycle %0d, expected %0d from the measured latency",
+                         write ? "write" : "read", access, planned_access));
+      end else if (write)
+        write_latency = access - planned_access;
+      else
+        read_latency = access - planned_access;
+    end
+    if (read_latency < 1 || read_latency > 8 || write_latency < 0 || write_latency > 8) begin
+      $display("BENCH FAIL %s: register accesses %0d (read) and %0d (write) clk edges after the request flop",
+               test_name, read_latency, write_latency);
+      $finish;
+    end
+  endtask
+
+  function automatic logic [31:0] trial_data(input int kind, input int offset);
+    case (kind)
+      TRIAL_OFF: return offset % 2 ? 32'h0 : 32'h4;
+      TRIAL_ON: return offset % 2 ? 32'h1 : 32'h5;
+      TRIAL_CLEAR: return offset % 3 == 0 ? 32'h3 : offset % 3 == 1 ? 32'h7 : 32'hFFFFFFFF;
+      TRIAL_CLEAR_OFF: return offset % 3 == 0 ? 32'h2 : offset % 3 == 1 ? 32'h6 : 32'hFFFFFFFE;
+      default: return '0;
+    endcase
+  endfunction
+
+  task automatic peak_trial(input int kind, input int offset);
+    logic [31:0] value;
+    logic [31:0] data;
+    longint access;
+    longint last;
+    longint first_counted;
+    longint last_counted;
+    logic [31:0] expected;
+    string what;
+    data = trial_data(kind, offset);
+    @(negedge reg_clk);
+    reg_transfer(1'b1, A_CTRL, kind == TRIAL_ON ? 32'h2 : 32'h3, 1'b1, value);
+    fork
+      begin
+        plan_request(kind > TRIAL_READ);
+        reg_transfer(kind > TRIAL_READ, kind == TRIAL_STATUS ? A_STATUS : kind == TRIAL_READ ? A_PEAK_ENTRIES : A_CTRL,
+                     data, 1'b1, value);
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
+    what = kind <= TRIAL_READ ? "read" : $sformatf("CTRL write of 0x%08h", data);
+    what = $sformatf("%s in cycle %0d, %0d after the first take", what, access, offset);
+
+    // The sorter holds a one-round vector in cycle a+2 alone.
+    if (kind == TRIAL_STATUS) begin
+      expected = {25'd0, 3'(pair_entries(access)), 2'd0, trial_stall[access - trial_start],
+                  access == pair_take + 2 || access == pair_take + PAIR_GAP + 2};
+      if (value !== expected)
+        fail($sformatf("STATUS %s returned 0x%08h, expected 0x%08h", what, value, expected));
+      return;
+    end
+    if (kind == TRIAL_READ) begin
+      if (value !== pair_peak(trial_start, access - 1))
+        fail($sformatf("PEAK_ENTRIES %s returned 0x%08h, expected %0d", what, value,
+                       pair_peak(trial_start, access - 1)));
+      return;
+    end
+
+    // counted cycles
+    first_counted = trial_start;
+    last_counted = last;
+    if (kind == TRIAL_OFF)
+      last_counted = access;
+    else if (kind == TRIAL_CLEAR_OFF)
+      first_counted = last + 1;
+    else
+      first_counted = access + 1;
+    @(negedge reg_clk);
+    reg_read_check(A_LINEAR_COUNT, pair_count(A_LINEAR_COUNT, first_counted, last_counted), what);
+    reg_read_check(A_STALL_COUNT, pair_count(A_STALL_COUNT, first_counted, last_counted), what);
+    reg_read_check(A_ROUND_COUNT, pair_count(A_ROUND_COUNT, first_counted, last_counted), what);
+    reg_read_check(A_PEAK_ENTRIES, pair_peak(first_counted, last_counted), what);
+  endtask
+
+  // Called just after a clk falling edge. Presents the vector whenever the stall is low and the spacing has
+  // passed, so a spacing of 0 keeps one or two entries in use and one of 11 never more than one.
+  task automatic stream_bins(input int spacing);
+    int idle;
+    idle = 0;
+    while (traffic_on) begin
+      seq_mode = 2'd0;
+      if (idle > 0)
+        idle--;
+      else if (!seq_stall) begin
+        present_bins();
+        idle = spacing;
+      end
+      @(negedge clk);
+    end
+    seq_mode = 2'd0;
+  endtask
+
+  task automatic peak_core_reset();
+    logic [31:0] value;
+    longint start;
+    @(negedge reg_clk);
+    reg_transfer(1'b1, A_CTRL, 32'h3, 1'b1, value);
+    traffic_on = 1'b1;
+    fork
+      begin
+        @(negedge clk);
+        stream_bins(0);
+      end
+      begin
+        repeat (40) @(negedge clk);
+        @(negedge reg_clk);
+        reg_transfer(1'b1, A_CTRL, 32'h4, 1'b1, value);
+        @(negedge clk);
+        rst_n = 1'b0;
+
+        // read raised in the reset, performed in cycle m+1
+        repeat (2) @(negedge reg_clk);
+        reg_addr = A_PEAK_ENTRIES;
+        reg_write = 1'b0;
+        reg_req = 1'b1;
+        transfers++;
+        start = reg_cycle;
+        repeat (2) @(negedge reg_clk);
+        @(negedge clk);
+        rst_n = 1'b1;
+        @(negedge reg_clk);
+        wait_ack(1'b1, start, 1'b0, "read of PEAK_ENTRIES held by the core reset");
+        if (reg_rdata !== 32'h0)
+          fail($sformatf("PEAK_ENTRIES read 0x%08h in the first cycle after the core reset", reg_rdata));
+        finish_transfer();
+        traffic_on = 1'b0;
+      end
+    join
+    repeat (20) @(negedge clk);
+    @(negedge reg_clk);
+    reg_read_check(A_CTRL, CTRL_RESET, "after the core reset under traffic");
+    reg_read_check(A_PEAK_ENTRIES, 32'h2, "counted from the core reset on");
+  endtask
+
+  task automatic peak_register_reset();
+    logic [31:0] value;
+    @(negedge reg_clk);
+    reg_transfer(1'b1, A_CTRL, 32'h3, 1'b1, value);
+    @(negedge clk);
+    drive_pair(cycle + 4, 2);
+    @(negedge reg_clk);
+    reg_read_check(A_PEAK_ENTRIES, 32'h2, "pair before the register resets");
+    traffic_on = 1'b1;
+    fork
+      begin
+        @(negedge clk);
+        stream_bins(11);
+      end
+      begin
+        // read raised, register reset before the acknowledge
+        @(negedge reg_clk);
+        reg_addr = A_PEAK_ENTRIES;
+        reg_write = 1'b0;
+        reg_req = 1'b1;
+        transfers++;
+        @(negedge reg_clk);
+        reg_reset_pulse(5);
+        expect_ack_after_release("read of PEAK_ENTRIES held across the register reset");
+        if (reg_rdata !== 32'h2)
+          fail($sformatf("PEAK_ENTRIES read 0x%08h across the register reset", reg_rdata));
+        finish_transfer();
+
+        // reset with no transfer, then a read raised in cycle m+1
+        repeat (3) @(negedge reg_clk);
+        reg_reset_pulse(4);
+        while (reg_cycle < reg_reset_m + 1)
+          @(negedge reg_clk);
+        reg_addr = A_PEAK_ENTRIES;
+        reg_write = 1'b0;
+        reg_req = 1'b1;
+        transfers++;
+        expect_ack_after_release("read of PEAK_ENTRIES in the first cycle after the register reset");
+        if (reg_rdata !== 32'h2)
+          fail($sformatf("PEAK_ENTRIES read 0x%08h after the register reset", reg_rdata));
+        finish_transfer();
+        traffic_on = 1'b0;
+      end
+    join
+    repeat (20) @(negedge clk);
+    @(negedge reg_clk);
+    reg_read_check(A_PEAK_ENTRIES, 32'h2, "after the register resets under traffic");
+  endtask
+
+  // Two entries in use at once need RETURN_DEPTH 2 or more.
+  task automatic peak_run();
+    watchdog_cycles = 400000;
+    if (depth < 2) begin
+      $display("BENCH FAIL %s: needs RETURN_DEPTH 2 or more, not %0d", test_name, depth);
+      $finish;
+    end
+    mark_reference();
+    measure_access_latency(1'b0);
+    for (int kind = TRIAL_STATUS; kind <= TRIAL_CLEAR_OFF; kind++)
+      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
+        peak_trial(kind, offset);
+    peak_core_reset();
+    peak_register_reset();
+    measure_access_latency(1'b1);
+  endtask
+
   // PREAMBLE
 
   task automatic start_up();
@@ -1221,7 +1621,7 @@
     reg_transfer(1'b0, A_ID, '0, 1'b1, value);
     id_value = value;
     depth = value[7:0];
-    if (value[31:8] !== 24'h534D01 || depth < 1 || depth > 4) begin
+    if (value[31:8] !== 24'h534D02 || depth < 1 || depth > 4) begin
       $display("BENCH FAIL %s: ID reads 0x%08h", test_name, value);
       $finish;
     end
@@ -1239,6 +1639,8 @@
         load_trace(test_name);
         play_trace();
       end
+      "peak":
+        peak_run();
       default: begin
         $display("BENCH FAIL unknown run '%s'", test_name);
         $finish;
