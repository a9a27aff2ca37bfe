// One vertical filter lane with the single rounding and clip.
module ilp_ups_vfilter (
  input  logic                  clk,
  input  logic                  capture,
  input  logic                  luma,
  input  logic                  odd,
  input  logic                  group,
  input  logic [1:0][3:0][14:0] luma_column,    // [group][oldest row first]
  input  logic [1:0][1:0][14:0] chroma_column,
  output logic [7:0]            sample
);

  logic [3:0][14:0]   rows;
  logic [1:0][14:0]   chroma;
  logic signed [14:0] outer_first;
  logic signed [14:0] near;
  logic signed [14:0] centre;
  logic signed [14:0] outer_last;
  logic signed [17:0] near_q;     // 8 near - outer first
  logic signed [18:0] centre_q;   // 28 centre, 24 for chroma
  logic signed [15:0] outer_q;    // 3 outer last
  logic signed [9:0]  rounded;

  // TAP SELECTION
  // Odd rows use the even taps in reverse order over the window shifted by
  // one row. Chroma uses the middle pair with weights 8 and 24.
  assign rows   = luma_column[group];
  assign chroma = chroma_column[group];

  always_comb begin
    if (luma) begin
      outer_first = odd ? rows[3] : rows[0];
      near        = odd ? rows[2] : rows[1];
      centre      = odd ? rows[1] : rows[2];
      outer_last  = odd ? rows[0] : rows[3];
    end else begin
      outer_first = 15'sd0;
      near        = odd ? chroma[1] : chroma[0];
      centre      = odd ? chroma[0] : chroma[1];
      outer_last  = 15'sd0;
    end
  end

  // PRODUCTS
  always_ff @(posedge clk) begin
    if (capture) begin
      near_q   <= 18'(near) * 18'sd8 - 18'(outer_first);
      centre_q <= 19'(centre) * 19'sd32 - (luma ? 19'(centre) * 19'sd4 : 19'(centre) * 19'sd8);
      outer_q  <= 16'(outer_last) * 16'sd3;
    end
  end

  // SUM, ROUNDING AND CLIP
  assign rounded = 10'((20'(near_q) + 20'(centre_q) - 20'(outer_q) + 20'sd512) >>> 10);
  assign sample  = rounded[9] ? 8'd0 : (rounded[8] ? 8'd255 : rounded[7:0]);

endmodule
