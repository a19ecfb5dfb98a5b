// Integrated clock gate with a functional, a force and a test enable.
module smem_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,     // CTRL[2]
  input  logic test_enable,  // scan_en
  output logic gclk
);

  logic open;

  assign open = enable | force_on;

  ICGx1_ASAP7_75t_L u_icg (
    .ENA  (open),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
