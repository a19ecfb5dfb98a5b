`timescale 1ns/1ps

module smem_array_tb;

  localparam int BLOCKS = 2;
  localparam int LANES = 8;
  localparam int WORDS = 2048;
  localparam int PROGRAM_SIZE = 128;
  localparam int WAIT_LIMIT = 64;        // cycles one vector may wait for every stall to fall
  localparam int DRAIN_LIMIT = 64;
  localparam int MAX_PRINTED = 20;
  localparam int FILL_ROWS = 40;
  localparam int STREAM_VECTORS = 12;
  localparam int STREAM_GAP = 5;         // one-round vectors: max(R, 2) + 3 edges apart behind the rule

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LINEAR = 2'd1;
  localparam logic [1:0] INDEXED = 2'd2;

  // CLOCKS
  real period_ns = 0.909;
  real reg_period_ns = 10.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  longint cycle = 0;                     // clk edges seen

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
    forever begin
      #(reg_period_ns / 2.0) reg_clk = 1'b1;
      #(reg_period_ns / 2.0) reg_clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // SEQUENCER PORTS
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [1:0] seq_mode = IDLE;
  logic [10:0] seq_base = '0;
  logic [10:0] seq_offset = '0;
  logic [10:0] seq_stride = '0;

  // BLOCK PORTS
  logic [7:0] pe_valid [BLOCKS];
  logic [7:0] pe_store [BLOCKS];
  logic [8*11-1:0] pe_addr [BLOCKS];
  logic [8*128-1:0] pe_wdata [BLOCKS];
  logic seq_stall [BLOCKS];
  logic [8*128-1:0] pe_rdata [BLOCKS];
  logic [7:0] pe_rvalid [BLOCKS];
  logic seq_rindexed [BLOCKS];
  logic reg_ack [BLOCKS];
  logic [31:0] reg_rdata [BLOCKS];
  logic [7:0] scan_out [BLOCKS];

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    smem #(
      .RETURN_DEPTH (2)
    ) u_smem (
      .clk          (clk),
      .rst_n        (rst_n),
      .pe_valid     (pe_valid[b]),
      .pe_store     (pe_store[b]),
      .pe_addr      (pe_addr[b]),
      .pe_wdata     (pe_wdata[b]),
      .seq_mode     (seq_mode),
      .seq_base     (seq_base),
      .seq_offset   (seq_offset),
      .seq_stride   (seq_stride),
      .seq_stall    (seq_stall[b]),
      .pe_rdata     (pe_rdata[b]),
      .pe_rvalid    (pe_rvalid[b]),
      .seq_rindexed (seq_rindexed[b]),
      .reg_clk      (reg_clk),
      .reg_rst_n    (reg_rst_n),
      .reg_req      (1'b0),
      .reg_write    (1'b0),
      .reg_addr     (8'h00),
      .reg_wdata    (32'h0),
      .reg_ack      (reg_ack[b]),
      .reg_rdata    (reg_rdata[b]),
      .scan_en      (1'b0),
      .scan_in      (8'h00),
      .scan_out     (scan_out[b])
    );
  end

  // PROGRAM
  typedef struct packed {
    logic [1:0]                         mode;
    logic [10:0]                        base;
    logic [10:0]                        offset;
    logic [10:0]                        stride;
    logic [BLOCKS-1:0][7:0]             valid;
    logic [BLOCKS-1:0][7:0]             store;
    logic [BLOCKS-1:0][LANES-1:0][10:0] index;
  } vector_t;

  vector_t vectors [$];
  string names [$];
  int stream_first = -1;

  // EXPECTED RESULTS
  typedef struct packed {
    logic [7:0]             mask;
    logic                   indexed;
    logic [15:0]            vector;
    logic [LANES-1:0][31:0] tag;
  } result_t;

  result_t expected [BLOCKS][$];
  logic [31:0] shadow [BLOCKS][WORDS];
  bit written [BLOCKS][WORDS];
  int take_count [BLOCKS][PROGRAM_SIZE];
  longint take_edge [BLOCKS][PROGRAM_SIZE];
  longint results_checked [BLOCKS];

  // RUN STATE
  bit naive = 1'b0;
  bit checking = 1'b0;
  int errors = 0;
  string first_error = "";

  // HELPERS

  task automatic fail(input string message, input bit always_print = 1'b0);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= MAX_PRINTED || always_print)
      $display("error: %s (cycle %0d)", message, cycle);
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

  function automatic logic [31:0] tag_of(input int block, input int vector, input int lane);
    return {8'(block), 16'(vector), 8'(lane)};
  endfunction

  function automatic logic [127:0] word_of(input logic [31:0] tag);
    return {mix32(tag ^ 32'h3C6EF372), mix32(tag ^ 32'hA54FF53A), mix32(tag ^ 32'h510E527F), mix32(tag ^ 32'h9B05688C)};
  endfunction

  function automatic string name_of(input int vector);
    return $sformatf("%s (vector %0d)", names[vector], vector);
  endfunction

  // PROGRAM BUILD

  task automatic add(input vector_t vector, input string name);
    if (vectors.size() >= PROGRAM_SIZE)
      $fatal(1, "FAIL smem_array_tb: program longer than %0d vectors", PROGRAM_SIZE);
    vectors.push_back(vector);
    names.push_back(name);
  endtask

  task automatic set_index(inout vector_t vector, input int block, input int index [LANES]);
    for (int p = 0; p < LANES; p++)
      vector.index[block][p] = 11'(index[p]);
  endtask

  task automatic build_program();
    vector_t vector;

    // fill, fast-path stores
    for (int row = 0; row < FILL_ROWS; row++) begin
      vector = '0;
      vector.mode = LINEAR;
      vector.base = 11'(8 * row);
      vector.stride = 11'd1;
      for (int b = 0; b < BLOCKS; b++) begin
        vector.valid[b] = '1;
        vector.store[b] = '1;
      end
      add(vector, "fill");
    end

    // V: eight rounds in block 0, one round in block 1
    vector = '0;
    vector.mode = INDEXED;
    vector.base = 11'd64;
    for (int b = 0; b < BLOCKS; b++) begin
      vector.valid[b] = '1;
      vector.store[b] = '1;
      for (int p = 0; p < LANES; p++)
        vector.index[b][p] = 11'(b == 0 ? 8 * p : 3 * p);
    end
    add(vector, "V");

    // W: fast-path load of V's words
    vector = '0;
    vector.mode = LINEAR;
    vector.base = 11'd64;
    vector.stride = 11'd3;
    for (int b = 0; b < BLOCKS; b++)
      vector.valid[b] = '1;
    add(vector, "W");

    // X: two rounds in block 0, six in block 1, loads after stores in lane order
    vector = '0;
    vector.mode = INDEXED;
    vector.base = 11'd128;
    for (int b = 0; b < BLOCKS; b++) begin
      vector.valid[b] = '1;
      vector.store[b] = 8'h0F;
    end
    set_index(vector, 0, '{0, 1, 2, 3, 0, 1, 2, 3});
    set_index(vector, 1, '{0, 8, 16, 24, 8, 16, 5, 14});
    add(vector, "X");

    // Y: indexed load of X's words, one round in block 0, four in block 1
    vector = '0;
    vector.mode = INDEXED;
    vector.base = 11'd128;
    for (int b = 0; b < BLOCKS; b++)
      vector.valid[b] = '1;
    set_index(vector, 0, '{3, 2, 1, 0, 4, 5, 6, 7});
    set_index(vector, 1, '{24, 16, 8, 0, 1, 2, 3, 4});
    add(vector, "Y");

    // conflict-free indexed stream, lane 7 stores in every third vector
    stream_first = vectors.size();
    for (int row = 0; row < STREAM_VECTORS; row++) begin
      vector = '0;
      vector.mode = INDEXED;
      vector.base = 11'd256;
      for (int b = 0; b < BLOCKS; b++) begin
        vector.valid[b] = '1;
        vector.store[b] = row % 3 == 2 ? 8'h80 : 8'h00;
      end
      for (int p = 0; p < LANES; p++) begin
        vector.index[0][p] = 11'(8 * ((row + 3 * p) % 8) + p);
        vector.index[1][p] = 11'(8 * ((row + 5 * p) % 8) + (p + 3) % 8);
      end
      add(vector, $sformatf("S%0d", row));
    end
  endtask

  // SEQUENCER DRIVE

  task automatic drive(input int vector);
    vector_t v;
    v = vectors[vector];
    seq_mode = v.mode;
    seq_base = v.base;
    seq_offset = v.offset;
    seq_stride = v.stride;
    for (int b = 0; b < BLOCKS; b++) begin
      pe_valid[b] = v.valid[b];
      pe_store[b] = v.store[b];
      for (int p = 0; p < LANES; p++) begin
        pe_addr[b][11*p +: 11] = v.index[b][p];
        pe_wdata[b][128*p +: 128] = word_of(tag_of(b, vector, p));
      end
    end
  endtask

  // Idle cycles carry random descriptors and lanes, which every block must ignore.
  task automatic drive_idle();
    seq_mode = IDLE;
    seq_base = 11'($urandom);
    seq_offset = 11'($urandom);
    seq_stride = 11'($urandom);
    for (int b = 0; b < BLOCKS; b++) begin
      pe_valid[b] = 8'($urandom);
      pe_store[b] = 8'($urandom);
      pe_addr[b] = {$urandom, $urandom, $urandom};
      for (int i = 0; i < 32; i++)
        pe_wdata[b][32*i +: 32] = $urandom;
    end
  endtask

  // SHADOW MEMORY

  task automatic take(input int block, input int vector);
    vector_t v;
    result_t result;
    logic [10:0] address;
    v = vectors[vector];
    take_count[block][vector]++;
    if (take_count[block][vector] > 1) begin
      fail($sformatf("block %0d took %s again, a duplicate take", block, name_of(vector)));
      return;
    end
    take_edge[block][vector] = cycle + 1;

    result = '0;
    result.vector = 16'(vector);
    result.indexed = v.mode == INDEXED || !v.stride[0];
    for (int p = 0; p < LANES; p++) begin
      if (!v.valid[block][p])
        continue;
      if (v.mode == INDEXED)
        address = v.base + v.offset + v.index[block][p];
      else
        address = v.base + v.offset + 11'(p) * v.stride;
      if (v.store[block][p]) begin
        shadow[block][address] = tag_of(block, vector, p);
        written[block][address] = 1'b1;
      end else begin
        if (!written[block][address])
          fail($sformatf("%s loads address %0d, never written in block %0d", name_of(vector), address, block));
        result.mask[p] = 1'b1;
        result.tag[p] = shadow[block][address];
      end
    end
    if (result.mask != '0)
      expected[block].push_back(result);
  endtask

  // OUTPUT CHECKS

  task automatic check_block(input int block);
    result_t result;
    logic [127:0] got;
    if ($isunknown({seq_stall[block], pe_rvalid[block], seq_rindexed[block]}) || $isunknown(pe_rdata[block]))
      fail($sformatf("unknown value on an output of block %0d", block));
    for (int p = 0; p < LANES; p++)
      if (!pe_rvalid[block][p] && pe_rdata[block][128*p +: 128] != '0)
        fail($sformatf("block %0d lane %0d pe_rdata not zero without pe_rvalid", block, p));
    if (pe_rvalid[block] == '0) begin
      if (seq_rindexed[block])
        fail($sformatf("block %0d seq_rindexed high with no result", block));
      return;
    end

    if (expected[block].size() == 0) begin
      fail($sformatf("block %0d unexpected result, pe_rvalid %b with nothing outstanding", block, pe_rvalid[block]));
      return;
    end
    result = expected[block].pop_front();
    results_checked[block]++;
    if (pe_rvalid[block] !== result.mask || seq_rindexed[block] !== result.indexed) begin
      fail($sformatf("block %0d unexpected result, pe_rvalid %b seq_rindexed %b where %s gives %b %b", block,
                     pe_rvalid[block], seq_rindexed[block], name_of(result.vector), result.mask, result.indexed));
      return;
    end
    for (int p = 0; p < LANES; p++) begin
      if (!result.mask[p])
        continue;
      got = pe_rdata[block][128*p +: 128];
      if (got !== word_of(result.tag[p]))
        fail($sformatf("block %0d %s lane %0d data %h, expected %h", block, name_of(result.vector), p, got,
                       word_of(result.tag[p])));
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    if (checking)
      for (int b = 0; b < BLOCKS; b++)
        check_block(b);
  endtask

  // RESET
  // Both pins stay low for more than four reg_clk cycles, and every block leaves reset in the same cycle.

  task automatic start_up();
    drive_idle();
    for (int b = 0; b < BLOCKS; b++)
      for (int address = 0; address < WORDS; address++)
        written[b][address] = 1'b0;
    repeat (50) next_cycle();
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (3) next_cycle();
    checking = 1'b1;
  endtask

  // SEQUENCER
  // By the rule a vector is shown only after a cycle with every stall low. The naive sequencer shows it in every
  // cycle and moves on once every stall is low at once.

  task automatic run_program();
    int vector;
    int waited;
    bit shown;
    bit stalls_low;
    bit stalls_low_before;
    vector = 0;
    waited = 0;
    stalls_low_before = 1'b0;
    while (vector < vectors.size()) begin
      next_cycle();
      stalls_low = 1'b1;
      for (int b = 0; b < BLOCKS; b++)
        if (seq_stall[b])
          stalls_low = 1'b0;
      shown = naive || stalls_low_before;
      if (shown)
        drive(vector);
      else
        drive_idle();
      if (shown)
        for (int b = 0; b < BLOCKS; b++)
          if (!seq_stall[b])
            take(b, vector);
      stalls_low_before = stalls_low;

      if (shown && stalls_low) begin
        vector++;
        waited = 0;
      end else if (++waited > WAIT_LIMIT) begin
        fail($sformatf("no cycle with every stall low in %0d cycles while %s waits, sequencer stuck", WAIT_LIMIT,
                       name_of(vector)), 1'b1);
        break;
      end
    end
  endtask

  task automatic drain();
    bit outstanding;
    int waited;
    waited = 0;
    do begin
      next_cycle();
      drive_idle();
      outstanding = 1'b0;
      for (int b = 0; b < BLOCKS; b++)
        if (expected[b].size() != 0)
          outstanding = 1'b1;
      waited++;
    end while (outstanding && waited < DRAIN_LIMIT);

    // stray results after the last expected one
    repeat (16) begin
      next_cycle();
      drive_idle();
    end
    for (int b = 0; b < BLOCKS; b++)
      if (expected[b].size() != 0)
        fail($sformatf("block %0d: %0d expected results never shown, first of %s", b, expected[b].size(),
                       name_of(expected[b][0].vector)));
  endtask

  // TAKES AND STREAM RATE

  task automatic check_takes();
    for (int vector = 0; vector < vectors.size(); vector++)
      for (int b = 0; b < BLOCKS; b++)
        if (take_count[b][vector] == 0)
          fail($sformatf("block %0d never took %s", b, name_of(vector)));
  endtask

  task automatic report_stream();
    int last;
    longint gap;
    last = stream_first + STREAM_VECTORS - 1;
    for (int b = 0; b < BLOCKS; b++) begin
      if (take_count[b][stream_first] == 0 || take_count[b][last] == 0)
        continue;
      $display("FIGURE block %0d indexed stream cycles per vector %.2f", b,
               real'(take_edge[b][last] - take_edge[b][stream_first]) / real'(STREAM_VECTORS - 1));
      if (naive)
        continue;
      for (int vector = stream_first + 1; vector <= last; vector++) begin
        gap = take_edge[b][vector] - take_edge[b][vector - 1];
        if (gap != STREAM_GAP)
          fail($sformatf("block %0d took %s %0d cycles after the one before, expected %0d", b, name_of(vector), gap,
                         STREAM_GAP));
      end
    end
  endtask

  // RUN

  initial begin : main
    naive = $test$plusargs("naive");
    build_program();
    start_up();
    run_program();
    drain();
    check_takes();
    report_stream();
    for (int b = 0; b < BLOCKS; b++)
      $display("block %0d: %0d results checked", b, results_checked[b]);
    if (errors == 0) begin
      $display("PASS smem_array_tb");
      $finish;
    end else begin
      $display("FAIL smem_array_tb: %s (%0d errors)", first_error, errors);
      $fatal(1);
    end
  end

endmodule
