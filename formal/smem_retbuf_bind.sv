// Return-buffer check bound into the block, with the mutant and bit masks set by macro.
`ifndef STUCK_ENTRY
`define STUCK_ENTRY 2
`endif
`ifndef STUCK_VALUE
`define STUCK_VALUE 1
`endif
`ifndef CHECKED_LANES
`define CHECKED_LANES 8'hFF
`endif
`ifndef CHECKED_BITS
`define CHECKED_BITS {128{1'b1}}
`endif
`ifndef INVARIANTS
`define INVARIANTS 1
`endif

bind smem smem_retbuf_check #(
  .DEPTH         (RETURN_DEPTH),
  .ENTRY_BITS    (ENTRY_BITS),
  .STUCK_ENTRY   (`STUCK_ENTRY),
  .STUCK_VALUE   (`STUCK_VALUE),
  .CHECKED_LANES (`CHECKED_LANES),
  .CHECKED_BITS  (`CHECKED_BITS),
  .INVARIANTS    (`INVARIANTS)
) u_retbuf_check (
  .clk                 (clk),
  .core_reset          (core_reset),
  .scan_en             (scan_en),
  .gate_force          (gate_force),
  .p0_fast             (p0_fast),
  .p0_irregular        (p0_irregular),
  .sorter_load         (p1_irregular),
  .sorter_load_lanes   (u_sorter.load_lane),
  .sorter_pending      (u_sorter.pending),
  .sorter_members      ({u_sorter.member_q[7], u_sorter.member_q[6], u_sorter.member_q[5], u_sorter.member_q[4],
                         u_sorter.member_q[3], u_sorter.member_q[2], u_sorter.member_q[1], u_sorter.member_q[0]}),
  .sorter_entry_needed (u_sorter.entry_needed),
  .sorter_entry_held   (u_sorter.entry_held),
  .sorter_entry        (u_sorter.entry_q),
  .sorter_issue        (u_sorter.issue),
  .sorter_receive      (u_sorter.receive),
  .slot_valid          (slot_r2_valid),
  .slot_irregular      (slot_r2.irregular),
  .slot_last           (slot_r2.last),
  .slot_entry          (slot_r2.entry),
  .slot_show           (slot_r2.show),
  .stash               (stash),
  .deliver             (deliver),
  .receive             (receive),
  .shown               (shown),
  .return_lanes        (return_lanes),
  .buffer_data         (buffer_data)
);
