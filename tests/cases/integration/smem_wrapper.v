// One block in the array, with the array's register that takes its stall.
module smem_wrapper (clk, capture_clk, scan_en, stall_q);
  input  clk;
  input  capture_clk;
  input  scan_en;
  output stall_q;

  wire stall;

  smem u_smem (
    .clk       (clk),
    .scan_en   (scan_en),
    .seq_stall (stall)
  );

  DFFHQNx1_ASAP7_75t_L stall_capture (
    .CLK (capture_clk),
    .D   (stall),
    .QN  (stall_q)
  );

endmodule
