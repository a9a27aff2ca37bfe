// Per-macroblock edge thresholds for the six edge classes of the deblocking filter.
module ilp_dbf_params (
  input  logic                clk,
  input  logic                rst,

  // REQUEST
  input  logic                start,        // new macroblock, sequence starts next cycle
  input  logic                clear,        // no macroblock: every edge off
  input  logic                left_held,    // the left neighbour is still in the array, with start
  input  logic [60:25]        header,       // from the cycle after start
  input  logic                deblock_en,

  // SETS: 0 luma inside, 1 luma left, 2 luma top, 3 chroma inside, 4 chroma left, 5 chroma top
  output logic [5:0]          set_on,
  output logic [5:0][7:0]     set_alpha,
  output logic [5:0][6:0]     set_gap,      // (alpha >> 2) + 2
  output logic [5:0][4:0]     set_beta,
  output logic [5:0][4:0]     set_tc0
);

  // HEADER FIELDS
  logic [5:0]        qp;
  logic [5:0]        qp_left;
  logic [5:0]        qp_top;
  logic signed [4:0] chroma_offset;
  logic signed [3:0] alpha_offset;
  logic signed [3:0] beta_offset;
  logic              filter_off;
  logic              filter_left;
  logic              filter_top;
  logic              avail_left;
  logic              avail_top;

  assign qp            = header[30:25];
  assign qp_left       = header[36:31];
  assign qp_top        = header[42:37];
  assign chroma_offset = header[47:43];
  assign alpha_offset  = header[51:48];
  assign beta_offset   = header[55:52];
  assign filter_off    = header[56];
  assign filter_left   = header[57];
  assign filter_top    = header[58];
  assign avail_left    = header[59];
  assign avail_top     = header[60];

  function automatic logic [5:0] clip_index(input logic signed [7:0] value);
    if (value < 8'sd0) begin
      clip_index = 6'd0;
    end else if (value > 8'sd51) begin
      clip_index = 6'd51;
    end else begin
      clip_index = value[5:0];
    end
  endfunction

  // SEQUENCE
  // Set s takes three steps, pair, index and table, starting at step s in
  // the order luma left, luma inside, luma top, chroma left, chroma inside,
  // chroma top. The chroma QPs of the macroblock and its left and top
  // neighbours are looked up at steps 0 to 2 and ready a step later.
  logic       running;
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step    <= 3'd0;
    end else if (start) begin
      running <= 1'b1;
      step    <= 3'd0;
    end else if (running) begin
      running <= step != 3'd7;
      step    <= step + 3'd1;
    end
  end

  // CHROMA QP LOOKUPS
  logic [5:0] lookup_qp;
  logic [5:0] lookup_index;
  logic [5:0] chroma_qp;
  logic [5:0] chroma_self;
  logic [5:0] chroma_left;
  logic [5:0] chroma_top;

  always_comb begin
    case (step)
      3'd1:    lookup_qp = clip_index(8'(qp_left) + 8'(chroma_offset));
      3'd2:    lookup_qp = clip_index(8'(qp_top) + 8'(chroma_offset));
      default: lookup_qp = clip_index(8'(qp) + 8'(chroma_offset));
    endcase
  end

  always_ff @(posedge clk) begin
    if (running) begin
      lookup_index <= lookup_qp;
    end
    if (running && step == 3'd1) begin
      chroma_self <= chroma_qp;
    end
    if (running && step == 3'd2) begin
      chroma_left <= chroma_qp;
    end
    if (running && step == 3'd3) begin
      chroma_top <= chroma_qp;
    end
  end

  // PAIR STEP
  logic [5:0] pair_p;
  logic [5:0] pair_q;
  logic [2:0] pair_set;
  logic [5:0] pair_p_q;
  logic [5:0] pair_q_q;
  logic [2:0] pair_set_q;

  always_comb begin
    pair_q = qp;
    case (step)
      3'd1: begin
        pair_p   = qp;
        pair_set = 3'd0;
      end
      3'd2: begin
        pair_p   = qp_top;
        pair_set = 3'd2;
      end
      3'd3: begin
        pair_p   = chroma_left;
        pair_q   = chroma_self;
        pair_set = 3'd4;
      end
      3'd4: begin
        pair_p   = chroma_self;
        pair_q   = chroma_self;
        pair_set = 3'd3;
      end
      3'd5: begin
        pair_p   = chroma_top;
        pair_q   = chroma_self;
        pair_set = 3'd5;
      end
      default: begin
        pair_p   = qp_left;
        pair_set = 3'd1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (running) begin
      pair_p_q   <= pair_p;
      pair_q_q   <= pair_q;
      pair_set_q <= pair_set;
    end
  end

  // INDEX STEP
  // (p + q + 1) >> 1 plus twice the offset, as one sum before the shift.
  logic signed [8:0] sum_a;
  logic signed [8:0] sum_b;
  logic [5:0]        index_a_q;
  logic [5:0]        index_b_q;
  logic [2:0]        index_set_q;

  assign sum_a = 9'(pair_p_q) + 9'(pair_q_q) + 9'sd1 + (9'(alpha_offset) <<< 2);
  assign sum_b = 9'(pair_p_q) + 9'(pair_q_q) + 9'sd1 + (9'(beta_offset) <<< 2);

  always_ff @(posedge clk) begin
    if (running) begin
      index_a_q   <= clip_index(8'(sum_a >>> 1));
      index_b_q   <= clip_index(8'(sum_b >>> 1));
      index_set_q <= pair_set_q;
    end
  end

  // TABLE STEP
  logic [7:0] alpha;
  logic [4:0] beta;
  logic [4:0] tc0;

  ilp_dbf_tables u_tables (
    .index_a   (index_a_q),
    .index_b   (index_b_q),
    .luma_qp   (lookup_index),
    .alpha     (alpha),
    .beta      (beta),
    .tc0       (tc0),
    .chroma_qp (chroma_qp)
  );

  always_ff @(posedge clk) begin
    for (int s = 0; s < 6; s++) begin
      if (running && step >= 3'd2 && index_set_q == 3'(s)) begin
        set_alpha[s] <= alpha;
        set_gap[s]   <= 7'(alpha[7:2]) + 7'd2;
        set_beta[s]  <= beta;
        set_tc0[s]   <= tc0;
      end
    end
  end

  // EDGE SWITCHES
  logic inside_on;
  logic left_kept;
  logic left_on;
  logic top_on;

  assign inside_on = deblock_en && !filter_off;
  assign left_on   = inside_on && filter_left && avail_left && left_kept;
  assign top_on    = inside_on && filter_top && avail_top;

  always_ff @(posedge clk) begin
    if (start) begin
      left_kept <= left_held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      set_on <= 6'd0;
    end else if (running && step == 3'd0) begin
      set_on <= {top_on, left_on, inside_on, top_on, left_on, inside_on};
    end
  end

endmodule
