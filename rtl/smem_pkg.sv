// Types and routing functions shared by the memory's units.
package smem_pkg;

  // Source numbers of the forward paths, three bits per lane
  localparam logic [23:0] LANE_NUMBERS = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

  // SWITCH SETTINGS
  // One valid and one select bit per output link of each stage
  typedef struct packed {
    logic [7:0] valid1;
    logic [7:0] sel1;
    logic [7:0] valid2;
    logic [7:0] sel2;
    logic [7:0] valid3;
    logic [7:0] sel3;
  } switch_settings_t;

  // Lane or bank number with its bits reversed
  function automatic logic [2:0] reverse3(input logic [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  // Settings that carry every active path from its source to its target
  function automatic switch_settings_t route(
    input logic [7:0]  active,
    input logic [23:0] source,
    input logic [23:0] target
  );
    logic [7:0] valid1;
    logic [7:0] sel1;
    logic [7:0] valid2;
    logic [7:0] sel2;
    logic [7:0] valid3;
    logic [7:0] sel3;
    logic [2:0] src;
    logic [2:0] dst;
    logic       hit1;
    logic       hit2;
    logic       hit3;

    valid1 = '0;
    sel1 = '0;
    valid2 = '0;
    sel2 = '0;
    valid3 = '0;
    sel3 = '0;
    for (int l = 0; l < 8; l++) begin
      for (int p = 0; p < 8; p++) begin
        src = source[3*p +: 3];
        dst = target[3*p +: 3];
        hit1 = active[p] & ({src[1:0], dst[2]} == 3'(l));
        hit2 = active[p] & ({src[0], dst[2:1]} == 3'(l));
        hit3 = active[p] & (dst == 3'(l));
        valid1[l] = valid1[l] | hit1;
        sel1[l] = sel1[l] | (hit1 & src[2]);
        valid2[l] = valid2[l] | hit2;
        sel2[l] = sel2[l] | (hit2 & src[1]);
        valid3[l] = valid3[l] | hit3;
        sel3[l] = sel3[l] | (hit3 & src[0]);
      end
    end
    return {valid1, sel1, valid2, sel2, valid3, sel3};
  endfunction

  // Two forward paths share a link in some stage (lane bit 2 never takes part)
  function automatic logic paths_meet(
    input logic [1:0] lane_a,
    input logic [1:0] lane_b,
    input logic [2:0] bank_a,
    input logic [2:0] bank_b
  );
    logic stage1;
    logic stage2;
    logic stage3;

    stage1 = (lane_a[1:0] == lane_b[1:0]) && (bank_a[2] == bank_b[2]);
    stage2 = (lane_a[0] == lane_b[0]) && (bank_a[2:1] == bank_b[2:1]);
    stage3 = bank_a == bank_b;
    return stage1 | stage2 | stage3;
  endfunction

endpackage
