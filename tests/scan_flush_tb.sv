// Shifts a pattern through every scan chain of the netlist at 100 MHz on both clocks.
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int MAX_CYCLES = 1 << 16;

  logic       clk;
  logic       reg_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [7:0] pattern [MAX_CYCLES];

  int         cycles;
  int         trace;
  string      pattern_file;
  string      trace_file;

  smem dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pe_valid     ('0),
    .pe_store     ('0),
    .pe_addr      ('0),
    .pe_wdata     ('0),
    .seq_mode     ('0),
    .seq_base     ('0),
    .seq_offset   ('0),
    .seq_stride   ('0),
    .seq_stall    (),
    .pe_rdata     (),
    .pe_rvalid    (),
    .seq_rindexed (),
    .reg_clk      (reg_clk),
    .reg_rst_n    (1'b1),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // SHIFT
  // scan_out is sampled in the low phase, before the edge that shifts in the
  // same cycle's scan_in, so a chain of n flops shows bit k in cycle k + n.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "cycles missing or above %0d", MAX_CYCLES);
    end
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "patterns or trace file missing");
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    clk = 1'b0;
    reg_clk = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      scan_in = pattern[n];
      #2.5;
      $fwrite(trace, "%02h\n", scan_out);
      #2.5;
      clk = 1'b1;
      reg_clk = 1'b1;
      #5;
      clk = 1'b0;
      reg_clk = 1'b0;
    end

    $fclose(trace);
    $finish;
  end

endmodule
