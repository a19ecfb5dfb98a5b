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

  initial begin : register_clock
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0) reg_clk = 1'b1;
      #(reg_period_ns / 2.0) reg_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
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
    path = $sformatf("tests/cases/%s_d%0d.hex", name, return_depth);
    descriptor = $fopen(path, "r");
    if (descriptor != 0) begin
      $fclose(descriptor);
      return path;
    end
    return $sformatf("tests/cases/%s.hex", name);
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
    if (value[31:8] !== 24'h534D01 || depth < 1 || depth > 4) begin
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
      default: begin
        $display("BENCH FAIL unknown run '%s'", test_name);
        $finish;
      end
    endcase

    if (test_name == "core_reset")
      core_reset_phases();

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
