// Shared vector memory of one PE cluster: eight lanes, eight banks.
module smem
  import smem_pkg::*;
#(
  parameter int RETURN_DEPTH = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    pe_valid,
  input  logic [7:0]    pe_store,
  input  logic [87:0]   pe_addr,
  input  logic [1023:0] pe_wdata,
  input  logic [1:0]    seq_mode,
  input  logic [10:0]   seq_base,
  input  logic [10:0]   seq_offset,
  input  logic [10:0]   seq_stride,
  output logic          seq_stall,
  output logic [1023:0] pe_rdata,
  output logic [7:0]    pe_rvalid,
  output logic          seq_rindexed,
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  localparam int ENTRY_BITS = (RETURN_DEPTH > 2) ? 2 : 1;

  // Round state that travels from F1 to R3 beside the payload
  typedef struct packed {
    logic                  irregular;
    logic                  last;
    logic [ENTRY_BITS-1:0] entry;
    logic [7:0]            show;      // every load lane of the vector
  } slot_t;

  logic                  core_rst_n_sync;
  logic                  core_reset;
  logic                  gate_force;

  logic                  linear_mode;
  logic                  indexed_mode;
  logic                  taken;
  logic                  taken_irregular;
  logic                  p0_fast;
  logic                  p0_irregular;
  logic                  p0_error;
  logic                  p0_linear;
  logic [10:0]           p0_base;
  logic [10:0]           p0_offset;
  logic [10:0]           p0_stride;
  logic [7:0]            p0_valid;
  logic [7:0]            p0_store;
  logic [87:0]           p0_index;
  logic [1023:0]         p0_wdata;
  logic                  stall_q;
  logic                  descriptor_clk;
  logic                  p0_open;
  logic [7:0]            p1_gate_enable;
  logic [7:0]            p1_load_enable;

  logic                  p1_fast;
  logic                  p1_irregular;
  switch_settings_t      p1_settings;
  logic [7:0]            p1_valid;
  logic [7:0]            p1_store;
  logic [87:0]           p1_address;
  logic [1023:0]         p1_wdata;
  logic [7:0]            p1_load;
  logic [23:0]           p1_banks;

  logic                  round_valid;
  logic                  round_last;
  logic [ENTRY_BITS-1:0] round_entry;
  logic [7:0]            round_receive;
  switch_settings_t      round_settings;
  logic [2:0]            merged;
  logic                  sorter_hold;
  logic                  sorter_busy;
  logic [2:0]            entries_in_use;

  switch_settings_t      forward_settings;
  logic [1095:0]         forward_in;
  logic [1095:0]         forward_out;
  logic [7:0]            forward_valid;
  logic [127:0]          bank_rdata [8];

  logic                  slot_f1_valid;
  logic                  slot_f2_valid;
  logic                  slot_f3_valid;
  logic                  slot_sram_valid;
  logic                  slot_r1_valid;
  logic                  slot_r2_valid;
  slot_t                 slot_f1;
  slot_t                 slot_f2;
  slot_t                 slot_f3;
  slot_t                 slot_sram;
  slot_t                 slot_r1;
  slot_t                 slot_r2;
  logic [23:0]           banks_f1;
  logic [23:0]           banks_f2;
  logic [23:0]           banks_f3;
  logic [23:0]           banks_sram;
  logic [7:0]            receive_f1;
  logic [7:0]            receive_f2;
  logic [7:0]            receive_f3;
  logic [7:0]            receive_sram;

  switch_settings_t      return_settings;
  logic [23:0]           return_sources;
  logic [23:0]           return_targets;
  logic [1023:0]         return_in;
  logic [1023:0]         return_out;
  logic [1023:0]         return_lanes;   // return_out in lane order
  logic [7:0]            return_valid;
  logic [7:0]            receive;        // lanes served by the round at R3
  logic [1023:0]         buffer_data;

  logic                  deliver;
  logic                  stash;
  logic                  entry_release;
  logic [7:0]            shown;

  // CORE RESET
  smem_sync u_reset_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (rst_n),
    .q     (core_rst_n_sync)
  );

  assign core_reset = ~core_rst_n_sync;

  // INPUT REGISTERS (P0)
  assign linear_mode = seq_mode == 2'd1;
  assign indexed_mode = seq_mode == 2'd2;
  assign taken = (linear_mode | indexed_mode) & ~seq_stall;
  assign taken_irregular = taken & (indexed_mode | ~seq_stride[0]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p0_fast <= 1'b0;
      p0_irregular <= 1'b0;
      p0_error <= 1'b0;
    end else begin
      p0_fast <= taken & linear_mode & seq_stride[0];
      p0_irregular <= taken_irregular;
      p0_error <= (seq_mode == 2'd3) & ~seq_stall;
    end
  end

  // The P0 gates open in every cycle in which the array is not stalled, not only on a take.
  // What they load is read only in the cycle after a take, so the loads of other cycles are
  // never used, and an enable from registers alone meets the gates' setup at 1.2 GHz, where one
  // from the mode ports arrived after the port budget too late for the gates' early clock.
  assign p0_open = ~seq_stall;

  smem_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (p0_open),
    .force_on    (gate_force),
    .test_enable (scan_en),
    .gclk        (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    p0_linear <= linear_mode;
    p0_base <= seq_base;
    p0_offset <= seq_offset;
    p0_stride <= seq_stride;
  end

  for (genvar p = 0; p < 8; p++) begin : g_input_lane
    logic         gclk;
    logic         valid_q;
    logic         store_q;
    logic [10:0]  index_q;
    logic [127:0] wdata_q;

    smem_clock_gate u_gate (
      .clk         (clk),
      .enable      (p0_open),
      .force_on    (gate_force),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      valid_q <= pe_valid[p];
      store_q <= pe_store[p];
      index_q <= pe_addr[11*p +: 11];
      wdata_q <= pe_wdata[128*p +: 128];
    end

    assign p0_valid[p] = valid_q;
    assign p0_store[p] = store_q;
    assign p0_index[11*p +: 11] = index_q;
    assign p0_wdata[128*p +: 128] = wdata_q;
  end

  // STALL
  // Held from the edge an irregular vector is taken until the sorter can inject its last round
  // before the next vector reaches F1.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= taken_irregular | p0_irregular | p1_irregular | sorter_hold;
    end
  end

  // P1 ENABLE COPIES
  // P1's lanes load, and their clock gates open, in the cycle after a take (p0_fast or
  // p0_irregular). Each lane has one copy of that enable for its gate and one for its loads,
  // so that each net stays within its lane: a single register drove about 1,130 loads across
  // the die. Synthesis keeps the copies apart.
  for (genvar p = 0; p < 8; p++) begin : g_p1_enable
    logic gate_q;
    logic load_q;

    (* keep *) always_ff @(posedge clk) begin
      if (core_reset) begin
        gate_q <= 1'b0;
      end else begin
        gate_q <= taken;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (core_reset) begin
        load_q <= 1'b0;
      end else begin
        load_q <= taken;
      end
    end

    assign p1_gate_enable[p] = gate_q;
    assign p1_load_enable[p] = load_q;
  end

  // The synchronized reset raises the stall in its first cycle, before any flop has cleared.
  assign seq_stall = stall_q | core_reset;

  // ADDRESS STAGE (P1)
  smem_agen u_agen (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .gate_force    (gate_force),
    .in_fast       (p0_fast),
    .in_irregular  (p0_irregular),
    .in_gate_enable (p1_gate_enable),
    .in_load_enable (p1_load_enable),
    .in_linear     (p0_linear),
    .in_base       (p0_base),
    .in_offset     (p0_offset),
    .in_stride     (p0_stride),
    .in_valid      (p0_valid),
    .in_store      (p0_store),
    .in_index      (p0_index),
    .in_wdata      (p0_wdata),
    .fast          (p1_fast),
    .irregular     (p1_irregular),
    .fast_settings (p1_settings),
    .lane_valid    (p1_valid),
    .lane_store    (p1_store),
    .lane_address  (p1_address),
    .lane_wdata    (p1_wdata)
  );

  assign p1_load = p1_valid & ~p1_store;

  for (genvar p = 0; p < 8; p++) begin : g_p1_bank
    assign p1_banks[3*p +: 3] = p1_address[11*p +: 3];
  end

  // SORTER (CM, RND)
  smem_sorter #(
    .DEPTH      (RETURN_DEPTH),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_sorter (
    .clk            (clk),
    .reset          (core_reset),
    .load           (p1_irregular),
    .lane_valid     (p1_valid),
    .lane_store     (p1_store),
    .lane_address   (p1_address),
    .release_valid  (entry_release),
    .release_entry  (slot_r2.entry),
    .round_valid    (round_valid),
    .round_last     (round_last),
    .round_entry    (round_entry),
    .round_receive  (round_receive),
    .round_settings (round_settings),
    .merged         (merged),
    .hold           (sorter_hold),
    .busy           (sorter_busy),
    .entries_in_use (entries_in_use)
  );

  // FORWARD NETWORK (F1, F2)
  // A round and a fast-path vector never meet at F1, and each side's settings are zero when it
  // is idle, so the two are merged with an OR.
  assign forward_settings = round_settings | p1_settings;

  for (genvar p = 0; p < 8; p++) begin : g_forward_lane
    assign forward_in[137*p +: 137] = {p1_store[p], p1_address[11*p+3 +: 8], p1_wdata[128*p +: 128]};
  end

  smem_omega #(
    .WIDTH (137)
  ) u_forward (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .gate_force (gate_force),
    .settings   (forward_settings),
    .in_data    (forward_in),
    .out_valid  (forward_valid),
    .out_data   (forward_out)
  );

  // BANKS (F3, SRAM)
  for (genvar b = 0; b < 8; b++) begin : g_bank
    smem_bank u_bank (
      .clk        (clk),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .gate_force (gate_force),
      .in_valid   (forward_valid[b]),
      .in_store   (forward_out[137*b+136]),
      .in_row     (forward_out[137*b+128 +: 8]),
      .in_wdata   (forward_out[137*b +: 128]),
      .rdata      (bank_rdata[b])
    );
  end

  // SLOT PIPE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_f1_valid <= 1'b0;
      slot_f2_valid <= 1'b0;
      slot_f3_valid <= 1'b0;
      slot_sram_valid <= 1'b0;
      slot_r1_valid <= 1'b0;
      slot_r2_valid <= 1'b0;
    end else begin
      slot_f1_valid <= round_valid | p1_fast;
      slot_f2_valid <= slot_f1_valid;
      slot_f3_valid <= slot_f2_valid;
      slot_sram_valid <= slot_f3_valid;
      slot_r1_valid <= slot_sram_valid;
      slot_r2_valid <= slot_r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_f1.irregular <= round_valid;
    slot_f1.last <= round_last;
    slot_f1.entry <= round_entry;
    slot_f1.show <= p1_load;
    slot_f2 <= slot_f1;
    slot_f3 <= slot_f2;
    slot_sram <= slot_f3;
    slot_r1 <= slot_sram;
    slot_r2 <= slot_r1;
  end

  // Lanes and banks of the round, for the return settings at the SRAM stage
  always_ff @(posedge clk) begin
    receive_f1 <= round_valid ? round_receive : p1_load;
    receive_f2 <= receive_f1;
    receive_f3 <= receive_f2;
    receive_sram <= receive_f3;
    banks_f1 <= p1_banks;
    banks_f2 <= banks_f1;
    banks_f3 <= banks_f2;
    banks_sram <= banks_f3;
  end

  // RETURN NETWORK (R1, R2)
  // Mirror of the forward network: bank b enters at input rev(b) and lane p leaves at output
  // rev(p), so every return path retraces its forward links.
  for (genvar p = 0; p < 8; p++) begin : g_return_lane
    localparam int REVERSED = 4 * (p % 2) + 2 * ((p / 2) % 2) + p / 4;

    assign return_sources[3*p +: 3] = reverse3(banks_sram[3*p +: 3]);
    assign return_targets[3*p +: 3] = 3'(REVERSED);
    assign return_in[128*REVERSED +: 128] = bank_rdata[p];
    assign receive[p] = return_valid[REVERSED];
    assign return_lanes[128*p +: 128] = return_out[128*REVERSED +: 128];
  end

  assign return_settings = route(receive_sram & {8{slot_sram_valid}}, return_sources, return_targets);

  smem_omega #(
    .WIDTH (128)
  ) u_return (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .gate_force (gate_force),
    .settings   (return_settings),
    .in_data    (return_in),
    .out_valid  (return_valid),
    .out_data   (return_out)
  );

  // RETURN BUFFER
  assign deliver = slot_r2_valid & (~slot_r2.irregular | slot_r2.last);
  assign stash = slot_r2_valid & slot_r2.irregular & ~slot_r2.last;
  assign entry_release = slot_r2_valid & slot_r2.irregular & slot_r2.last & (|slot_r2.show);

  smem_retbuf #(
    .DEPTH      (RETURN_DEPTH),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_retbuf (
    .clk         (clk),
    .scan_en     (scan_en),
    .gate_force  (gate_force),
    .write_valid (stash),
    .write_entry (slot_r2.entry),
    .write_lanes (receive),
    .write_data  (return_lanes),
    .read_entry  (slot_r2.entry),
    .read_data   (buffer_data)
  );

  // OUTPUT REGISTERS (R3)
  assign shown = slot_r2.show & {8{deliver & ~core_reset}};

  for (genvar p = 0; p < 8; p++) begin : g_output_lane
    logic         gclk;
    logic [127:0] word;
    logic [127:0] rdata_q;

    assign word = receive[p] ? return_lanes[128*p +: 128] : buffer_data[128*p +: 128];

    // Open also when the lane falls idle or the core is in reset, so the lane returns to zero.
    smem_clock_gate u_gate (
      .clk         (clk),
      .enable      (shown[p] | pe_rvalid[p] | core_reset),
      .force_on    (gate_force),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      rdata_q <= shown[p] ? word : '0;
    end

    assign pe_rdata[128*p +: 128] = rdata_q;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pe_rvalid <= '0;
      seq_rindexed <= 1'b0;
    end else begin
      pe_rvalid <= shown;
      seq_rindexed <= deliver & slot_r2.irregular & (|slot_r2.show);
    end
  end

  // REGISTERS
  smem_regs #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) u_regs (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .core_reset      (core_reset),
    .count_linear    (p0_fast),
    .count_irregular (p0_irregular),
    .count_round     (round_valid),
    .count_merged    (merged),
    .count_stall     (stall_q & ~core_reset),
    .count_error     (p0_error),
    .sorter_busy     (sorter_busy),
    .stall           (seq_stall),
    .entries_in_use  (entries_in_use),
    .gate_force      (gate_force)
  );

  // SCAN
  // The chains are stitched by the implementation flow.
  assign scan_out = '0;

endmodule
