// Reset synchronizer that asserts with its pin and releases two edges after the pin rises.
module ilp_reset_sync (
  input  logic clk,
  input  logic rst_n,    // asynchronous
  output logic q         // low while the domain is in reset
);

  logic stage1;          // metastable stage
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end
    else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
