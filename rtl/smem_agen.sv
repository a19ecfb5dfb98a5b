// Address stage: lane addresses, path select and fast-path switch settings.
module smem_agen
  import smem_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             gate_force,
  input  logic             in_fast,        // P0 holds a fast-path vector
  input  logic             in_irregular,   // P0 holds an irregular vector
  input  logic [7:0]       in_gate_enable, // copies of in_fast | in_irregular, for each lane's gate
  input  logic [7:0]       in_load_enable, // and for each lane's loads
  input  logic             in_linear,
  input  logic [10:0]      in_base,
  input  logic [10:0]      in_offset,
  input  logic [10:0]      in_stride,
  input  logic [7:0]       in_valid,
  input  logic [7:0]       in_store,
  input  logic [87:0]      in_index,
  input  logic [1023:0]    in_wdata,
  output logic             fast,
  output logic             irregular,
  output switch_settings_t fast_settings,
  output logic [7:0]       lane_valid,
  output logic [7:0]       lane_store,
  output logic [87:0]      lane_address,
  output logic [1023:0]    lane_wdata
);

  logic [10:0] origin;
  logic [23:0] banks;

  assign origin = in_base + in_offset;

  // LANES
  // The lane payload holds while the sorter injects rounds from it.
  for (genvar p = 0; p < 8; p++) begin : g_lane
    logic         gclk;
    logic [10:0]  step;
    logic [10:0]  address;
    logic         valid_q;
    logic         store_q;
    logic [10:0]  address_q;
    logic [127:0] wdata_q;

    assign step = in_linear ? in_stride * 11'(p) : in_index[11*p +: 11];
    assign address = origin + step;
    assign banks[3*p +: 3] = address[2:0];

    smem_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_gate_enable[p]),
      .force_on    (gate_force),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    // The enable is repeated here because CTRL[2] can hold the gate open.
    always_ff @(posedge gclk) begin
      if (in_load_enable[p]) begin
        valid_q <= in_valid[p];
        store_q <= in_store[p];
        address_q <= address;
        wdata_q <= in_wdata[128*p +: 128];
      end
    end

    assign lane_valid[p] = valid_q;
    assign lane_store[p] = store_q;
    assign lane_address[11*p +: 11] = address_q;
    assign lane_wdata[128*p +: 128] = wdata_q;
  end

  // PATH SELECT AND FAST-PATH SETTINGS
  always_ff @(posedge clk) begin
    if (reset) begin
      fast <= 1'b0;
      irregular <= 1'b0;
      fast_settings <= '0;
    end else begin
      fast <= in_fast;
      irregular <= in_irregular;
      fast_settings <= route(in_valid & {8{in_fast}}, LANE_NUMBERS, banks);
    end
  end

endmodule
