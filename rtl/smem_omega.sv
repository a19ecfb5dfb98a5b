// Pipelined 8x8 omega network with a register after stages 1 and 2.
module smem_omega
  import smem_pkg::*;
#(
  parameter int WIDTH = 128
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               gate_force,
  input  switch_settings_t   settings,
  input  logic [8*WIDTH-1:0] in_data,
  output logic [7:0]         out_valid,
  output logic [8*WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] link1 [8];
  logic [WIDTH-1:0] link2 [8];
  logic [7:0]       valid2_q;
  logic [7:0]       sel2_q;
  logic [7:0]       valid3_q;
  logic [7:0]       sel3_q;
  logic [7:0]       valid3_qq;
  logic [7:0]       sel3_qq;

  // SETTINGS PIPE
  always_ff @(posedge clk) begin
    if (reset) begin
      valid2_q <= '0;
      valid3_q <= '0;
      valid3_qq <= '0;
    end else begin
      valid2_q <= settings.valid2;
      valid3_q <= settings.valid3;
      valid3_qq <= valid3_q;
    end
  end

  always_ff @(posedge clk) begin
    sel2_q <= settings.sel2;
    sel3_q <= settings.sel3;
    sel3_qq <= sel3_q;
  end

  // STAGE 1
  // Output link L of every stage takes input {sel, L[2], L[1]}, a perfect shuffle and a 2x2 switch.
  for (genvar l = 0; l < 8; l++) begin : g_link1
    logic             gclk;
    logic [WIDTH-1:0] payload_q;

    smem_clock_gate u_gate (
      .clk         (clk),
      .enable      (settings.valid1[l]),
      .force_on    (gate_force),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (settings.sel1[l]) begin
        payload_q <= in_data[WIDTH*(4+l/2) +: WIDTH];
      end else begin
        payload_q <= in_data[WIDTH*(l/2) +: WIDTH];
      end
    end

    assign link1[l] = payload_q;
  end

  // STAGE 2
  for (genvar l = 0; l < 8; l++) begin : g_link2
    logic             gclk;
    logic [WIDTH-1:0] payload_q;

    smem_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid2_q[l]),
      .force_on    (gate_force),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (sel2_q[l]) begin
        payload_q <= link1[4+l/2];
      end else begin
        payload_q <= link1[l/2];
      end
    end

    assign link2[l] = payload_q;
  end

  // STAGE 3
  for (genvar l = 0; l < 8; l++) begin : g_link3
    assign out_data[WIDTH*l +: WIDTH] = sel3_qq[l] ? link2[4+l/2] : link2[l/2];
  end

  assign out_valid = valid3_qq;

endmodule
