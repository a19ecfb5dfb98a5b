// Return buffer with one entry's write-entry compare stuck at a constant.
module smem_retbuf_mutant #(
  parameter int DEPTH = 2,
  parameter int ENTRY_BITS = 1,
  parameter int STUCK_ENTRY = 2,
  parameter bit STUCK_VALUE = 1'b1
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  gate_force,
  input  logic                  write_valid,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic [7:0]            write_lanes,
  input  logic [1023:0]         write_data,
  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic [1023:0]         read_data
);

  logic [1023:0] entry_data [DEPTH];

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic hit;

    if (e == STUCK_ENTRY) begin : g_stuck
      assign hit = write_valid & STUCK_VALUE;
    end else begin : g_compare
      assign hit = write_valid & (write_entry == ENTRY_BITS'(e));
    end

    for (genvar p = 0; p < 8; p++) begin : g_lane
      logic         gclk;
      logic         write;
      logic [127:0] word_q;

      assign write = hit & write_lanes[p];

      smem_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .force_on    (gate_force),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        if (write) begin
          word_q <= write_data[128*p +: 128];
        end
      end

      assign entry_data[e][128*p +: 128] = word_q;
    end
  end

  // READ
  assign read_data = entry_data[read_entry];

endmodule
