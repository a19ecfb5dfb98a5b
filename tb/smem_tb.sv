`timescale 1ns/1ps

module smem_tb;

  localparam int LANES = 8;
  localparam int WORDS = 2048;
  localparam int IMAGE_WORDS = 1 << 20;
  localparam int HEADER_WORDS = 8;
  localparam logic [31:0] MAGIC = 32'h534D5452;
  localparam logic [31:0] UNKNOWN_TAG = 32'hFFFFFFFF;
  localparam int MAX_ALLOWED = 64;
  localparam int FIFO_SIZE = 64;
  localparam int STATUS_RING = 8192;
  localparam int MAX_ERRORS = 10;
  localparam int STATUS_WINDOW = 8;
  localparam string CASE_DIR = "tests/cases";

  // RECORD FIELDS
  localparam int H_RST_N = 0;
  localparam int H_MODE = 1;
  localparam int H_CHECK = 3;
  localparam int H_STALL = 4;
  localparam int H_RINDEXED = 5;
  localparam int H_RVALID = 6;
  localparam int H_BUSY = 14;
  localparam int H_ENTRIES = 15;
  localparam int H_VECTOR = 18;
  localparam int H_ADDR = 19;
  localparam int H_REGOP = 20;
  localparam int H_SETS = 21;
  localparam int H_REPEAT = 22;
  localparam int H_LINEAR_WINDOW = 23;
  localparam int H_LATENCY_PROBE = 24;
  localparam int H_INDEXED_WINDOW = 25;
  localparam int H_STREAM = 26;
  localparam int H_REG_RESET = 27;

  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_STREAM = 3;
  localparam int STREAM_CONTROL = 1;
  localparam int STREAM_STATUS = 2;

  // REGISTER MAP
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CTRL = 8'h04;
  localparam logic [7:0] A_STATUS = 8'h08;
  localparam logic [7:0] A_LINEAR_COUNT = 8'h10;
  localparam logic [7:0] A_ROUND_COUNT = 8'h18;
  localparam logic [7:0] A_STALL_COUNT = 8'h20;
  localparam logic [7:0] A_PEAK_ENTRIES = 8'h28;
  localparam logic [31:0] CTRL_RESET = 32'h1;

  // SHADOW STATES
  localparam int S_UNKNOWN = 0;
  localparam int S_EXACT = 1;
  localparam int S_UNCERTAIN = 2;

  // CLOCKS
  real period_ns = 0.909;
  real reg_period_ns = 10.0;
  real reg_phase_ns = 3.137;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  longint cycle = 0;            // clk edges seen
  longint clk_rise_ps = 0;
  bit reg_release_ahead = 1'b0;
  longint reg_cycle = 0;        // reg_clk edges seen

  // DUT PORTS
  logic rst_n = 1'b0;
  logic [7:0] pe_valid = '0;
  logic [7:0] pe_store = '0;
  logic [8*11-1:0] pe_addr = '0;
  logic [8*128-1:0] pe_wdata = '0;
  logic [1:0] seq_mode = '0;
  logic [10:0] seq_base = '0;
  logic [10:0] seq_offset = '0;
  logic [10:0] seq_stride = '0;
  logic seq_stall;
  logic [8*128-1:0] pe_rdata;
  logic [7:0] pe_rvalid;
  logic seq_rindexed;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  smem dut (
    .clk(clk),
    .rst_n(rst_n),
    .pe_valid(pe_valid),
    .pe_store(pe_store),
    .pe_addr(pe_addr),
    .pe_wdata(pe_wdata),
    .seq_mode(seq_mode),
    .seq_base(seq_base),
    .seq_offset(seq_offset),
    .seq_stride(seq_stride),
    .seq_stall(seq_stall),
    .pe_rdata(pe_rdata),
    .pe_rvalid(pe_rvalid),
    .seq_rindexed(seq_rindexed),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "";
  int errors = 0;
  longint checked_cycles = 0;
  longint checked_results = 0;
  longint transfers = 0;
  int depth = 0;
  logic [31:0] id_value = '0;
  longint watchdog_cycles = 200000;
  bit core_checks = 1'b0;       // X and idle-lane checks on the core outputs
  bit idle_expected = 1'b0;     // set while no trace runs, when only resets move the core outputs
  bit reg_checks = 1'b0;

  // RESET SYNCHRONIZER REFERENCES
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic reg_sync1 = 1'b0;
  logic reg_sync2 = 1'b0;
  real rst_fall_ns = -1.0;
  real rst_rise_ns = -1.0;

  // TRACE IMAGE
  logic [31:0] image [IMAGE_WORDS];
  int record_count = 0;
  longint model_cycles = 0;
  longint model_cycle = 0;

  // SHADOW MEMORY
  logic [31:0] shadow_tag [WORDS];
  int shadow_state [WORDS];
  logic [31:0] allowed_tag [WORDS][MAX_ALLOWED];
  int allowed_count [WORDS];
  int serial = -1;

  // EXPECTED RESULTS
  logic [7:0] fifo_mask [FIFO_SIZE];
  logic fifo_irregular [FIFO_SIZE];
  int fifo_kind [FIFO_SIZE][LANES];
  logic [31:0] fifo_tag [FIFO_SIZE][LANES];
  logic [10:0] fifo_address [FIFO_SIZE][LANES];
  int fifo_head = 0;
  int fifo_tail = 0;

  // STATUS HISTORY
  logic [31:0] status_ring [STATUS_RING];

  // REGISTER JOBS
  bit job_request = 1'b0;
  bit job_done = 1'b0;
  bit job_write = 1'b0;
  logic [7:0] job_address = '0;
  logic [31:0] job_data = '0;
  logic [31:0] job_value = '0;
  bit stream_on = 1'b0;
  int stream_kind = 0;
  logic [31:0] stream_before = '0;
  logic [31:0] stream_after = '0;
  bit reg_reset_go = 1'b0;
  bit reg_busy = 1'b0;
  longint transfer_req_cycle = 0;
  longint transfer_edge_cycle = 0;
  longint transfer_ack_cycle = 0;
  real transfer_req_ns = 0.0;
  real transfer_ack_ns = 0.0;

  // FIGURES
  longint linear_bytes = 0;
  longint linear_cycles = 0;
  longint probe_cycle = -1;
  longint latency = -1;
  longint indexed_first = -1;
  longint indexed_last = -1;
  longint indexed_vectors = 0;
  longint indexed_seen = 0;

  // HELPERS

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (clk cycle %0d, trace cycle %0d, %0t)", test_name, message, cycle, model_cycle,
             $realtime);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] word_of(input logic [31:0] tag);
    return {mix32(tag ^ 32'h3C6EF372), mix32(tag ^ 32'hA54FF53A), mix32(tag ^ 32'h510E527F), mix32(tag ^ 32'h9B05688C)};
  endfunction

  function automatic logic [127:0] lane_data(input logic [8*128-1:0] bus, input int lane);
    return bus[128*lane +: 128];
  endfunction

  // CLOCK GENERATION

  initial begin : core_clock
    realtime high_ns;
    realtime low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // A release asked for with reg_release_ahead lands in the step of the next rising edge, before the edge, so
  // that edge already samples reg_rst_n high. No other process can order itself that way against the clock.
  initial begin : register_clock
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      if (reg_release_ahead) begin
        reg_rst_n = 1'b1;
        reg_release_ahead = 1'b0;
      end
      reg_clk = 1'b1;
      #(reg_period_ns / 2.0) reg_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise_ps = $rtoi($realtime * 1000.0 + 0.5);
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    reg_sync1 <= reg_rst_n;
    reg_sync2 <= reg_sync1;
  end

  function automatic bit core_in_reset();
    return !core_sync2;
  endfunction

  function automatic bit reg_in_reset();
    return !reg_sync2;
  endfunction

  // WATCHDOG

  initial begin : watchdog
    forever begin
      @(negedge clk);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL %s: watchdog after %0d clk cycles", test_name, cycle);
        $finish;
      end
    end
  end

  // CORE OUTPUT MONITOR

  always @(negedge clk) begin
    if (core_checks) begin
      if ($isunknown({seq_stall, pe_rvalid, seq_rindexed}) || $isunknown(pe_rdata))
        fail("unknown value on a core output");
      for (int lane = 0; lane < LANES; lane++)
        if (!pe_rvalid[lane] && lane_data(pe_rdata, lane) != '0)
          fail($sformatf("pe_rdata lane %0d not zero without pe_rvalid", lane));
      if (core_in_reset() && seq_stall !== 1'b1)
        fail("seq_stall low while the core reset is asserted");
    end
    if (idle_expected) begin
      if (seq_stall !== core_in_reset())
        fail($sformatf("seq_stall %b on an idle core (reset %b)", seq_stall, core_in_reset()));
      if (pe_rvalid !== '0 || seq_rindexed !== 1'b0)
        fail("result shown on an idle core");
    end
  end

  // REGISTER PORT MONITOR

  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  logic [31:0] previous_rdata = '0;

  always @(negedge reg_clk) begin
    if (reg_checks) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_in_reset() && reg_ack !== 1'b0)
        fail("reg_ack high while the register reset is asserted");
      if (reg_rdata !== previous_rdata && !(reg_ack && !previous_ack) && !reg_in_reset())
        fail("reg_rdata changed other than as reg_ack rose");
      if (reg_ack && !previous_ack && !previous_req && !reg_req)
        fail("reg_ack rose without a request");
      if (!reg_ack && previous_ack && reg_req && previous_req && !reg_in_reset())
        fail("reg_ack fell while reg_req was high");
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
    previous_rdata = reg_rdata;
  end

  // REGISTER TRANSFERS

  task automatic wait_ack(input logic level, input longint start, input bit timed, input string what);
    longint elapsed;
    while (reg_ack !== level) begin
      @(negedge reg_clk);
      if (reg_cycle - start > 40) begin
        $display("BENCH FAIL %s: reg_ack never went %b (%s)", test_name, level, what);
        $finish;
      end
    end
    elapsed = reg_cycle - start;
    if (timed && period_ns < 1.0 && (elapsed < 4 || elapsed > 6))
      fail($sformatf("reg_ack went %b %0d reg_clk cycles after reg_req (%s)", level, elapsed, what));
  endtask

  // Called just after a reg_clk falling edge; returns after reg_ack has fallen.
  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              input bit timed, output logic [31:0] value);
    longint start;
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1'b1;
    start = reg_cycle;
    transfers++;
    transfer_req_cycle = cycle;
    transfer_req_ns = $realtime;
    @(posedge reg_clk);
    transfer_edge_cycle = cycle;
    @(negedge reg_clk);
    wait_ack(1'b1, start, timed, $sformatf("%s of 0x%02h", write ? "write" : "read", address));
    value = reg_rdata;
    transfer_ack_cycle = cycle;
    transfer_ack_ns = $realtime;
    reg_addr = $urandom;
    reg_write = $urandom;
    reg_wdata = $urandom;

    // Every other transfer keeps the request up a little after the acknowledge, with the address and data moved.
    if (transfers % 2 == 0)
      repeat (1 + transfers % 3) begin
        @(negedge reg_clk);
        if (reg_rdata !== value)
          fail("reg_rdata changed before reg_req fell");
      end
    reg_req = 1'b0;
    start = reg_cycle;
    @(negedge reg_clk);
    wait_ack(1'b0, start, timed, "release");
  endtask

  task automatic reg_read_check(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_transfer(1'b0, address, '0, 1'b1, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // Continuous reads while the trace runs: ID and CTRL across a core reset, or STATUS against its recent values.
  task automatic stream_transfer();
    logic [31:0] value;
    bit found;
    if (stream_kind == STREAM_STATUS) begin
      reg_transfer(1'b0, A_STATUS, '0, 1'b1, value);
      // The core samples STATUS a few clk cycles after the request flop loads, behind its two-flop synchronizer.
      found = 1'b0;
      for (longint c = transfer_edge_cycle; c <= transfer_edge_cycle + STATUS_WINDOW; c++)
        if (status_ring[c % STATUS_RING] === value)
          found = 1'b1;
      if (!found)
        fail($sformatf("STATUS read 0x%08h, not held in clk cycles %0d to %0d", value, transfer_edge_cycle,
                       transfer_edge_cycle + STATUS_WINDOW));
      return;
    end
    reg_transfer(1'b0, A_ID, '0, 1'b0, value);
    if (value !== id_value)
      fail($sformatf("ID read 0x%08h during core traffic", value));
    reg_transfer(1'b0, A_CTRL, '0, 1'b0, value);
    if (value !== stream_before && value !== stream_after)
      fail($sformatf("CTRL read 0x%08h, neither 0x%08h nor 0x%08h", value, stream_before, stream_after));
    else if (rst_fall_ns < 0.0 && value !== stream_before)
      fail($sformatf("CTRL read 0x%08h before any core reset", value));
    else if (rst_fall_ns >= 0.0 && transfer_ack_ns < rst_fall_ns && value !== stream_before)
      fail($sformatf("CTRL read 0x%08h, acknowledged before the core reset", value));
    else if (rst_rise_ns > rst_fall_ns && transfer_req_ns > rst_rise_ns + 40.0 * period_ns && value !== stream_after)
      fail($sformatf("CTRL read 0x%08h, requested after the core reset", value));
  endtask

  // REGISTER RESET PHASES

  longint reg_reset_m = 0;

  task automatic reg_reset_pulse(input int cycles);
    reg_rst_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_reset_m = reg_cycle + 1;
  endtask

  task automatic expect_ack_after_release(input string what);
    longint seen;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (reg_cycle > reg_reset_m + 40) begin
        $display("BENCH FAIL %s: no reg_ack after the register reset (%s)", test_name, what);
        $finish;
      end
    end
    seen = reg_cycle;
    if (seen < reg_reset_m + 5 || seen > reg_reset_m + 7)
      fail($sformatf("%s: reg_ack rose in cycle m+%0d after the register reset", what, seen - reg_reset_m));
  endtask

  task automatic finish_transfer();
    longint start;
    reg_req = 1'b0;
    start = reg_cycle;
    @(negedge reg_clk);
    wait_ack(1'b0, start, 1'b1, "release after register reset");
  endtask

  task automatic reg_reset_phases();
    logic [31:0] control;
    control = stream_before;

    // request raised, reset before the acknowledge
    reg_addr = A_CTRL;
    reg_write = 1'b0;
    reg_req = 1'b1;
    @(negedge reg_clk);
    reg_reset_pulse(5);
    expect_ack_after_release("read held across the reset");
    if (reg_rdata !== control)
      fail($sformatf("CTRL read 0x%08h after the register reset", reg_rdata));
    finish_transfer();
    repeat (3) @(negedge reg_clk);

    // acknowledge seen, request still high
    reg_addr = A_ID;
    reg_req = 1'b1;
    wait_ack(1'b1, reg_cycle, 1'b0, "read of ID");
    @(negedge reg_clk);
    reg_reset_pulse(6);
    expect_ack_after_release("request high through the reset");
    if (reg_rdata !== id_value)
      fail($sformatf("ID read 0x%08h after the register reset", reg_rdata));
    finish_transfer();
    repeat (2) @(negedge reg_clk);

    // request low, acknowledge high; next request raised inside the reset
    reg_addr = A_CTRL;
    reg_write = 1'b0;
    reg_req = 1'b1;
    wait_ack(1'b1, reg_cycle, 1'b0, "read of CTRL");
    reg_req = 1'b0;
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    @(negedge reg_clk);
    reg_addr = A_CTRL;
    reg_write = 1'b1;
    reg_wdata = control;
    reg_req = 1'b1;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_reset_m = reg_cycle + 1;
    expect_ack_after_release("write raised inside the reset");
    finish_transfer();
    repeat (2) @(negedge reg_clk);

    // a write wholly inside the reset is ignored; a read raised in cycle m+1 is taken
    reg_rst_n = 1'b0;
    repeat (2) @(negedge reg_clk);
    reg_addr = A_CTRL;
    reg_write = 1'b1;
    reg_wdata = control ^ 32'h5;
    reg_req = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_reset_m = reg_cycle + 1;
    while (reg_cycle < reg_reset_m + 1) @(negedge reg_clk);
    reg_addr = A_CTRL;
    reg_write = 1'b0;
    reg_req = 1'b1;
    expect_ack_after_release("read in the first cycle after the reset");
    if (reg_rdata !== control)
      fail($sformatf("CTRL read 0x%08h after a write inside the register reset", reg_rdata));
    finish_transfer();
  endtask

  // REGISTER MASTER

  initial begin : register_master
    logic [31:0] value;
    forever begin
      @(negedge reg_clk);
      if (job_request) begin
        reg_busy = 1'b1;
        reg_transfer(job_write, job_address, job_data, 1'b1, value);
        job_value = value;
        job_request = 1'b0;
        job_done = 1'b1;
        reg_busy = 1'b0;
      end else if (reg_reset_go) begin
        reg_busy = 1'b1;
        reg_reset_phases();
        reg_reset_go = 1'b0;
        reg_busy = 1'b0;
      end else if (stream_on && (stream_kind == STREAM_CONTROL || stream_kind == STREAM_STATUS)) begin
        reg_busy = 1'b1;
        stream_transfer();
        reg_busy = 1'b0;
      end
    end
  end

  // SHADOW MEMORY AND EXPECTED RESULTS

  function automatic logic [10:0] lane_address(input int lane);
    logic [10:0] start;
    start = seq_base + seq_offset;
    if (seq_mode == 2'd2)
      return start + pe_addr[11*lane +: 11];
    return start + 11'(lane) * seq_stride;
  endfunction

  task automatic take_vector();
    int slot;
    logic [10:0] address;
    logic [7:0] loads;
    slot = fifo_tail % FIFO_SIZE;
    loads = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!pe_valid[lane])
        continue;
      address = lane_address(lane);
      if (pe_store[lane]) begin
        shadow_tag[address] = {serial[28:0], 3'(lane)};
        shadow_state[address] = S_EXACT;
      end else begin
        loads[lane] = 1'b1;
        fifo_kind[slot][lane] = shadow_state[address];
        fifo_tag[slot][lane] = shadow_tag[address];
        fifo_address[slot][lane] = address;
      end
    end
    if (loads != '0) begin
      if (fifo_tail - fifo_head >= FIFO_SIZE)
        fail("expected-result queue overflow");
      fifo_mask[slot] = loads;
      fifo_irregular[slot] = seq_mode == 2'd2 || !seq_stride[0];
      fifo_tail++;
    end
  endtask

  task automatic check_delivery(input logic [7:0] rvalid, input logic rindexed);
    int slot;
    logic [127:0] got;
    logic [10:0] address;
    bit found;
    if (fifo_head == fifo_tail) begin
      fail("result expected with no vector outstanding");
      return;
    end
    slot = fifo_head % FIFO_SIZE;
    fifo_head++;
    checked_results++;
    if (fifo_mask[slot] !== rvalid || fifo_irregular[slot] !== rindexed)
      fail("trace and bench disagree on the next result");
    for (int lane = 0; lane < LANES; lane++) begin
      if (!fifo_mask[slot][lane])
        continue;
      got = lane_data(pe_rdata, lane);
      address = fifo_address[slot][lane];
      if (fifo_kind[slot][lane] == S_EXACT) begin
        if (got !== word_of(fifo_tag[slot][lane]))
          fail($sformatf("lane %0d address %0d data %h, expected %h", lane, address, got,
                         word_of(fifo_tag[slot][lane])));
      end else if (fifo_kind[slot][lane] == S_UNCERTAIN) begin
        found = 1'b0;
        for (int i = 0; i < allowed_count[address]; i++) begin
          if (allowed_tag[address][i] == UNKNOWN_TAG || got === word_of(allowed_tag[address][i])) begin
            found = 1'b1;
            if (shadow_state[address] == S_UNCERTAIN) begin
              shadow_state[address] = allowed_tag[address][i] == UNKNOWN_TAG ? S_UNKNOWN : S_EXACT;
              shadow_tag[address] = allowed_tag[address][i];
              allowed_tag[address][0] = allowed_tag[address][i];
              allowed_count[address] = 1;
            end
            break;
          end
        end
        if (!found)
          fail($sformatf("lane %0d address %0d holds %h, not a value the reset rule allows", lane, address, got));
      end
    end
  endtask

  task automatic apply_reset_sets(input int position);
    int count;
    logic [31:0] word;
    int address;
    int values;
    count = image[position];
    position++;
    for (int i = 0; i < count; i++) begin
      word = image[position];
      position++;
      address = word[10:0];
      values = word[31:16];
      allowed_count[address] = values;
      for (int v = 0; v < values; v++) begin
        allowed_tag[address][v] = image[position];
        position++;
      end
      shadow_state[address] = S_UNCERTAIN;
    end
  endtask

  // TRACE PLAYER

  function automatic string case_file(input string name, input int return_depth);
    int descriptor;
    string path;
    path = $sformatf("%s/%s_d%0d.hex", CASE_DIR, name, return_depth);
    descriptor = $fopen(path, "r");
    if (descriptor != 0) begin
      $fclose(descriptor);
      return path;
    end
    return $sformatf("%s/%s.hex", CASE_DIR, name);
  endfunction

  task automatic load_trace(input string name);
    string path;
    int pausing;
    path = case_file(name, depth);
    for (int i = 0; i < HEADER_WORDS; i++)
      image[i] = '0;
    $readmemh(path, image);
    if (image[0] !== MAGIC || (image[1] != 0 && image[1] != depth)) begin
      $display("BENCH FAIL %s: %s is not a case file for RETURN_DEPTH %0d", test_name, path, depth);
      $finish;
    end
    record_count = image[2];
    model_cycles = image[3];
    pausing = image[4];
    watchdog_cycles = cycle + model_cycles + longint'(pausing + 40) * longint'(400.0 / period_ns) + 20000;
  endtask

  task automatic check_cycle(input logic [31:0] head);
    if (!head[H_CHECK])
      return;
    checked_cycles++;
    if (seq_stall !== head[H_STALL])
      fail($sformatf("seq_stall %b, expected %b", seq_stall, head[H_STALL]));
    if (pe_rvalid !== head[H_RVALID +: 8])
      fail($sformatf("pe_rvalid %b, expected %b", pe_rvalid, head[H_RVALID +: 8]));
    if (seq_rindexed !== head[H_RINDEXED])
      fail($sformatf("seq_rindexed %b, expected %b", seq_rindexed, head[H_RINDEXED]));
    if (head[H_RVALID +: 8] != '0)
      check_delivery(head[H_RVALID +: 8], head[H_RINDEXED]);
  endtask

  logic previous_core_reset = 1'b0;

  task automatic trace_cycle(input logic [31:0] head, input bit first, input logic [31:0] vector0,
                             input logic [31:0] vector1, input logic [31:0] addresses [4], input int sets);
    if (previous_core_reset)
      fifo_head = fifo_tail;
    previous_core_reset = core_in_reset();
    check_cycle(head);
    if (first && sets != 0)
      apply_reset_sets(sets);

    if (rst_n !== head[H_RST_N]) begin
      if (head[H_RST_N])
        rst_rise_ns = $realtime;
      else
        rst_fall_ns = $realtime;
    end
    rst_n = head[H_RST_N];
    seq_mode = head[H_MODE +: 2];
    if (first && head[H_VECTOR])
      serial++;
    // Idle cycles carry random descriptors and lanes, which the block must ignore.
    if (seq_mode == 2'd0) begin
      seq_base = $urandom;
      seq_offset = $urandom;
      seq_stride = $urandom;
      pe_valid = $urandom;
      pe_store = $urandom;
      pe_addr = {$urandom, $urandom, $urandom};
      for (int i = 0; i < 32; i++)
        pe_wdata[32*i +: 32] = $urandom;
    end else begin
      seq_base = vector0[10:0];
      seq_offset = vector0[21:11];
      seq_stride = vector1[10:0];
      pe_valid = vector1[18:11];
      pe_store = vector1[26:19];
      for (int i = 0; i < 4; i++) begin
        pe_addr[11*(2*i) +: 11] = addresses[i][10:0];
        pe_addr[11*(2*i+1) +: 11] = addresses[i][26:16];
      end
      for (int lane = 0; lane < LANES; lane++)
        pe_wdata[128*lane +: 128] = word_of({serial[28:0], 3'(lane)});
    end
    if ((seq_mode == 2'd1 || seq_mode == 2'd2) && !head[H_STALL])
      take_vector();

    status_ring[cycle % STATUS_RING] = {25'd0, head[H_ENTRIES +: 3], 2'd0, head[H_STALL], head[H_BUSY]};
    stream_on = head[H_STREAM];
    if (head[H_REG_RESET])
      reg_reset_go = 1'b1;
    if (head[H_LINEAR_WINDOW]) begin
      linear_bytes += 16 * $countones(pe_rvalid);
      linear_cycles++;
    end
    if (head[H_LATENCY_PROBE] && probe_cycle < 0)
      probe_cycle = cycle;
    if (probe_cycle >= 0 && latency < 0 && pe_rvalid != '0 && cycle > probe_cycle)
      latency = cycle - probe_cycle;
    // The first vectors of the stream find every entry free, so the rate is taken from the fifth one on.
    if (head[H_INDEXED_WINDOW] && seq_mode == 2'd2 && !seq_stall) begin
      indexed_seen++;
      if (indexed_seen == 5)
        indexed_first = cycle;
      if (indexed_seen >= 5) begin
        indexed_last = cycle;
        indexed_vectors++;
      end
    end
  endtask

  task automatic play_trace();
    int position;
    logic [31:0] head;
    logic [31:0] vector0;
    logic [31:0] vector1;
    logic [31:0] addresses [4];
    logic [31:0] operation [3];
    int repeats;
    int sets;
    int count;
    position = HEADER_WORDS;
    vector0 = '0;
    vector1 = '0;
    for (int i = 0; i < 4; i++)
      addresses[i] = '0;
    model_cycle = 0;
    for (int record = 0; record < record_count; record++) begin
      head = image[position];
      position++;
      repeats = 0;
      sets = 0;
      if (head[H_REPEAT]) begin
        repeats = image[position];
        position++;
      end
      if (head[H_VECTOR]) begin
        vector0 = image[position];
        vector1 = image[position + 1];
        position += 2;
      end
      if (head[H_ADDR]) begin
        for (int i = 0; i < 4; i++)
          addresses[i] = image[position + i];
        position += 4;
      end
      operation[0] = 0;
      if (head[H_REGOP]) begin
        for (int i = 0; i < 3; i++)
          operation[i] = image[position + i];
        position += 3;
      end
      if (head[H_SETS]) begin
        sets = position;
        count = image[position];
        position++;
        for (int i = 0; i < count; i++)
          position += 1 + int'(image[position][31:16]);
      end

      for (int n = 0; n <= repeats; n++) begin
        @(negedge clk);
        trace_cycle(head, n == 0, vector0, vector1, addresses, sets);
        model_cycle++;
      end

      case (operation[0][7:0])
        OP_READ, OP_WRITE: begin
          while (reg_busy || job_request)
            pause_cycle(head);
          job_write = operation[0][7:0] == OP_WRITE;
          job_address = operation[0][15:8];
          job_data = operation[1];
          job_done = 1'b0;
          job_request = 1'b1;
          while (!job_done)
            pause_cycle(head);
          if (!job_write && (job_value & operation[2]) !== (operation[1] & operation[2]))
            fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h", job_address, job_value, operation[1]));
        end
        OP_STREAM: begin
          stream_kind = operation[0][15:8];
          stream_before = operation[1];
          stream_after = operation[2];
          rst_fall_ns = -1.0;
          rst_rise_ns = -1.0;
        end
        default: ;
      endcase
    end
    stream_on = 1'b0;
    while (reg_busy || reg_reset_go) begin
      @(negedge clk);
      check_cycle(head);
    end
    if (fifo_head != fifo_tail)
      fail($sformatf("%0d expected results never shown", fifo_tail - fifo_head));
  endtask

  // The trace stands still at a quiescent record while the register port works.
  task automatic pause_cycle(input logic [31:0] head);
    @(negedge clk);
    check_cycle(head);
    status_ring[cycle % STATUS_RING] = {25'd0, head[H_ENTRIES +: 3], 2'd0, head[H_STALL], head[H_BUSY]};
  endtask

  // TWO-ROUND STREAM
  // With +two_round_stream the workload run ends with stride-2 loads back to back. No trace covers these
  // cycles, so each delivery is held only to the expected-result queue.

  localparam int TWO_ROUND_VECTORS = 41;
  localparam int TWO_ROUND_SKIP = 8;

  longint two_round_first = -1;
  longint two_round_last = -1;

  task automatic watch_deliveries();
    @(negedge clk);
    if (pe_rvalid != '0)
      check_delivery(pe_rvalid, seq_rindexed);
  endtask

  task automatic two_round_stream();
    int taken;
    longint limit;
    taken = 0;
    watchdog_cycles = cycle + 20 * TWO_ROUND_VECTORS + 2000;
    while (taken < TWO_ROUND_VECTORS) begin
      watch_deliveries();
      seq_mode = 2'd1;
      seq_base = 11'(16 * taken);
      seq_offset = '0;
      seq_stride = 11'd2;
      pe_valid = '1;
      pe_store = '0;
      if (!seq_stall) begin
        take_vector();
        if (taken == TWO_ROUND_SKIP)
          two_round_first = cycle;
        two_round_last = cycle;
        taken++;
      end
    end

    // The last vector is still presented up to the next edge, so the inputs go idle one cycle later.
    limit = cycle + 40;
    do begin
      watch_deliveries();
      seq_mode = 2'd0;
    end while (fifo_head != fifo_tail && cycle < limit);
    if (fifo_head != fifo_tail)
      fail($sformatf("%0d results of the two-round stream never shown", fifo_tail - fifo_head));
  endtask

  // CORE RESET IN EACH PHASE OF A REGISTER TRANSFER

  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic count_linear(input int vectors);
    @(negedge clk);
    while (core_in_reset() || core_sync1 !== 1'b1 || seq_stall)
      @(negedge clk);
    for (int i = 0; i < vectors; i++) begin
      seq_mode = 2'd1;
      seq_stride = 11'd1;
      pe_valid = '0;
      @(negedge clk);
    end
    seq_mode = 2'd0;
    repeat (4) @(negedge clk);
  endtask

  // Phases: 0 request while the core is in reset, 1 reset racing the request, 2 reset after the acknowledge
  // with the request high, 3 reset after the request fell.
  task automatic phase_transfer(input bit write, input int phase, output logic [31:0] value);
    longint start;
    reg_addr = write ? A_CTRL : A_LINEAR_COUNT;
    reg_write = write;
    reg_wdata = 32'h5;
    case (phase)
      0: begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge reg_clk);
        reg_req = 1'b1;
        start = reg_cycle;
        repeat (2) @(negedge reg_clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge reg_clk);
        wait_ack(1'b1, start, 1'b0, "transfer held by the core reset");
        value = reg_rdata;
        repeat (2) @(negedge reg_clk);
      end
      1: begin
        reg_req = 1'b1;
        start = reg_cycle;
        @(posedge reg_clk);
        core_reset_pulse(8);
        @(negedge reg_clk);
        wait_ack(1'b1, start, 1'b0, "transfer racing the core reset");
        value = reg_rdata;
      end
      default: begin
        reg_req = 1'b1;
        start = reg_cycle;
        @(negedge reg_clk);
        wait_ack(1'b1, start, 1'b1, "transfer before the core reset");
        value = reg_rdata;
        if (phase == 3)
          reg_req = 1'b0;
        core_reset_pulse(8);
        repeat (3) @(negedge reg_clk);
      end
    endcase
    reg_req = 1'b0;
    start = reg_cycle;
    @(negedge reg_clk);
    wait_ack(1'b0, start, phase == 2, "release after the core reset");
    repeat (12) @(negedge reg_clk);
  endtask

  task automatic core_reset_phases();
    logic [31:0] value;
    int vectors;
    idle_expected = 1'b1;
    seq_mode = 2'd0;
    core_reset_pulse(6);
    for (int phase = 0; phase < 4; phase++) begin
      vectors = 3 + phase;
      count_linear(vectors);
      @(negedge reg_clk);
      reg_read_check(A_LINEAR_COUNT, vectors, "before the read phase");
      phase_transfer(1'b0, phase, value);
      if (phase == 0 && value !== 0)
        fail($sformatf("read held by the core reset returned %0d", value));
      if (phase == 1 && value !== 0 && value !== vectors)
        fail($sformatf("read racing the core reset returned %0d", value));
      if (phase >= 2 && value !== vectors)
        fail($sformatf("read done before the core reset returned %0d in phase %0d", value, phase));
      reg_read_check(A_LINEAR_COUNT, 0, "after the read phase");
      reg_read_check(A_CTRL, CTRL_RESET, "after the read phase");

      phase_transfer(1'b1, phase, value);
      reg_transfer(1'b0, A_CTRL, '0, 1'b1, value);
      if (phase == 0 && value !== 32'h5)
        fail($sformatf("write held by the core reset left CTRL 0x%08h", value));
      if (phase == 1 && value !== 32'h5 && value !== CTRL_RESET)
        fail($sformatf("write racing the core reset left CTRL 0x%08h", value));
      if (phase >= 2 && value !== CTRL_RESET)
        fail($sformatf("write done before the core reset left CTRL 0x%08h in phase %0d", value, phase));
      reg_transfer(1'b1, A_CTRL, CTRL_RESET, 1'b1, value);
    end
    idle_expected = 1'b0;
  endtask

  // HANDSHAKE ACROSS BOTH RESETS

  bit feeding = 1'b0;
  longint fed_vectors = 0;

  // counted stride-1 vectors
  task automatic feed_linear();
    seq_stride = 11'd1;
    seq_offset = '0;
    pe_valid = '0;
    @(negedge clk);
    while (feeding) begin
      seq_mode = 2'd1;
      if (!seq_stall)
        fed_vectors++;
      @(negedge clk);
    end
    seq_mode = 2'd0;
  endtask

  task automatic expect_quiet_ack(input int cycles, input string what);
    repeat (cycles) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack rose with no request, %s", what));
        return;
      end
    end
  endtask

  // A CTRL write is taken while the core is in reset, then a register reset cuts it and the master puts the
  // next transfer on the pins. Gives the next transfer's read data and the vectors taken by its take edge and
  // by its acknowledge.
  task automatic stale_request(input logic [31:0] old_data, input bit new_write, input logic [31:0] new_data,
                               output logic [31:0] value, output longint vectors_at_take,
                               output longint vectors_at_ack);
    longint period_ps;
    longint clear_edge_ps;
    longint sample_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);

    // old write, held off by the core reset
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge reg_clk);
    reg_addr = A_CTRL;
    reg_write = 1'b1;
    reg_wdata = old_data;
    reg_req = 1'b1;
    transfers++;
    repeat (2) @(negedge reg_clk);

    // register reset; next transfer on the pins once it is up, reg_req kept high
    reg_rst_n = 1'b0;
    repeat (2) @(negedge reg_clk);
    reg_addr = A_CTRL;
    reg_write = new_write;
    reg_wdata = new_data;
    clear_edge_ps = $rtoi(($realtime + reg_period_ns / 2.0) * 1000.0 + 0.5);

    // The reset clears request_q at the coming reg_clk edge, and the core's synchronizer holds the old request
    // for two clk edges more. Release rst_n so that it is first sampled two clk edges before the first edge
    // after the clear: the core then performs the old access on that edge, after address_q has seen the clear
    // and with the pins already moved on.
    forever begin
      @(negedge clk);
      sample_ps = clk_rise_ps + period_ps;
      if (sample_ps + period_ps <= clear_edge_ps && sample_ps + 2 * period_ps > clear_edge_ps)
        break;
    end
    rst_n = 1'b1;
    fed_vectors = 0;

    // next transfer, taken at m+2
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_reset_m = reg_cycle + 1;
    repeat (3) @(posedge reg_clk);
    vectors_at_take = fed_vectors;
    expect_ack_after_release("transfer driven in the register reset");
    value = reg_rdata;
    vectors_at_ack = fed_vectors;
    finish_transfer();
  endtask

  task automatic stale_address_case();
    logic [31:0] value;
    longint vectors_at_take;
    longint vectors_at_ack;
    stale_request(32'h5, 1'b0, 32'h0, value, vectors_at_take, vectors_at_ack);
    if (value !== 32'h5)
      fail($sformatf("CTRL read 0x%08h after a write cut by both resets, expected 0x00000005", value));
  endtask

  // The next write stops the counters, so LINEAR_COUNT tells when it was performed.
  task automatic single_access_case();
    logic [31:0] value;
    longint vectors_at_take;
    longint vectors_at_ack;
    feeding = 1'b1;
    fork
      feed_linear();
    join_none
    stale_request(CTRL_RESET, 1'b1, 32'h0, value, vectors_at_take, vectors_at_ack);
    feeding = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_transfer(1'b0, A_LINEAR_COUNT, '0, 1'b1, value);
    if (value < vectors_at_take || value > vectors_at_ack)
      fail($sformatf("LINEAR_COUNT %0d, expected %0d to %0d from one access after the take", value, vectors_at_take,
                     vectors_at_ack));
    reg_read_check(A_CTRL, 32'h0, "after a write driven in the register reset");
    reg_transfer(1'b1, A_CTRL, CTRL_RESET, 1'b1, value);
  endtask

  task automatic ack_under_core_reset_case();
    reg_addr = A_ID;
    reg_write = 1'b0;
    reg_req = 1'b1;
    transfers++;
    wait_ack(1'b1, reg_cycle, 1'b0, "read of ID before both resets");

    // core reset held over a whole register reset
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (2) @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    expect_quiet_ack(16, "register reset over, core still in reset");
    @(negedge clk);
    rst_n = 1'b1;
    expect_quiet_ack(8, "both resets over");
    reg_read_check(A_ID, id_value, "after both resets");
  endtask

  // The pin is low for exactly four periods, from just after edge j samples it (the #0) to just before edge j+4
  // does, so only three edges see it low: the shortest synchronized reset, as when the first sample resolves
  // high on silicon. The core acknowledges the read taken at edge j within that cycle.
  task automatic ack_before_short_reset_case();
    logic [31:0] value;
    reg_transfer(1'b1, A_CTRL, 32'h5, 1'b1, value);
    reg_addr = A_ID;
    reg_write = 1'b0;
    reg_req = 1'b1;
    transfers++;
    @(posedge reg_clk);
    #0 reg_rst_n = 1'b0;

    // abandoned once the synchronized reset is up
    repeat (3) @(negedge reg_clk);
    reg_addr = A_CTRL;
    reg_req = 1'b0;
    @(negedge reg_clk);
    reg_release_ahead = 1'b1;
    @(negedge reg_clk);
    reg_reset_m = reg_cycle;

    // next read in cycle m+1
    @(negedge reg_clk);
    reg_req = 1'b1;
    transfers++;
    expect_ack_after_release("read raised in the first cycle after a short register reset");
    if (reg_rdata !== 32'h5)
      fail($sformatf("CTRL read 0x%08h after a short register reset, expected 0x00000005", reg_rdata));
    finish_transfer();
    reg_transfer(1'b1, A_CTRL, CTRL_RESET, 1'b1, value);
  endtask

  task automatic handshake_cases();
    idle_expected = 1'b1;
    seq_mode = 2'd0;
    @(negedge reg_clk);
    stale_address_case();
    single_access_case();
    ack_under_core_reset_case();
    ack_before_short_reset_case();
    idle_expected = 1'b0;
  endtask

  // PEAK ENTRIES
  // Each trial takes two one-round indexed loads pair_gap edges apart and places one register access at a set
  // offset from the first take edge. The access cycle is the first clk edge after the request flop loads, plus a
  // latency measured with LINEAR_COUNT once for reads and once for writes. A vector taken at edge a holds its
  // entry from edge a+3 (first round in RND) to edge a+10 (results shown).

  localparam int TRIAL_CYCLES = 72;
  localparam int FILL_CYCLES = 60;
  localparam int PAIR_GAP = 4;
  localparam int FIRST_OFFSET = 1;
  localparam int LAST_OFFSET = 14;
  localparam int PHASE_MARGIN_PS = 10;
  localparam logic [10:0] BINS = 11'd1280;

  localparam int TRIAL_STATUS = 0;
  localparam int TRIAL_READ = 1;
  localparam int TRIAL_OFF = 2;
  localparam int TRIAL_ON = 3;
  localparam int TRIAL_CLEAR = 4;
  localparam int TRIAL_CLEAR_OFF = 5;

  longint reference_cycle = 0;  // a clk edge and its time, from which later edges are placed
  longint reference_ps = 0;
  longint read_latency = 0;
  longint write_latency = 0;
  longint planned_access = 0;
  bit plan_ready = 1'b0;
  bit traffic_on = 1'b0;
  longint trial_start = 0;
  longint pair_take = 0;
  int pair_gap = PAIR_GAP;
  int pair_vectors = 0;
  bit trial_stall [TRIAL_CYCLES];
  bit trial_filler [TRIAL_CYCLES];

  // Lane p loads bank p, so the vector passes in one round.
  task automatic present_bins();
    seq_mode = 2'd2;
    seq_base = $urandom;
    seq_offset = BINS - seq_base;
    seq_stride = $urandom;
    pe_valid = '1;
    pe_store = '0;
    for (int lane = 0; lane < LANES; lane++)
      pe_addr[11*lane +: 11] = 11'(9 * lane);
  endtask

  function automatic int pair_entries(input longint n);
    int count;
    count = 0;
    for (int v = 0; v < pair_vectors; v++)
      if (n >= pair_take + pair_gap * v + 3 && n < pair_take + pair_gap * v + 10)
        count++;
    return count;
  endfunction

  function automatic logic [31:0] pair_peak(input longint first, input longint last);
    int peak;
    peak = 0;
    for (longint n = first; n <= last; n++)
      if (pair_entries(n) > peak)
        peak = pair_entries(n);
    return peak;
  endfunction

  // Counter events of cycles first to last: a filler taken at edge n, a stall in cycle n, a round in RND at n.
  function automatic logic [31:0] pair_count(input logic [7:0] address, input longint first, input longint last);
    int count;
    count = 0;
    for (longint n = first; n <= last; n++) begin
      if (n < trial_start || n >= trial_start + TRIAL_CYCLES)
        continue;
      if (address == A_LINEAR_COUNT)
        count += trial_filler[n - trial_start];
      else if (address == A_STALL_COUNT)
        count += trial_stall[n - trial_start];
      else
        for (int v = 0; v < pair_vectors; v++)
          count += int'(n == pair_take + pair_gap * v + 3);
    end
    return count;
  endfunction

  // Called just after a clk falling edge. Fillers are stride-1 vectors with no valid lane, presented in every
  // cycle with the stall low, so that each cycle of the trial moves LINEAR_COUNT, STALL_COUNT or ROUND_COUNT.
  task automatic drive_pair(input longint first_take, input int vectors);
    logic [7:0] expected;
    pair_take = first_take;
    pair_vectors = vectors;
    trial_start = cycle;
    for (int i = 0; i < TRIAL_CYCLES; i++) begin
      trial_stall[i] = 1'b0;
      trial_filler[i] = 1'b0;
    end
    for (int i = 0; i < TRIAL_CYCLES; i++) begin
      trial_stall[i] = seq_stall;
      expected = '0;
      for (int v = 0; v < vectors; v++)
        if (cycle == first_take + pair_gap * v + 10)
          expected = '1;
      if (pe_rvalid !== expected || seq_rindexed !== (expected != '0))
        fail($sformatf("pe_rvalid %b, seq_rindexed %b in cycle %0d of a pair taken at edge %0d", pe_rvalid,
                       seq_rindexed, cycle, first_take));
      seq_mode = 2'd0;
      if (vectors > 0 && (cycle + 1 == first_take || (vectors > 1 && cycle + 1 == first_take + pair_gap))) begin
        if (seq_stall)
          fail($sformatf("vector of the pair refused in cycle %0d", cycle));
        present_bins();
      end else if (!seq_stall && i < FILL_CYCLES) begin
        seq_mode = 2'd1;
        seq_stride = 11'd1;
        pe_valid = '0;
        trial_filler[i + 1] = 1'b1;
      end
      @(negedge clk);
    end
    seq_mode = 2'd0;
  endtask

  // Times pass through a real variable, since Verilator takes $realtime in whole ns inside an expression.
  task automatic mark_reference();
    real now_ns;
    @(posedge clk);
    now_ns = $realtime;
    reference_ps = $rtoi(now_ns * 1000.0 + 0.5);
    @(negedge clk);
    reference_cycle = cycle;
  endtask

  // Returns at the reg_clk falling edge on which the request is to rise, with planned_access set. Requests whose
  // flop would load within a few ps of a clk edge are put off, since their first sampling edge is a race.
  task automatic plan_request(input bit write);
    real now_ns;
    longint period_ps;
    longint flop_ps;
    longint phase_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    do begin
      @(negedge reg_clk);
      now_ns = $realtime;
      flop_ps = $rtoi((now_ns + 2.5 * reg_period_ns) * 1000.0 + 0.5);
      phase_ps = (flop_ps - reference_ps) % period_ps;
    end while (phase_ps < PHASE_MARGIN_PS || phase_ps > period_ps - PHASE_MARGIN_PS);
    planned_access = reference_cycle + (flop_ps - reference_ps) / period_ps + 1
                     + (write ? write_latency : read_latency);
    plan_ready = 1'b1;
    repeat (2) @(negedge reg_clk);
  endtask

  // Fillers alone, with one access placed among them; gives the cycle the access was performed in. A count read
  // in cycle c holds the fillers taken at edges trial_start+1 to c-1, and a write that stops the count in cycle
  // c leaves those taken up to edge c.
  task automatic filler_access(input bit write, output longint access);
    logic [31:0] value;
    @(negedge reg_clk);
    reg_transfer(1'b1, A_CTRL, 32'h3, 1'b1, value);
    fork
      begin
        plan_request(write);
        reg_transfer(write, write ? A_CTRL : A_LINEAR_COUNT, '0, 1'b1, value);
      end
      begin
        wait (plan_ready);
        @(negedge clk);
        drive_pair(0, 0);
      end
    join
    plan_ready = 1'b0;
    if (write) begin
      @(negedge reg_clk);
      reg_transfer(1'b0, A_LINEAR_COUNT, '0, 1'b1, value);
      access = trial_start + longint'(value);
    end else
      access = trial_start + longint'(value) + 1;
  endtask

  task automatic measure_access_latency(input bit known);
    longint access;
    if (!known) begin
      read_latency = 0;
      write_latency = 0;
    end
    for (int write = 0; write < 2; write++) begin
      filler_access(write, access);
      if (known) begin
        if (access != planned_access)
          fail($sformatf("%s performed in cycle %0d, expected %0d from the measured latency",
                         write ? "write" : "read", access, planned_access));
      end else if (write)
        write_latency = access - planned_access;
      else
        read_latency = access - planned_access;
    end
    if (read_latency < 1 || read_latency > 8 || write_latency < 0 || write_latency > 8) begin
      $display("BENCH FAIL %s: register accesses %0d (read) and %0d (write) clk edges after the request flop",
               test_name, read_latency, write_latency);
      $finish;
    end
  endtask

  function automatic logic [31:0] trial_data(input int kind, input int offset);
    case (kind)
      TRIAL_OFF: return offset % 2 ? 32'h0 : 32'h4;
      TRIAL_ON: return offset % 2 ? 32'h1 : 32'h5;
      TRIAL_CLEAR: return offset % 3 == 0 ? 32'h3 : offset % 3 == 1 ? 32'h7 : 32'hFFFFFFFF;
      TRIAL_CLEAR_OFF: return offset % 3 == 0 ? 32'h2 : offset % 3 == 1 ? 32'h6 : 32'hFFFFFFFE;
      default: return '0;
    endcase
  endfunction

  task automatic peak_trial(input int kind, input int offset);
    logic [31:0] value;
    logic [31:0] data;
    longint access;
    longint last;
    longint first_counted;
    longint last_counted;
    logic [31:0] expected;
    string what;
    data = trial_data(kind, offset);
    @(negedge reg_clk);
    reg_transfer(1'b1, A_CTRL, kind == TRIAL_ON ? 32'h2 : 32'h3, 1'b1, value);
    fork
      begin
        plan_request(kind > TRIAL_READ);
        reg_transfer(kind > TRIAL_READ, kind == TRIAL_STATUS ? A_STATUS : kind == TRIAL_READ ? A_PEAK_ENTRIES : A_CTRL,
                     data, 1'b1, value);
      end
      begin
        wait (plan_ready);
        @(negedge clk);
        drive_pair(planned_access - offset, 2);
      end
    join
    plan_ready = 1'b0;
    access = planned_access;
    last = trial_start + TRIAL_CYCLES - 1;
    what = kind <= TRIAL_READ ? "read" : $sformatf("CTRL write of 0x%08h", data);
    what = $sformatf("%s in cycle %0d, %0d after the first take", what, access, offset);

    // The sorter holds a one-round vector in cycle a+2 alone.
    if (kind == TRIAL_STATUS) begin
      expected = {25'd0, 3'(pair_entries(access)), 2'd0, trial_stall[access - trial_start],
                  access == pair_take + 2 || access == pair_take + pair_gap + 2};
      if (value !== expected)
        fail($sformatf("STATUS %s returned 0x%08h, expected 0x%08h", what, value, expected));
      return;
    end
    if (kind == TRIAL_READ) begin
      if (value !== pair_peak(trial_start, access - 1))
        fail($sformatf("PEAK_ENTRIES %s returned 0x%08h, expected %0d", what, value,
                       pair_peak(trial_start, access - 1)));
      return;
    end

    // counted cycles
    first_counted = trial_start;
    last_counted = last;
    if (kind == TRIAL_OFF)
      last_counted = access;
    else if (kind == TRIAL_CLEAR_OFF)
      first_counted = last + 1;
    else
      first_counted = access + 1;
    @(negedge reg_clk);
    reg_read_check(A_LINEAR_COUNT, pair_count(A_LINEAR_COUNT, first_counted, last_counted), what);
    reg_read_check(A_STALL_COUNT, pair_count(A_STALL_COUNT, first_counted, last_counted), what);
    reg_read_check(A_ROUND_COUNT, pair_count(A_ROUND_COUNT, first_counted, last_counted), what);
    reg_read_check(A_PEAK_ENTRIES, pair_peak(first_counted, last_counted), what);
  endtask

  // Called just after a clk falling edge. Presents the vector whenever the stall is low and the spacing has
  // passed, so a spacing of 0 keeps one or two entries in use and one of 11 never more than one.
  task automatic stream_bins(input int spacing);
    int idle;
    idle = 0;
    while (traffic_on) begin
      seq_mode = 2'd0;
      if (idle > 0)
        idle--;
      else if (!seq_stall) begin
        present_bins();
        idle = spacing;
      end
      @(negedge clk);
    end
    seq_mode = 2'd0;
  endtask

  task automatic peak_core_reset();
    logic [31:0] value;
    longint start;
    @(negedge reg_clk);
    reg_transfer(1'b1, A_CTRL, 32'h3, 1'b1, value);
    traffic_on = 1'b1;
    fork
      begin
        @(negedge clk);
        stream_bins(0);
      end
      begin
        repeat (40) @(negedge clk);
        @(negedge reg_clk);
        reg_transfer(1'b1, A_CTRL, 32'h4, 1'b1, value);
        @(negedge clk);
        rst_n = 1'b0;

        // read raised in the reset, performed in cycle m+1
        repeat (2) @(negedge reg_clk);
        reg_addr = A_PEAK_ENTRIES;
        reg_write = 1'b0;
        reg_req = 1'b1;
        transfers++;
        start = reg_cycle;
        repeat (2) @(negedge reg_clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge reg_clk);
        wait_ack(1'b1, start, 1'b0, "read of PEAK_ENTRIES held by the core reset");
        if (reg_rdata !== 32'h0)
          fail($sformatf("PEAK_ENTRIES read 0x%08h in the first cycle after the core reset", reg_rdata));
        finish_transfer();
        traffic_on = 1'b0;
      end
    join
    repeat (20) @(negedge clk);
    @(negedge reg_clk);
    reg_read_check(A_CTRL, CTRL_RESET, "after the core reset under traffic");
    reg_read_check(A_PEAK_ENTRIES, 32'h2, "counted from the core reset on");
  endtask

  task automatic peak_register_reset();
    logic [31:0] value;
    @(negedge reg_clk);
    reg_transfer(1'b1, A_CTRL, 32'h3, 1'b1, value);
    @(negedge clk);
    drive_pair(cycle + 4, 2);
    @(negedge reg_clk);
    reg_read_check(A_PEAK_ENTRIES, 32'h2, "pair before the register resets");
    traffic_on = 1'b1;
    fork
      begin
        @(negedge clk);
        stream_bins(11);
      end
      begin
        // read raised, register reset before the acknowledge
        @(negedge reg_clk);
        reg_addr = A_PEAK_ENTRIES;
        reg_write = 1'b0;
        reg_req = 1'b1;
        transfers++;
        @(negedge reg_clk);
        reg_reset_pulse(5);
        expect_ack_after_release("read of PEAK_ENTRIES held across the register reset");
        if (reg_rdata !== 32'h2)
          fail($sformatf("PEAK_ENTRIES read 0x%08h across the register reset", reg_rdata));
        finish_transfer();

        // reset with no transfer, then a read raised in cycle m+1
        repeat (3) @(negedge reg_clk);
        reg_reset_pulse(4);
        while (reg_cycle < reg_reset_m + 1)
          @(negedge reg_clk);
        reg_addr = A_PEAK_ENTRIES;
        reg_write = 1'b0;
        reg_req = 1'b1;
        transfers++;
        expect_ack_after_release("read of PEAK_ENTRIES in the first cycle after the register reset");
        if (reg_rdata !== 32'h2)
          fail($sformatf("PEAK_ENTRIES read 0x%08h after the register reset", reg_rdata));
        finish_transfer();
        traffic_on = 1'b0;
      end
    join
    repeat (20) @(negedge clk);
    @(negedge reg_clk);
    reg_read_check(A_PEAK_ENTRIES, 32'h2, "after the register resets under traffic");
  endtask

  // Two entries in use at once need RETURN_DEPTH 2 or more.
  task automatic peak_run();
    watchdog_cycles = 400000;
    if (depth < 2) begin
      $display("BENCH FAIL %s: needs RETURN_DEPTH 2 or more, not %0d", test_name, depth);
      $finish;
    end
    mark_reference();
    measure_access_latency(1'b0);
    for (int kind = TRIAL_STATUS; kind <= TRIAL_CLEAR_OFF; kind++)
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
        peak_trial(kind, offset);
    peak_core_reset();
    peak_register_reset();
    measure_access_latency(1'b1);
  endtask

  // CLEARING READS
  // With CTRL[3] set, a read of PEAK_ENTRIES performed in cycle c returns the value held in cycle c and clears it
  // at edge c+1, and cycle c is not counted. Each trial sets CTRL, places one access among a pair as the peak run
  // does, then reads CTRL and PEAK_ENTRIES twice, so that the second read shows whether the first one cleared.
  // The pair is taken six edges apart, so both entries are in use in cycle a+9 alone. A clearing read there
  // returns 1 and must leave 1, since the one cycle that would raise the peak to 2 is its own.

  localparam logic [31:0] READ_CLEAR = 32'h8;
  localparam int CLEAR_GAP = 6;
  localparam int CLEAR_LAST_OFFSET = 17;

  localparam int CLEAR_READ = 0;
  localparam int CLEAR_READ_OFF = 1;
  localparam int SET_WITH_CLEAR = 2;
  localparam int SET_BIT = 3;
  localparam int UNSET_BIT = 4;
  localparam int PEAK_WRITE = 5;
  localparam int NEAR_READ = 6;

  function automatic logic [31:0] clear_setup(input int kind);
    case (kind)
      CLEAR_READ, UNSET_BIT, PEAK_WRITE, NEAR_READ: return 32'h3 | READ_CLEAR;
      default: return 32'h3;
    endcase
  endfunction

  function automatic logic [31:0] clear_data(input int kind, input int offset);
    case (kind)
      CLEAR_READ_OFF: return offset % 2 ? 32'h8 : 32'hC;
      SET_WITH_CLEAR: return offset % 4 == 0 ? 32'hB : offset % 4 == 1 ? 32'hF : offset % 4 == 2 ? 32'hFFFFFFFF : 32'hA;
      SET_BIT: return offset % 2 ? 32'h9 : 32'hD;
      UNSET_BIT: return offset % 3 == 0 ? 32'h1 : offset % 3 == 1 ? 32'h5 : 32'hFFFFFFF5;
      PEAK_WRITE: return offset % 3 == 0 ? 32'h0 : offset % 3 == 1 ? 32'h8 : 32'hFFFFFFFF;
      default: return '0;
    endcase
  endfunction

  // Addresses one bit away from PEAK_ENTRIES: STATUS and STALL_COUNT among them, the rest unmapped.
  function automatic logic [7:0] near_address(input int offset);
    return A_PEAK_ENTRIES ^ 8'(1 << (offset % 8));
  endfunction

  function automatic logic [31:0] near_value(input logic [7:0] address, input longint access);
    if (address == A_STATUS)
      return {25'd0, 3'(pair_entries(access)), 2'd0, trial_stall[access - trial_start],
              access == pair_take + 2 || access == pair_take + pair_gap + 2};
    if (address == A_STALL_COUNT)
      return pair_count(A_STALL_COUNT, trial_start, access - 1);
    return '0;
  endfunction

  task automatic clear_trial(input int kind, input int offset);
    logic [31:0] value;
    logic [31:0] setup;
    logic [31:0] data;
    logic [31:0] control;
    logic [31:0] peak;
    logic [7:0] address;
    bit write;
    longint access;
    longint last;
    string what;
    setup = clear_setup(kind);
    data = clear_data(kind, offset);
    write = kind >= SET_WITH_CLEAR && kind <= PEAK_WRITE;
    address = kind == NEAR_READ ? near_address(offset) : kind == PEAK_WRITE || !write ? A_PEAK_ENTRIES : A_CTRL;
    @(negedge reg_clk);
    reg_transfer(1'b1, A_CTRL, setup, 1'b1, value);

    // a peak of 2 held with counting off
    if (kind == CLEAR_READ_OFF) begin
      @(negedge clk);
      drive_pair(cycle + 4, 2);
      @(negedge reg_clk);
      reg_transfer(1'b1, A_CTRL, data, 1'b1, value);
    end

    fork
      begin
        plan_request(write);
        reg_transfer(write, address, data, 1'b1, value);
      end
      begin
        wait (plan_ready);
        @(negedge clk);
        drive_pair(planned_access - offset, 2);
      end
    join
    plan_ready = 1'b0;
    access = planned_access;
    last = trial_start + TRIAL_CYCLES - 1;
    what = write ? $sformatf("write of 0x%08h to 0x%02h", data, address) : $sformatf("read of 0x%02h", address);
    what = $sformatf("%s after CTRL 0x%08h, in cycle %0d, %0d after the first take", what, setup, access, offset);

    // the access itself
    if (kind == CLEAR_READ && value !== pair_peak(trial_start, access - 1))
      fail($sformatf("clearing %s returned 0x%08h, expected %0d", what, value, pair_peak(trial_start, access - 1)));
    if (kind == CLEAR_READ_OFF && value !== 32'h2)
      fail($sformatf("clearing %s with counting off returned 0x%08h, expected 2", what, value));
    if (kind == NEAR_READ && value !== near_value(address, access))
      fail($sformatf("%s returned 0x%08h, expected 0x%08h", what, value, near_value(address, access)));

    // state left behind
    control = kind == CLEAR_READ_OFF || address == A_CTRL ? data : setup;
    control &= 32'hD;
    case (kind)
      CLEAR_READ: peak = pair_peak(access + 1, last);
      CLEAR_READ_OFF: peak = 0;
      SET_WITH_CLEAR: peak = data[0] ? pair_peak(access + 1, last) : 0;
      default: peak = pair_peak(trial_start, last);
    endcase
    @(negedge reg_clk);
    reg_read_check(A_CTRL, control, what);
    reg_read_check(A_PEAK_ENTRIES, peak, what);
    reg_read_check(A_PEAK_ENTRIES, control[3] ? 32'h0 : peak, $sformatf("second read, %s", what));
    if (kind == CLEAR_READ)
      reg_read_check(A_LINEAR_COUNT, pair_count(A_LINEAR_COUNT, trial_start, last), what);
  endtask

  // The access raised in the core reset is performed in cycle m+1: a read of CTRL, or a write that sets bit 3.
  task automatic clear_core_reset(input bit write);
    logic [31:0] value;
    longint start;
    string what;
    what = $sformatf("%s of CTRL performed in cycle m+1 of the core reset", write ? "write" : "read");
    @(negedge reg_clk);
    reg_transfer(1'b1, A_CTRL, 32'h7 | READ_CLEAR, 1'b1, value);
    traffic_on = 1'b1;
    fork
      begin
        @(negedge clk);
        stream_bins(0);
      end
      begin
        repeat (40) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge reg_clk);
        reg_addr = A_CTRL;
        reg_write = write;
        reg_wdata = 32'h1 | READ_CLEAR;
        reg_req = 1'b1;
        transfers++;
        start = reg_cycle;
        repeat (2) @(negedge reg_clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge reg_clk);
        wait_ack(1'b1, start, 1'b0, what);
        if (!write && reg_rdata !== CTRL_RESET)
          fail($sformatf("CTRL read 0x%08h in the first cycle after the core reset", reg_rdata));
        finish_transfer();
        traffic_on = 1'b0;
      end
    join
    repeat (20) @(negedge clk);
    @(negedge reg_clk);
    reg_read_check(A_CTRL, write ? 32'h1 | READ_CLEAR : CTRL_RESET, what);
    reg_read_check(A_PEAK_ENTRIES, 32'h2, what);
    reg_read_check(A_PEAK_ENTRIES, write ? 32'h0 : 32'h2, $sformatf("second read after the %s", what));
  endtask

  // The traffic under the register resets never holds two entries, so a peak of 2 is the pair's, and it keeps
  // one entry in use in every 14 cycles, so a read that comes 20 or more cycles after a clear returns 1.
  task automatic clear_register_reset();
    logic [31:0] value;
    @(negedge reg_clk);
    reg_transfer(1'b1, A_CTRL, 32'h3 | READ_CLEAR, 1'b1, value);
    @(negedge clk);
    drive_pair(cycle + 4, 2);
    traffic_on = 1'b1;
    fork
      begin
        @(negedge clk);
        stream_bins(11);
      end
      begin
        // reset with no transfer, then a clearing read raised in cycle m+1
        @(negedge reg_clk);
        reg_reset_pulse(4);
        while (reg_cycle < reg_reset_m + 1)
          @(negedge reg_clk);
        reg_addr = A_PEAK_ENTRIES;
        reg_write = 1'b0;
        reg_req = 1'b1;
        transfers++;
        expect_ack_after_release("clearing read of PEAK_ENTRIES in the first cycle after the register reset");
        if (reg_rdata !== 32'h2)
          fail($sformatf("PEAK_ENTRIES read 0x%08h in the first cycle after the register reset", reg_rdata));
        finish_transfer();

        // The core performs the read before the reset cuts the transfer and again after it, since reg_req
        // stays high. The first access clears, so the master gets the stream's peak since then.
        repeat (3) @(negedge reg_clk);
        reg_addr = A_PEAK_ENTRIES;
        reg_write = 1'b0;
        reg_req = 1'b1;
        transfers++;
        @(negedge reg_clk);
        reg_reset_pulse(5);
        expect_ack_after_release("clearing read of PEAK_ENTRIES held across the register reset");
        if (reg_rdata !== 32'h1)
          fail($sformatf("PEAK_ENTRIES read 0x%08h across the register reset, expected 1", reg_rdata));
        finish_transfer();
        traffic_on = 1'b0;
      end
    join
    repeat (20) @(negedge clk);
    @(negedge reg_clk);
    reg_read_check(A_PEAK_ENTRIES, 32'h1, "traffic after a clearing read across the register reset");
    reg_read_check(A_PEAK_ENTRIES, 32'h0, "second read after the register resets");
    reg_read_check(A_CTRL, 32'h1 | READ_CLEAR, "after the register resets");
  endtask

  task automatic peak_clear_run();
    watchdog_cycles = 1000000;
    if (depth < 2) begin
      $display("BENCH FAIL %s: needs RETURN_DEPTH 2 or more, not %0d", test_name, depth);
      $finish;
    end
    pair_gap = CLEAR_GAP;
    mark_reference();
    measure_access_latency(1'b0);
    for (int kind = CLEAR_READ; kind <= NEAR_READ; kind++)
      for (int offset = FIRST_OFFSET; offset <= CLEAR_LAST_OFFSET; offset++)
        clear_trial(kind, offset);
    clear_core_reset(1'b0);
    clear_core_reset(1'b1);
    clear_register_reset();
    measure_access_latency(1'b1);
  endtask

  // PREAMBLE

  task automatic start_up();
    logic [31:0] value;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    for (int address = 0; address < WORDS; address++) begin
      shadow_state[address] = S_UNKNOWN;
      shadow_tag[address] = '0;
      allowed_count[address] = 0;
    end
    for (int i = 0; i < STATUS_RING; i++)
      status_ring[i] = '0;
    repeat (3) @(negedge clk);
    core_checks = 1'b1;
    idle_expected = 1'b1;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);
    reg_checks = 1'b1;
    reg_transfer(1'b0, A_ID, '0, 1'b1, value);
    id_value = value;
    depth = value[7:0];
    if (value[31:8] !== 24'h534D03 || depth < 1 || depth > 4) begin
      $display("BENCH FAIL %s: ID reads 0x%08h", test_name, value);
      $finish;
    end
    repeat (2) @(negedge reg_clk);
    idle_expected = 1'b0;
  endtask

  // RUNS

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    start_up();
    case (test_name)
      "linear", "irregular", "modes", "core_reset", "reg_reset", "registers", "workload", "mixed", "sorter": begin
        load_trace(test_name);
        play_trace();
      end
      "peak":
        peak_run();
      "peak_clear":
        peak_clear_run();
      default: begin
        $display("BENCH FAIL unknown run '%s'", test_name);
        $finish;
      end
    endcase

    if (test_name == "core_reset")
      core_reset_phases();

    if (test_name == "reg_reset")
      handshake_cases();

    if (test_name == "workload" && $test$plusargs("two_round_stream")) begin
      two_round_stream();
      $display("FIGURE two_round_cycles_per_vector %.2f", real'(two_round_last - two_round_first)
               / real'(TWO_ROUND_VECTORS - 1 - TWO_ROUND_SKIP));
    end

    if (test_name == "workload") begin
      if (linear_cycles == 0 || latency < 0 || indexed_vectors < 2)
        fail("workload figures not measured");
      else begin
        $display("FIGURE linear_bytes_per_cycle %0d", linear_bytes / linear_cycles);
        $display("FIGURE linear_load_latency %0d", latency);
        $display("FIGURE indexed_cycles_per_vector %.2f",
                 real'(indexed_last - indexed_first) / real'(indexed_vectors - 1));
        $display("FIGURE cycles %0d", model_cycles);
      end
    end

    repeat (4) @(negedge clk);
    $display("%s: %0d cycles and %0d results checked, %0d register transfers", test_name, checked_cycles,
             checked_results, transfers);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
