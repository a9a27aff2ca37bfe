// Horizontal filters for the four values of one transpose-memory word.
module ilp_ups_hfilter (
  input  logic        clk,
  input  logic        load,      // take the products of a new word
  input  logic        luma,
  input  logic [47:0] samples,   // six window samples, the first in bits 7:0
  output logic [59:0] word       // four 15-bit values, the first in bits 14:0
);

  logic [7:0] sample [6];

  for (genvar k = 0; k < 6; k++) begin : g_sample
    assign sample[k] = samples[8*k +: 8];
  end

  // Value q uses samples b to b+3 with b = (q+1)/2. Even values weight them
  // (-1, 8, 28, -3) and odd values (-3, 28, 8, -1). Chroma drops the outer
  // pair and uses 24 for 28. The products are registered as three terms:
  // 8 near - outer, 28 centre, and 3 far.
  for (genvar q = 0; q < 4; q++) begin : g_value
    localparam int FIRST = (q + 1) / 2;

    logic [7:0]         near;
    logic [7:0]         outer;
    logic [7:0]         centre;
    logic [7:0]         far;
    logic signed [11:0] near_q;     // 8 near - outer
    logic [12:0]        centre_q;   // 28 centre, 24 for chroma
    logic [9:0]         far_q;      // 3 far

    // TAP ORDER
    if (q % 2 == 0) begin : g_even
      assign outer  = luma ? sample[FIRST] : 8'd0;
      assign near   = sample[FIRST+1];
      assign centre = sample[FIRST+2];
      assign far    = luma ? sample[FIRST+3] : 8'd0;
    end else begin : g_odd
      assign far    = luma ? sample[FIRST] : 8'd0;
      assign centre = sample[FIRST+1];
      assign near   = sample[FIRST+2];
      assign outer  = luma ? sample[FIRST+3] : 8'd0;
    end

    // PRODUCTS
    always_ff @(posedge clk) begin
      if (load) begin
        near_q   <= $signed({1'b0, near, 3'b000}) - $signed({4'b0000, outer});
        centre_q <= {centre, 5'b00000} - (luma ? {3'b000, centre, 2'b00} : {2'b00, centre, 3'b000});
        far_q    <= {1'b0, far, 1'b0} + {2'b00, far};
      end
    end

    // SUM
    assign word[15*q +: 15] = {{3{near_q[11]}}, near_q} + {2'b00, centre_q} - {5'b00000, far_q};
  end

endmodule
