// Delivery check of the return buffer against a mutant copy fed with the same stashes.
module smem_retbuf_check #(
  parameter int           DEPTH = 2,
  parameter int           ENTRY_BITS = 1,
  parameter int           STUCK_ENTRY = 2,
  parameter bit           STUCK_VALUE = 1'b1,
  parameter logic [7:0]   CHECKED_LANES = '1,
  parameter logic [127:0] CHECKED_BITS = '1,
  parameter bit           INVARIANTS = 1'b1
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic                  gate_force,

  // address stage and sorter
  input  logic                  p0_fast,
  input  logic                  p0_irregular,
  input  logic                  sorter_load,
  input  logic [7:0]            sorter_load_lanes,
  input  logic [7:0]            sorter_pending,
  input  logic [63:0]           sorter_members,    // [8*i+j]: load j merged into leader i
  input  logic                  sorter_entry_needed,
  input  logic                  sorter_entry_held,
  input  logic [ENTRY_BITS-1:0] sorter_entry,
  input  logic                  sorter_issue,
  input  logic [7:0]            sorter_receive,

  // R2 and the buffer
  input  logic                  slot_valid,
  input  logic                  slot_irregular,
  input  logic                  slot_last,
  input  logic [ENTRY_BITS-1:0] slot_entry,
  input  logic [7:0]            slot_show,
  input  logic                  stash,
  input  logic                  deliver,
  input  logic [7:0]            receive,
  input  logic [7:0]            shown,
  input  logic [1023:0]         return_lanes,
  input  logic [1023:0]         buffer_data
);

  logic                  reset_seen = 1'b0;
  logic [1023:0]         mutant_data;
  logic [1023:0]         difference;
  logic [1023:0]         compared;
  logic [1023:0]         stashed_bits;

  logic [7:0]            covered;
  logic                  started;
  logic [7:0]            issued;
  logic [7:0]            served [7];   // RND to R2
  logic [7:0]            stashed;
  logic [ENTRY_BITS-1:0] stashed_entry;

  // MUTANT BUFFER
  smem_retbuf_mutant #(
    .DEPTH       (DEPTH),
    .ENTRY_BITS  (ENTRY_BITS),
    .STUCK_ENTRY (STUCK_ENTRY),
    .STUCK_VALUE (STUCK_VALUE)
  ) u_mutant (
    .clk         (clk),
    .scan_en     (scan_en),
    .gate_force  (gate_force),
    .write_valid (stash),
    .write_entry (slot_entry),
    .write_lanes (receive),
    .write_data  (return_lanes),
    .read_entry  (slot_entry),
    .read_data   (mutant_data)
  );

  // Power-up state is arbitrary, so every check waits for a core reset to clear the pipe.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // LANES OF THE SORTER'S VECTOR
  // The same sum as the sorter's receive, taken over every pending leader.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      covered[j] = sorter_pending[j] & sorter_load_lanes[j];
      for (int i = 0; i < j; i++) begin
        covered[j] = covered[j] | (sorter_pending[i] & sorter_members[8*i+j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || sorter_load) begin
      started <= 1'b0;
      issued <= '0;
    end else if (sorter_issue) begin
      started <= 1'b1;
      issued <= issued | sorter_receive;
    end
  end

  // Lanes served so far, carried beside each round
  always_ff @(posedge clk) begin
    served[0] <= issued | sorter_receive;
    for (int s = 1; s < 7; s++) begin
      served[s] <= served[s-1];
    end
  end

  // LANES STASHED AT R2
  always_ff @(posedge clk) begin
    if (core_reset || deliver) begin
      stashed <= '0;
    end else if (stash) begin
      stashed <= stashed | receive;
      stashed_entry <= slot_entry;
    end
  end

  // BIT MASKS
  assign difference = mutant_data ^ buffer_data;

  for (genvar p = 0; p < 8; p++) begin : g_lane
    assign compared[128*p +: 128] = (shown[p] & ~receive[p] & CHECKED_LANES[p]) ? CHECKED_BITS : '0;
    assign stashed_bits[128*p +: 128] = (stashed[p] & CHECKED_LANES[p]) ? CHECKED_BITS : '0;
  end

  // DELIVERY
  always_comb begin
    if (reset_seen) begin
      delivered: assert ((difference & compared) == '0);
    end
  end

  // INVARIANTS
  // These hold the proof to a short induction. Each is proven with the delivery check.
  if (INVARIANTS) begin : g_invariants
    always_comb begin
      if (reset_seen) begin
        // sorter
        assert (!(p0_fast || p0_irregular || sorter_load) || sorter_pending == '0);
        assert (sorter_pending == '0 || (sorter_load_lanes & ~(issued | covered)) == '0);
        assert ((covered & ~sorter_load_lanes) == '0);
        assert (sorter_pending == '0 || sorter_entry_needed == (sorter_load_lanes != '0));
        assert (sorter_pending == '0 || !started || !sorter_entry_needed || sorter_entry_held);
        assert (issued == '0 || started);
        assert (!sorter_entry_held || sorter_entry < DEPTH);

        // round at R2
        if (slot_valid && slot_irregular) begin
          assert ((receive & ~slot_show) == '0);
          assert (slot_show == '0 || slot_entry < DEPTH);
          assert ((served[6] & ~(stashed | receive)) == '0);
        end

        if (slot_valid && slot_irregular && slot_last) begin
          assert ((slot_show & ~served[6]) == '0);
        end

        if (stashed != '0) begin
          assert (slot_valid && slot_irregular && slot_entry == stashed_entry);
          assert ((stashed & ~slot_show) == '0);
          assert ((difference & stashed_bits) == '0);
        end
      end
    end
  end

endmodule
