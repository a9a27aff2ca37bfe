// One deblocking edge filter of ITU-T H.264 clause 8.7.2 on an eight-sample window of the line bus.
module ilp_dbf_edge #(
  parameter int OFFSET = 0   // bus position of p3
) (
  input  logic             clk,
  input  logic             enable,      // pipeline advance

  // LINE IN
  input  logic [19:0][7:0] bus_in,
  input  logic             chroma_in,
  input  logic             filter_on,   // edge filtered for this line
  input  logic             strong_edge, // bS 4
  input  logic [7:0]       alpha,
  input  logic [6:0]       gap,         // (alpha >> 2) + 2
  input  logic [4:0]       beta,
  input  logic [4:0]       tc0,

  // LINE OUT, TWO CYCLES LATER
  output logic [19:0][7:0] held_bus,    // the line between the stages
  output logic [19:0][7:0] bus_out
);

  // WINDOW
  logic [7:0] p2;
  logic [7:0] p1;
  logic [7:0] p0;
  logic [7:0] q0;
  logic [7:0] q1;
  logic [7:0] q2;

  assign p2 = bus_in[OFFSET + 1];
  assign p1 = bus_in[OFFSET + 2];
  assign p0 = bus_in[OFFSET + 3];
  assign q0 = bus_in[OFFSET + 4];
  assign q1 = bus_in[OFFSET + 5];
  assign q2 = bus_in[OFFSET + 6];

  // |a - b| < limit as two signs of three-operand sums, which needs one
  // carry chain instead of a subtract, negate and compare.
  function automatic logic close_to(input logic [7:0] a, input logic [7:0] b, input logic [7:0] limit);
    logic signed [9:0] above;
    logic signed [9:0] below;
    above    = 10'(a) - 10'(b) - 10'(limit);
    below    = 10'(b) - 10'(a) - 10'(limit);
    close_to = above < 10'sd0 && below < 10'sd0;
  endfunction

  // STAGE A: DECISIONS
  logic small_p0q0;
  logic small_p1p0;
  logic small_q1q0;
  logic flat_p;
  logic flat_q;
  logic strong_gap;
  logic filter_line;

  assign small_p0q0  = close_to(p0, q0, alpha);
  assign small_p1p0  = close_to(p1, p0, 8'(beta));
  assign small_q1q0  = close_to(q1, q0, 8'(beta));
  assign flat_p      = close_to(p2, p0, 8'(beta));
  assign flat_q      = close_to(q2, q0, 8'(beta));
  assign strong_gap  = close_to(p0, q0, 8'(gap));
  assign filter_line = filter_on && small_p0q0 && small_p1p0 && small_q1q0;

  // tC of the normal filter is chosen at the end of stage A from tC0 + 1
  // and tC0 + 2, which do not depend on the samples.
  logic [5:0] tc_plus_one;
  logic [5:0] tc_plus_two;
  logic [5:0] tc;

  assign tc_plus_one = 6'(tc0) + 6'd1;
  assign tc_plus_two = 6'(tc0) + 6'd2;

  always_comb begin
    if (chroma_in || (flat_p != flat_q)) begin
      tc = tc_plus_one;
    end else if (flat_p) begin
      tc = tc_plus_two;
    end else begin
      tc = 6'(tc0);
    end
  end

  // STAGE A: NORMAL FILTER TERMS
  logic signed [11:0] delta_sum;
  logic signed [8:0]  delta_raw;
  logic        [8:0]  half_sum;
  logic signed [10:0] p1_sum;
  logic signed [10:0] q1_sum;

  assign delta_sum = 12'sd4 + ((12'(q0) - 12'(p0)) <<< 2) + 12'(p1) - 12'(q1);
  assign delta_raw = 9'(delta_sum >>> 3);
  assign half_sum  = (9'(p0) + 9'(q0) + 9'd1) >> 1;
  assign p1_sum    = 11'(p2) + 11'(half_sum) - (11'(p1) <<< 1);
  assign q1_sum    = 11'(q2) + 11'(half_sum) - (11'(q1) <<< 1);

  // STAGE A REGISTERS
  logic [19:0][7:0]   bus_a;
  logic               chroma_a;
  logic               strong_a;
  logic               filter_a;
  logic               flat_p_a;
  logic               flat_q_a;
  logic               strong_p_a;
  logic               strong_q_a;
  logic [4:0]         tc0_a;
  logic [5:0]         tc_a;
  logic signed [8:0]  delta_a;
  logic signed [8:0]  p1_term_a;
  logic signed [8:0]  q1_term_a;

  always_ff @(posedge clk) begin
    if (enable) begin
      bus_a      <= bus_in;
      chroma_a   <= chroma_in;
      strong_a   <= strong_edge;
      filter_a   <= filter_line;
      flat_p_a   <= flat_p;
      flat_q_a   <= flat_q;
      strong_p_a <= flat_p && strong_gap;
      strong_q_a <= flat_q && strong_gap;
      tc0_a      <= tc0;
      tc_a       <= tc;
      delta_a    <= delta_raw;
      p1_term_a  <= 9'(p1_sum >>> 1);
      q1_term_a  <= 9'(q1_sum >>> 1);
    end
  end

  assign held_bus = bus_a;

  // STAGE B: WINDOW AFTER STAGE A
  logic [7:0] a_p3;
  logic [7:0] a_p2;
  logic [7:0] a_p1;
  logic [7:0] a_p0;
  logic [7:0] a_q0;
  logic [7:0] a_q1;
  logic [7:0] a_q2;
  logic [7:0] a_q3;

  assign a_p3 = bus_a[OFFSET];
  assign a_p2 = bus_a[OFFSET + 1];
  assign a_p1 = bus_a[OFFSET + 2];
  assign a_p0 = bus_a[OFFSET + 3];
  assign a_q0 = bus_a[OFFSET + 4];
  assign a_q1 = bus_a[OFFSET + 5];
  assign a_q2 = bus_a[OFFSET + 6];
  assign a_q3 = bus_a[OFFSET + 7];

  // STAGE B: STRONG AND BS 4 FILTERS
  logic [7:0] p0_strong;
  logic [7:0] p1_strong;
  logic [7:0] p2_strong;
  logic [7:0] q0_strong;
  logic [7:0] q1_strong;
  logic [7:0] q2_strong;
  logic [7:0] p0_weak;
  logic [7:0] q0_weak;

  assign p0_strong = 8'((11'(a_p2) + (11'(a_p1) << 1) + (11'(a_p0) << 1) + (11'(a_q0) << 1) + 11'(a_q1) + 11'd4) >> 3);
  assign p1_strong = 8'((10'(a_p2) + 10'(a_p1) + 10'(a_p0) + 10'(a_q0) + 10'd2) >> 2);
  assign p2_strong = 8'(((11'(a_p3) << 1) + 11'(a_p2) + (11'(a_p2) << 1) + 11'(a_p1) + 11'(a_p0) + 11'(a_q0) + 11'd4) >> 3);
  assign q0_strong = 8'((11'(a_q2) + (11'(a_q1) << 1) + (11'(a_q0) << 1) + (11'(a_p0) << 1) + 11'(a_p1) + 11'd4) >> 3);
  assign q1_strong = 8'((10'(a_q2) + 10'(a_q1) + 10'(a_q0) + 10'(a_p0) + 10'd2) >> 2);
  assign q2_strong = 8'(((11'(a_q3) << 1) + 11'(a_q2) + (11'(a_q2) << 1) + 11'(a_q1) + 11'(a_q0) + 11'(a_p0) + 11'd4) >> 3);
  assign p0_weak   = 8'(((10'(a_p1) << 1) + 10'(a_p0) + 10'(a_q1) + 10'd2) >> 2);
  assign q0_weak   = 8'(((10'(a_q1) << 1) + 10'(a_q0) + 10'(a_p1) + 10'd2) >> 2);

  // STAGE B: NORMAL FILTER
  // The candidate sums are formed beside the clip decisions, so that no
  // add follows a compare.
  logic signed [9:0]  tc_signed;
  logic signed [9:0]  delta_wide;
  logic               delta_high;
  logic               delta_low;
  logic signed [9:0]  p0_plus;
  logic signed [9:0]  p0_high;
  logic signed [9:0]  p0_low;
  logic signed [9:0]  q0_minus;
  logic signed [9:0]  q0_high;
  logic signed [9:0]  q0_low;
  logic signed [9:0]  p0_normal_wide;
  logic signed [9:0]  q0_normal_wide;
  logic [7:0]         p0_normal;
  logic [7:0]         q0_normal;
  logic [7:0]         p1_normal;
  logic [7:0]         q1_normal;

  function automatic logic [7:0] saturate(input logic signed [9:0] value);
    if (value[9]) begin
      saturate = 8'd0;
    end else if (value[8]) begin
      saturate = 8'd255;
    end else begin
      saturate = value[7:0];
    end
  endfunction

  // p1 + clip3(-tC0, tC0, term)
  function automatic logic [7:0] nudge(input logic [7:0] sample, input logic signed [8:0] term, input logic [4:0] bound);
    logic signed [9:0] wide_term;
    logic signed [9:0] wide_bound;
    logic [7:0]        plain;
    logic [7:0]        high;
    logic [7:0]        low;
    wide_term  = 10'(term);
    wide_bound = 10'(bound);
    plain      = sample + 8'(term);
    high       = sample + 8'(bound);
    low        = sample - 8'(bound);
    if (wide_term > wide_bound) begin
      nudge = high;
    end else if (wide_term < -wide_bound) begin
      nudge = low;
    end else begin
      nudge = plain;
    end
  endfunction

  assign tc_signed  = 10'(tc_a);
  assign delta_wide = 10'(delta_a);
  assign delta_high = delta_wide > tc_signed;
  assign delta_low  = delta_wide < -tc_signed;

  assign p0_plus  = 10'(a_p0) + delta_wide;
  assign p0_high  = 10'(a_p0) + tc_signed;
  assign p0_low   = 10'(a_p0) - tc_signed;
  assign q0_minus = 10'(a_q0) - delta_wide;
  assign q0_high  = 10'(a_q0) - tc_signed;
  assign q0_low   = 10'(a_q0) + tc_signed;

  assign p0_normal_wide = delta_high ? p0_high : (delta_low ? p0_low : p0_plus);
  assign q0_normal_wide = delta_high ? q0_high : (delta_low ? q0_low : q0_minus);
  assign p0_normal      = saturate(p0_normal_wide);
  assign q0_normal      = saturate(q0_normal_wide);

  assign p1_normal = nudge(a_p1, p1_term_a, tc0_a);
  assign q1_normal = nudge(a_q1, q1_term_a, tc0_a);

  // STAGE B: SELECTION
  logic [7:0] p2_out;
  logic [7:0] p1_out;
  logic [7:0] p0_out;
  logic [7:0] q0_out;
  logic [7:0] q1_out;
  logic [7:0] q2_out;

  always_comb begin
    p2_out = a_p2;
    p1_out = a_p1;
    p0_out = a_p0;
    q0_out = a_q0;
    q1_out = a_q1;
    q2_out = a_q2;
    if (filter_a && strong_a && chroma_a) begin
      p0_out = p0_weak;
      q0_out = q0_weak;
    end else if (filter_a && strong_a) begin
      if (strong_p_a) begin
        p2_out = p2_strong;
        p1_out = p1_strong;
        p0_out = p0_strong;
      end else begin
        p0_out = p0_weak;
      end
      if (strong_q_a) begin
        q2_out = q2_strong;
        q1_out = q1_strong;
        q0_out = q0_strong;
      end else begin
        q0_out = q0_weak;
      end
    end else if (filter_a) begin
      p0_out = p0_normal;
      q0_out = q0_normal;
      if (flat_p_a && !chroma_a) begin
        p1_out = p1_normal;
      end
      if (flat_q_a && !chroma_a) begin
        q1_out = q1_normal;
      end
    end
  end

  logic [19:0][7:0] line_next;

  always_comb begin
    line_next             = bus_a;
    line_next[OFFSET + 1] = p2_out;
    line_next[OFFSET + 2] = p1_out;
    line_next[OFFSET + 3] = p0_out;
    line_next[OFFSET + 4] = q0_out;
    line_next[OFFSET + 5] = q1_out;
    line_next[OFFSET + 6] = q2_out;
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      bus_out <= line_next;
    end
  end

endmodule
