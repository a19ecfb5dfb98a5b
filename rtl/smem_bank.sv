// One memory bank: input register, clock gates and SRAM.
module smem_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         gate_force,
  input  logic         in_valid,
  input  logic         in_store,
  input  logic [7:0]   in_row,
  input  logic [127:0] in_wdata,
  output logic [127:0] rdata
);

  logic         input_clk;
  logic         sram_clk;
  logic         ce_q;
  logic         we_q;
  logic [7:0]   row_q;
  logic [127:0] wdata_q;

  // BANK INPUT REGISTER (F3)
  always_ff @(posedge clk) begin
    if (reset) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= in_valid;
    end
  end

  smem_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .force_on    (gate_force),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    we_q <= in_store;
    row_q <= in_row;
    wdata_q <= in_wdata;
  end

  // SRAM
  // The macro is clocked only in cycles that access it.
  smem_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (ce_q),
    .force_on    (gate_force),
    .test_enable (scan_en),
    .gclk        (sram_clk)
  );

  smem_sram_256x128 u_sram (
    .clk   (sram_clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (row_q),
    .wdata (wdata_q),
    .rdata (rdata)
  );

endmodule
