// Logic that ECO 2 adds between release 4.0's registers, ports and next-state nets.
module smem_eco2_patch (
  // release 4.0 registers, read from QN
  input  wire [7:0] address_n,         // u_regs.address_q
  input  wire       write_n,           // u_regs.write_q
  input  wire       request_sync_n,    // u_regs.request_sync
  input  wire       ack_core_n,        // u_regs.ack_core
  input  wire       request_q_n,       // u_regs.request_q
  input  wire       core_reset,        // QN of core_rst_n_sync

  // ports
  input  wire       reg_wdata_3,

  // release 4.0 next-state nets
  input  wire       request_q_next,    // u_regs.request_q D
  input  wire       read_hold_3_next,
  input  wire       read_hold_8_next,
  input  wire [1:0] peak_entries_next,

  // the two new registers, read from QN
  input  wire       wdata_3_n,         // u_regs.wdata_q[3], reg_clk
  input  wire       peak_read_clear_n, // CTRL[3], clk

  output wire       read_hold_3_d,
  output wire       read_hold_8_d,
  output wire [1:0] peak_entries_d,
  output wire       wdata_3_d,
  output wire       peak_read_clear_d
);

  wire       wdata_in;
  wire [7:0] address = ~address_n;
  wire       access = ~request_sync_n & ack_core_n & ~core_reset;
  wire       select_id = address == 8'h00;
  wire       select_ctrl = address == 8'h04;
  wire       select_peak = address == 8'h28;
  wire       peak_read_clear = ~peak_read_clear_n;
  wire       clear_peak = access & write_n & select_peak & peak_read_clear;
  wire       write_ctrl = access & ~write_n & select_ctrl;
  // The take term reads reg_req through request_q's next state, which is
  // reg_req outside the register reset. The net behind reg_req's port buffer
  // runs on M6 and M7, and routing it again would change those masks.
  wire       take = request_q_next & request_q_n;

  // INPUT BUFFER
  // reg_wdata[3] had no load in release 4.0, so it gets its port buffer here.
  (* keep *) BUFx2_ASAP7_75t_L wdata_buffer (.A(reg_wdata_3), .Y(wdata_in));

  // READ DATA
  // CTRL now reads bit 3, and ID[15:8] reads 0x03, so bit 8 is set for ID.
  assign read_hold_3_d = read_hold_3_next | (access & select_ctrl & peak_read_clear);
  assign read_hold_8_d = read_hold_8_next | (access & select_id);

  // PEAK ENTRIES
  assign peak_entries_d = peak_entries_next & {2{~clear_peak}};

  // NEW REGISTERS
  assign peak_read_clear_d = ~core_reset & (write_ctrl ? ~wdata_3_n : peak_read_clear);
  assign wdata_3_d = take ? wdata_in : ~wdata_3_n;

endmodule
