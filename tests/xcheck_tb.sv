// Four-state run of the netlist from unknown flops: resets, vectors and register transfers.
`timescale 1ns/1ps

module xcheck_tb;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_LINEAR_COUNT = 8'h10;
  localparam logic [7:0] ADDR_ROUND_COUNT = 8'h18;
  localparam int WAIT_LIMIT = 64;

  logic          clk;
  logic          rst_n;
  logic [7:0]    pe_valid;
  logic [7:0]    pe_store;
  logic [87:0]   pe_addr;
  logic [1023:0] pe_wdata;
  logic [1:0]    seq_mode;
  logic [10:0]   seq_base;
  logic [10:0]   seq_offset;
  logic [10:0]   seq_stride;
  wire           seq_stall;
  wire  [1023:0] pe_rdata;
  wire  [7:0]    pe_rvalid;
  wire           seq_rindexed;
  logic          reg_clk;
  logic          reg_rst_n;
  logic          reg_req;
  logic          reg_write;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  wire  [7:0]    scan_out;

  smem dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pe_valid     (pe_valid),
    .pe_store     (pe_store),
    .pe_addr      (pe_addr),
    .pe_wdata     (pe_wdata),
    .seq_mode     (seq_mode),
    .seq_base     (seq_base),
    .seq_offset   (seq_offset),
    .seq_stride   (seq_stride),
    .seq_stall    (seq_stall),
    .pe_rdata     (pe_rdata),
    .pe_rvalid    (pe_rvalid),
    .seq_rindexed (seq_rindexed),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // The register clock starts off the core clock's grid, so the two never
  // share an edge.
  initial begin
    clk = 1'b0;
    forever #0.455 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #2.3;
    forever #5 reg_clk = ~reg_clk;
  end

  // UNKNOWN MONITOR
  // A domain is watched from the cycle after the first edge that samples its
  // reset pin low: seq_stall and reg_ack from then on, the result outputs one
  // cycle later, once the registers have cleared.
  int core_cycle = 0;
  int core_reset_edge = -1;
  int reg_cycle = 0;
  int reg_reset_edge = -1;
  int stall_unknown = 0;
  int stall_first = -1;
  int rvalid_unknown = 0;
  int rvalid_first = -1;
  int rindexed_unknown = 0;
  int rindexed_first = -1;
  int ack_unknown = 0;
  int ack_first = -1;
  int core_watched = 0;
  int result_watched = 0;
  int reg_watched = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (core_reset_edge < 0 && rst_n === 1'b0) begin
      core_reset_edge <= core_cycle + 1;
    end
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    if (reg_reset_edge < 0 && reg_rst_n === 1'b0) begin
      reg_reset_edge <= reg_cycle + 1;
    end
  end

  always @(negedge clk) begin
    if (core_reset_edge >= 0 && core_cycle >= core_reset_edge + 1) begin
      core_watched++;
      if ($isunknown(seq_stall)) begin
        stall_unknown++;
        if (stall_first < 0) begin
          stall_first = core_cycle;
        end
      end
    end
    if (core_reset_edge >= 0 && core_cycle >= core_reset_edge + 2) begin
      result_watched++;
      if ($isunknown(pe_rvalid)) begin
        rvalid_unknown++;
        if (rvalid_first < 0) begin
          rvalid_first = core_cycle;
        end
      end
      if ($isunknown(seq_rindexed)) begin
        rindexed_unknown++;
        if (rindexed_first < 0) begin
          rindexed_first = core_cycle;
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_reset_edge >= 0 && reg_cycle >= reg_reset_edge + 1) begin
      reg_watched++;
      if ($isunknown(reg_ack)) begin
        ack_unknown++;
        if (ack_first < 0) begin
          ack_first = reg_cycle;
        end
      end
    end
  end

  // VECTORS
  int vectors_presented = 0;
  int vectors_taken = 0;
  int results_seen = 0;

  always @(negedge clk) begin
    if (pe_rvalid !== 8'h00 && !$isunknown(pe_rvalid)) begin
      results_seen++;
    end
  end

  // The P0 registers load in every unstalled cycle, so idle lanes and the idle descriptor are
  // driven unknown: nothing that reaches an output may take them up.
  task automatic idle_vector();
    seq_mode = 2'd0;
    pe_valid = 'x;
    pe_store = 'x;
    pe_addr = 'x;
    pe_wdata = 'x;
    seq_base = 'x;
    seq_offset = 'x;
    seq_stride = 'x;
  endtask

  task automatic present(input logic [1:0] mode, input logic [10:0] base, input logic [10:0] stride,
                         input logic [7:0] valid, input logic [7:0] store, input logic [87:0] index);
    @(negedge clk);
    seq_mode = mode;
    seq_base = base;
    seq_offset = 11'd5;
    seq_stride = stride;
    pe_valid = valid;
    pe_store = store;
    pe_addr = index;
    for (int p = 0; p < 8; p++) begin
      pe_wdata[128*p +: 128] = {4{base, stride, valid, 2'(p)}};
    end
    vectors_presented++;
    for (int n = 0; n < WAIT_LIMIT; n++) begin
      if (seq_stall === 1'b0) begin
        vectors_taken++;
        @(posedge clk);
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    idle_vector();
  endtask

  task automatic traffic();
    present(2'd1, 11'd0, 11'd1, 8'hff, 8'hff, '0);
    present(2'd1, 11'd0, 11'd1, 8'hff, 8'h00, '0);
    present(2'd1, 11'd16, 11'd3, 8'h5a, 8'h00, '0);
    present(2'd2, 11'd0, 11'd0, 8'hff, 8'h00, {11'd7, 11'd7, 11'd40, 11'd8, 11'd3, 11'd2, 11'd1, 11'd0});
    present(2'd1, 11'd0, 11'd2, 8'hff, 8'h00, '0);
    present(2'd2, 11'd9, 11'd0, 8'hff, 8'hff, '0);
    present(2'd1, 11'd3, 11'd1024, 8'hff, 8'h24, '0);
    present(2'd2, 11'd0, 11'd0, 8'h00, 8'h00, '0);
    present(2'd3, 11'd0, 11'd0, 8'hff, 8'h00, '0);
    present(2'd1, 11'd9, 11'd7, 8'hff, 8'h00, '0);
  endtask

  // REGISTER PORT
  int transfers_started = 0;
  int transfers_done = 0;
  logic [31:0] id_read = 'x;

  task automatic wait_ack(input logic level, output logic seen);
    seen = 1'b0;
    for (int n = 0; n < WAIT_LIMIT && !seen; n++) begin
      @(negedge reg_clk);
      seen = reg_ack === level;
    end
  endtask

  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data);
    logic raised;
    logic fell;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    transfers_started++;
    wait_ack(1'b1, raised);
    if (raised && !write && address == ADDR_ID) begin
      id_read = reg_rdata;
    end
    reg_req = 1'b0;
    wait_ack(1'b0, fell);
    if (raised && fell) begin
      transfers_done++;
    end
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    seq_base = '0;
    seq_offset = '0;
    seq_stride = '0;
    pe_addr = '0;
    pe_wdata = '0;
    idle_vector();

    // both resets from power-up
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // traffic beside register transfers
    fork
      traffic();
      begin
        transfer(1'b1, ADDR_CTRL, 32'h1);
        transfer(1'b0, ADDR_ID, '0);
        transfer(1'b0, ADDR_STATUS, '0);
      end
    join

    // core reset alone, in mid-traffic and across a register read
    fork
      traffic();
      transfer(1'b0, ADDR_LINEAR_COUNT, '0);
      begin
        repeat (7) @(negedge clk);
        rst_n = 1'b0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    present(2'd1, 11'd0, 11'd1, 8'hff, 8'h00, '0);

    // register reset alone, in mid-transfer
    fork
      traffic();
      begin
        @(negedge reg_clk);
        reg_addr = ADDR_ROUND_COUNT;
        reg_write = 1'b0;
        reg_req = 1'b1;
        repeat (2) @(negedge reg_clk);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    transfer(1'b1, ADDR_CTRL, 32'h5);
    traffic();
    transfer(1'b1, ADDR_CTRL, 32'h1);
    transfer(1'b0, ADDR_ROUND_COUNT, '0);
    repeat (30) @(negedge clk);

    // VERDICTS
    report("seq_stall", stall_unknown, stall_first, core_watched);
    report("pe_rvalid", rvalid_unknown, rvalid_first, result_watched);
    report("seq_rindexed", rindexed_unknown, rindexed_first, result_watched);
    report("reg_ack", ack_unknown, ack_first, reg_watched);
    if (vectors_taken == vectors_presented) begin
      $display("pass stimulus/vectors: %0d of %0d vectors taken, %0d cycles with results", vectors_taken,
               vectors_presented, results_seen);
    end else begin
      $display("FAIL stimulus/vectors: %0d of %0d vectors taken", vectors_taken, vectors_presented);
    end
    if (transfers_done == transfers_started) begin
      $display("pass stimulus/registers: %0d of %0d transfers completed", transfers_done, transfers_started);
    end else begin
      $display("FAIL stimulus/registers: %0d of %0d transfers completed", transfers_done, transfers_started);
    end
    if (id_read[31:8] === 24'h534D03) begin
      $display("pass stimulus/id: ID reads %h", id_read);
    end else begin
      $display("FAIL stimulus/id: ID reads %h", id_read);
    end
    $finish;
  end

  task automatic report(input string name, input int unknown, input int first, input int watched);
    if (unknown == 0 && watched > 0) begin
      $display("pass unknown/%s: known in all %0d cycles after its reset acted", name, watched);
    end else begin
      $display("FAIL unknown/%s: X or Z in %0d of %0d cycles, first in cycle %0d", name, unknown, watched, first);
    end
  endtask

endmodule
