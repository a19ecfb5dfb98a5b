// Register port, its clock crossing, control register and event counters.
module smem_regs #(
  parameter int RETURN_DEPTH = 2
) (
  // register port, reg_clk
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core, clk
  input  logic        clk,
  input  logic        core_reset,
  input  logic        count_linear,
  input  logic        count_irregular,
  input  logic        count_round,
  input  logic [2:0]  count_merged,
  input  logic        count_stall,
  input  logic        count_error,
  input  logic        sorter_busy,
  input  logic        stall,
  input  logic [2:0]  entries_in_use,
  output logic        gate_force
);

  localparam logic [31:0] ID = {24'h534D03, 8'(RETURN_DEPTH)};

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_LINEAR_COUNT = 8'h10;
  localparam logic [7:0] ADDR_IRREGULAR_COUNT = 8'h14;
  localparam logic [7:0] ADDR_ROUND_COUNT = 8'h18;
  localparam logic [7:0] ADDR_MERGE_COUNT = 8'h1C;
  localparam logic [7:0] ADDR_STALL_COUNT = 8'h20;
  localparam logic [7:0] ADDR_ERROR_COUNT = 8'h24;
  localparam logic [7:0] ADDR_PEAK_ENTRIES = 8'h28;

  logic        reg_rst_n_sync;
  logic        reg_reset;
  logic        request_q;
  logic        take;
  logic        write_q;
  logic [7:0]  address_q;
  logic [3:0]  wdata_q;   // only CTRL is writable
  logic        ack_sync;
  logic        ack_delayed;
  logic [31:0] rdata_q;

  logic        request_sync;
  logic        ack_core;
  logic        access;
  logic        clear_counters;
  logic [31:0] read_word;
  logic [31:0] read_hold;
  logic        count_enable;
  logic        peak_read_clear;
  logic        clear_peak;
  logic [31:0] linear_count;
  logic [31:0] irregular_count;
  logic [31:0] round_count;
  logic [31:0] merge_count;
  logic [31:0] stall_count;
  logic [31:0] error_count;
  logic [2:0]  peak_entries;

  // REGISTER DOMAIN
  smem_sync u_reset_sync (
    .clk   (reg_clk),
    .clear (1'b0),
    .d     (reg_rst_n),
    .q     (reg_rst_n_sync)
  );

  assign reg_reset = ~reg_rst_n_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  assign take = reg_req & ~request_q & ~reg_reset;

  // Address, direction and data stay put until the core has acknowledged.
  always_ff @(posedge reg_clk) begin
    if (take) begin
      write_q <= reg_write;
      address_q <= reg_addr;
      wdata_q <= reg_wdata[3:0];
    end
  end

  smem_sync u_ack_sync (
    .clk   (reg_clk),
    .clear (reg_reset),
    .d     (ack_core),
    .q     (ack_sync)
  );

  // The returning acknowledge is cleared in reset, so a short register reset
  // cannot leave an old acknowledge standing when it ends.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      ack_delayed <= 1'b0;
    end else begin
      ack_delayed <= ack_sync;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ack_sync && !ack_delayed) begin
      rdata_q <= read_hold;
    end
  end

  assign reg_ack = ack_delayed & ~reg_reset;
  assign reg_rdata = rdata_q;

  // CORE HANDSHAKE
  // The handshake flops follow the request level and ignore the core reset, so a transfer that
  // straddles the reset is performed once, after it.
  smem_sync u_request_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (request_q),
    .q     (request_sync)
  );

  assign access = request_sync & ~ack_core & ~core_reset;

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      ack_core <= 1'b0;
    end else if (access) begin
      ack_core <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_hold <= read_word;
    end
  end

  // READ MUX
  always_comb begin
    case (address_q)
      ADDR_ID: read_word = ID;
      ADDR_CTRL: read_word = {28'd0, peak_read_clear, gate_force, 1'b0, count_enable};
      ADDR_STATUS: read_word = {25'd0, entries_in_use, 2'd0, stall, sorter_busy};
      ADDR_LINEAR_COUNT: read_word = linear_count;
      ADDR_IRREGULAR_COUNT: read_word = irregular_count;
      ADDR_ROUND_COUNT: read_word = round_count;
      ADDR_MERGE_COUNT: read_word = merge_count;
      ADDR_STALL_COUNT: read_word = stall_count;
      ADDR_ERROR_COUNT: read_word = error_count;
      ADDR_PEAK_ENTRIES: read_word = {29'd0, peak_entries};
      default: read_word = '0;
    endcase
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (core_reset) begin
      count_enable <= 1'b1;
      gate_force <= 1'b0;
      peak_read_clear <= 1'b0;
    end else if (access && write_q && address_q == ADDR_CTRL) begin
      count_enable <= wdata_q[0];
      gate_force <= wdata_q[2];
      peak_read_clear <= wdata_q[3];
    end
  end

  assign clear_counters = access & write_q & (address_q == ADDR_CTRL) & wdata_q[1];

  // A read of PEAK_ENTRIES clears it when CTRL[3] is set.
  assign clear_peak = access & ~write_q & (address_q == ADDR_PEAK_ENTRIES) & peak_read_clear;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (core_reset || clear_counters) begin
      linear_count <= '0;
      irregular_count <= '0;
      round_count <= '0;
      merge_count <= '0;
      stall_count <= '0;
      error_count <= '0;
    end else begin
      linear_count <= linear_count + 32'(count_linear & count_enable);
      irregular_count <= irregular_count + 32'(count_irregular & count_enable);
      round_count <= round_count + 32'(count_round & count_enable);
      merge_count <= merge_count + 32'(count_merged & {3{count_enable}});
      stall_count <= stall_count + 32'(count_stall & count_enable);
      error_count <= error_count + 32'(count_error & count_enable);
    end
  end

  // PEAK ENTRIES
  always_ff @(posedge clk) begin
    if (core_reset || clear_counters || clear_peak) begin
      peak_entries <= '0;
    end else if (count_enable && entries_in_use > peak_entries) begin
      peak_entries <= entries_in_use;
    end
  end

endmodule
