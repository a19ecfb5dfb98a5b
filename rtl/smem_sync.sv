// Two-flop synchronizer for a level signal.
module smem_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic capture;

  always_ff @(posedge clk) begin
    capture <= d;
    q <= capture;
  end

endmodule
