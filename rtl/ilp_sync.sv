// Two-flop synchronizer for a single level signal.
module ilp_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;  // metastable stage
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
