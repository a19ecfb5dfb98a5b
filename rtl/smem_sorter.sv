// Conflict sorter: merge groups, conflict matrix, round select and entries.
module smem_sorter
  import smem_pkg::*;
#(
  parameter int DEPTH = 2,
  parameter int ENTRY_BITS = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  load,             // P1 holds a new irregular vector
  input  logic [7:0]            lane_valid,
  input  logic [7:0]            lane_store,
  input  logic [87:0]           lane_address,
  input  logic                  release_valid,    // delivery frees an entry
  input  logic [ENTRY_BITS-1:0] release_entry,
  output logic                  round_valid,
  output logic                  round_last,
  output logic [ENTRY_BITS-1:0] round_entry,
  output logic [7:0]            round_receive,
  output switch_settings_t      round_settings,
  output logic [2:0]            merged,           // merged loads of the vector just loaded
  output logic                  hold,             // keep seq_stall high after this edge
  output logic                  busy,
  output logic [2:0]            entries_in_use
);

  logic [7:0]            load_lane;
  logic [7:0]            store_lane;
  logic [23:0]           banks;
  logic [7:0]            same [8];        // [i][j], i < j: one address
  logic [7:0]            candidate [8];   // [i][j]: load j may merge into load i
  logic [7:0]            member [8];      // [i][j]: load j joins the group led by i
  logic [7:0]            joined;
  logic [7:0]            leader;
  logic [7:0]            group [8];       // [i][a]: lane a is in the group of i
  logic [7:0]            shadow [8];      // [i][a]: lane a meets a lane of group i
  logic [7:0]            conflict [8];    // [i][j], i < j: the groups of i and j meet
  logic [2:0]            merge_total;

  logic [7:0]            pending;
  logic [7:0]            member_q [8];
  logic [7:0]            conflict_q [8];
  logic                  entry_needed;
  logic                  entry_held;
  logic [ENTRY_BITS-1:0] entry_q;
  logic [DEPTH-1:0]      entry_busy;

  logic                  entry_free;
  logic [ENTRY_BITS-1:0] free_entry;
  logic                  ready;
  logic [7:0]            select;
  logic [7:0]            remain;
  logic                  remain_conflict;
  logic                  issue;
  logic                  allocate;
  logic [7:0]            receive;

  assign load_lane = lane_valid & ~lane_store;
  assign store_lane = lane_valid & lane_store;

  for (genvar p = 0; p < 8; p++) begin : g_bank
    assign banks[3*p +: 3] = lane_address[11*p +: 3];
  end

  // MERGE GROUPS
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        same[i][j] = 1'b0;
        if (i < j) begin
          same[i][j] = lane_address[11*i +: 11] == lane_address[11*j +: 11];
        end
      end
    end
  end

  // A load merges only while no store to its address lies between the two lanes.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        candidate[i][j] = 1'b0;
        if (i < j) begin
          candidate[i][j] = load_lane[i] & load_lane[j] & same[i][j];
          for (int k = 0; k < 8; k++) begin
            if (k > i && k < j) begin
              candidate[i][j] = candidate[i][j] & ~(store_lane[k] & same[k][j]);
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      joined[j] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        member[i][j] = candidate[i][j] & ~joined[j];
        joined[j] = joined[j] | candidate[i][j];
      end
    end
  end

  assign leader = lane_valid & ~joined;

  always_comb begin
    merge_total = '0;
    for (int j = 0; j < 8; j++) begin
      merge_total = merge_total + 3'(joined[j]);
    end
  end

  // CONFLICT MATRIX
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      group[i] = member[i];
      group[i][i] = 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int a = 0; a < 8; a++) begin
        shadow[i][a] = 1'b0;
        for (int b = 0; b < 8; b++) begin
          shadow[i][a] = shadow[i][a] | (group[i][b] & paths_meet(2'(a), 2'(b), banks[3*a +: 3], banks[3*b +: 3]));
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        conflict[i][j] = 1'b0;
        if (i < j) begin
          conflict[i][j] = |(group[i] & shadow[j]);
        end
      end
    end
  end

  // CM REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      merged <= '0;
    end else begin
      if (load) begin
        pending <= leader;
      end else begin
        pending <= remain;
      end
      merged <= load ? merge_total : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int i = 0; i < 8; i++) begin
        member_q[i] <= member[i];
        conflict_q[i] <= conflict[i];
      end
      entry_needed <= |load_lane;
    end
  end

  // ROUND SELECT
  // A leader waits for every earlier pending leader it conflicts with, so lane order holds per address.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      select[i] = ready & pending[i];
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          select[i] = select[i] & ~(pending[j] & conflict_q[j][i]);
        end
      end
    end
  end

  assign remain = pending & ~select;
  assign issue = |select;

  always_comb begin
    remain_conflict = 1'b0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i < j) begin
          remain_conflict = remain_conflict | (remain[i] & remain[j] & conflict_q[i][j]);
        end
      end
    end
  end

  assign hold = (|pending) & (remain_conflict | (entry_needed & ~entry_held & ~issue));
  assign busy = |pending;

  // Every load lane of a selected group receives the leader's word.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      receive[j] = select[j] & load_lane[j];
      for (int i = 0; i < 8; i++) begin
        if (i < j) begin
          receive[j] = receive[j] | (select[i] & member_q[i][j]);
        end
      end
    end
  end

  // RETURN BUFFER ENTRIES
  always_comb begin
    entry_free = 1'b0;
    free_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (!entry_busy[e] && !entry_free) begin
        entry_free = 1'b1;
        free_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign ready = ~entry_needed | entry_held | entry_free;
  assign allocate = issue & entry_needed & ~entry_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_held <= 1'b0;
    end else if (load) begin
      entry_held <= 1'b0;
    end else if (allocate) begin
      entry_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_q <= free_entry;
    end
  end

  // An entry released at this edge is taken again at the next one at the earliest.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_busy <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (allocate && free_entry == ENTRY_BITS'(e)) begin
          entry_busy[e] <= 1'b1;
        end else if (release_valid && release_entry == ENTRY_BITS'(e)) begin
          entry_busy[e] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    entries_in_use = '0;
    for (int e = 0; e < DEPTH; e++) begin
      entries_in_use = entries_in_use + 3'(entry_busy[e]);
    end
  end

  // ROUND REGISTER (RND)
  always_ff @(posedge clk) begin
    if (reset) begin
      round_valid <= 1'b0;
      round_settings <= '0;
    end else begin
      round_valid <= issue;
      round_settings <= route(select, LANE_NUMBERS, banks);
    end
  end

  always_ff @(posedge clk) begin
    round_last <= ~|remain;
    round_entry <= entry_held ? entry_q : free_entry;
    round_receive <= receive;
  end

endmodule
