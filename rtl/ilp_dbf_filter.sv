// Deblocking engine: working array, top rows and a chain of four edge filters.
module ilp_dbf_filter (
  input  logic          clk,
  input  logic          rst,

  // COMMANDS
  input  logic          start_v,     // vertical pass, drain of the array, or both
  input  logic          start_new,   // a macroblock enters from new_slot
  input  logic [2:0]    new_slot,
  input  logic          start_exit,  // the array holds a finished macroblock for exit_slot
  input  logic [2:0]    exit_slot,
  input  logic          start_h,     // horizontal pass of the macroblock in the array
  input  logic          load_top,    // fetch its top rows ahead of the pass
  input  logic          top_on,      // its top edge is filtered
  input  logic [6:0]    mb_x,
  input  logic [60:25]  header,      // QP, offset and edge fields of the macroblock in the array
  input  logic          deblock_en,
  output logic          busy,
  output logic          top_ready,   // top rows fetched or being fetched
  output logic          v_done,
  output logic          h_done,

  // MACROBLOCK BUFFER
  output logic          mbb_req,
  input  logic          mbb_grant,
  output logic          mbb_write,
  output logic [5:0]    mbb_addr,
  output logic [255:0]  mbb_wdata,
  input  logic [255:0]  mbb_rdata,

  // ROW BUFFER, ALWAYS GRANTED
  output logic          rb_req,
  output logic          rb_write,
  output logic [7:0]    rb_addr,     // same address in the three memories
  output logic [2:0][127:0] rb_wdata, // data of the write the memories perform this cycle
  input  logic [2:0][127:0] rb_rdata
);

  // A pass runs steps 0 to 34 (the horizontal pass from step 2). Line r
  // enters the chain at step r + 2: luma lines 0 to 15, then chroma lines 16
  // to 23. A line spends nine steps in the chain and returns to the array at
  // step r + 11. Reads of the entering macroblock happen at the even steps 0
  // to 22 and writes of the leaving one at the odd steps 9 to 31. A step
  // that needs the buffer waits for its grant, and every step register
  // waits with it.
  localparam int LAST_STEP = 34;

  // Chroma line layout on the bus: row A is the first of a pair of rows and
  // row B the second, with p1 and p0 from the left or top neighbour.
  localparam int A_P1 = 2;
  localparam int A_P0 = 3;
  localparam int B_P1 = 6;
  localparam int B_P0 = 7;

  // Bus position of sample k of chroma row A and of row B.
  function automatic int a_sample(input int k);
    case (k)
      0:       a_sample = 4;
      1:       a_sample = 5;
      6:       a_sample = 0;
      7:       a_sample = 1;
      default: a_sample = k + 8;
    endcase
  endfunction

  function automatic int b_sample(input int k);
    case (k)
      0:       b_sample = 8;
      1:       b_sample = 9;
      default: b_sample = k + 12;
    endcase
  endfunction

  // PHASE CONTROL
  logic       phase_active;
  logic       phase_h;
  logic       phase_new;
  logic       phase_exit;
  logic [5:0] step;
  logic [2:0] read_slot;
  logic [2:0] write_slot;
  logic       phase_end;
  logic       advance;

  // TOP ROW TRANSFERS
  logic [2:0] load_count;
  logic       loading;
  logic [1:0] store_count;
  logic       storing;
  logic       top_kept;
  logic       store_second;
  logic       h_start_now;
  logic [6:0] top_x;

  assign phase_end = phase_active && step == 6'(LAST_STEP);
  assign advance   = phase_active && (!mbb_req || mbb_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_active <= 1'b0;
      phase_h      <= 1'b0;
      phase_new    <= 1'b0;
      phase_exit   <= 1'b0;
      step         <= 6'd0;
    end else if (start_v) begin
      phase_active <= 1'b1;
      phase_h      <= 1'b0;
      phase_new    <= start_new;
      phase_exit   <= start_exit;
      step         <= 6'd0;
    end else if (h_start_now) begin
      phase_active <= 1'b1;
      phase_h      <= 1'b1;
      phase_new    <= 1'b0;
      phase_exit   <= 1'b0;
      step         <= 6'd2;
    end else if (phase_end) begin
      phase_active <= 1'b0;
    end else if (advance) begin
      step <= step + 6'd1;
    end
  end

  // Every array row has its own copy of phase_h, so that no register drives
  // the data select of all 3,072 array flops. The keep attribute is on the
  // process because synthesis merges equal flops otherwise.
  logic [15:0] luma_row_h;
  logic [7:0]  chroma_row_h;

  for (genvar i = 0; i < 24; i++) begin : g_row_h
    logic row_h;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst || start_v) begin
        row_h <= 1'b0;
      end else if (h_start_now) begin
        row_h <= 1'b1;
      end
    end

    if (i < 16) begin : g_luma
      assign luma_row_h[i] = row_h;
    end else begin : g_chroma
      assign chroma_row_h[i - 16] = row_h;
    end
  end

  always_ff @(posedge clk) begin
    if (start_v) begin
      read_slot  <= new_slot;
      write_slot <= exit_slot;
    end
  end

  // Top rows load in two row-buffer reads whose data returns two cycles
  // later, either ahead of the pass on load_top or once the pass is asked
  // for. They are written back in two writes after the pass, while the next
  // vertical pass may already run, so a load waits for the writes.
  logic fetch;
  logic fetched;
  logic h_waiting;

  assign fetch = (load_top || (h_waiting && top_kept)) && !fetched && !loading && !storing;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading     <= 1'b0;
      load_count  <= 3'd0;
      storing     <= 1'b0;
      store_count <= 2'd0;
      fetched     <= 1'b0;
      top_kept    <= 1'b0;
      h_waiting   <= 1'b0;
    end else begin
      if (fetch) begin
        loading    <= 1'b1;
        load_count <= 3'd0;
        fetched    <= 1'b1;
      end else if (loading) begin
        loading    <= load_count != 3'd3;
        load_count <= load_count + 3'd1;
      end
      if (start_h) begin
        top_kept  <= top_on;
        h_waiting <= 1'b1;
      end else if (h_start_now) begin
        h_waiting <= 1'b0;
        fetched   <= 1'b0;
      end
      if (phase_end && phase_h && top_kept) begin
        storing     <= 1'b1;
        store_count <= 2'd0;
      end else if (storing) begin
        storing     <= store_count != 2'd1;
        store_count <= store_count + 2'd1;
      end
    end
  end

  assign h_start_now = h_waiting && !loading && (!top_kept || fetched);
  assign top_ready   = fetched;
  assign busy        = phase_active || h_waiting;
  assign v_done      = phase_end && !phase_h;
  assign h_done      = phase_end && phase_h;

  // ROW BUFFER REQUESTS
  assign rb_req   = (loading && load_count < 3'd2) || storing;
  assign rb_write = storing;
  assign rb_addr  = {top_x, storing ? store_count[0] : load_count[0]};

  always_ff @(posedge clk) begin
    store_second <= storing && store_count[0];
    if (fetch) begin
      top_x <= mb_x;
    end
  end

  // STEP DECODE
  logic       issue;
  logic [4:0] line;
  logic       line_chroma;
  logic       read_now;
  logic       write_now;
  logic       pair_now;
  logic       luma_shift;
  logic       chroma_shift;
  logic [4:0] write_word;

  assign issue        = phase_active && step >= 6'd2 && step <= 6'd25;
  assign line         = 5'(step - 6'd2);
  assign line_chroma  = line >= 5'd16;
  assign read_now     = phase_active && !phase_h && phase_new && step <= 6'd22 && !step[0];
  assign write_now    = phase_active && !phase_h && phase_exit && step >= 6'd9 && step <= 6'd31 && step[0];
  assign pair_now     = phase_active && !phase_h && phase_exit && step >= 6'd8 && step <= 6'd30 && !step[0];
  assign luma_shift   = advance && step >= 6'd2 && step <= 6'd26;
  assign chroma_shift = advance && step >= 6'd18;
  assign write_word   = 5'((step - 6'd9) >> 1);

  // WORKING ARRAY
  // Luma rows 0 to 15 and chroma rows of two 8-sample rows each: Cb rows
  // 0-1, 2-3, 4-5, 6-7, then Cr. Word w of a macroblock is array rows 2w and
  // 2w + 1 in both parts. The vertical pass shifts rows up, the horizontal
  // pass rotates columns left, chroma in two halves of eight.
  logic [7:0] luma_array   [16][16];
  logic [7:0] chroma_array [8][16];
  logic [7:0] luma_top     [4][16];   // rows 12 to 15 of the macroblock above
  logic [7:0] chroma_top   [4][8];    // Cb rows 6 and 7, Cr rows 6 and 7 above

  // CHAIN
  logic [19:0][7:0] entry_line;
  logic [19:0][7:0] line_in;
  logic             entry_chroma;
  logic [19:0][7:0] stage_line [4];
  logic [19:0][7:0] stage_held [4];
  logic [5:0]       stage_chroma;    // two flags per filter stage
  logic [19:0][7:0] line_out;
  logic [127:0]     hold;

  // NEW LINE
  logic [15:0][7:0] new_row;

  // Read data that arrives while the step it feeds is held waits here.
  logic [255:0] read_buffer;
  logic         read_buffered;
  logic [1:0]   read_flight;
  logic         even_issue;
  logic [255:0] read_word;

  assign even_issue = issue && advance && !phase_h && !line[0];
  assign read_word  = read_buffered ? read_buffer : mbb_rdata;
  assign new_row    = line[0] ? hold : read_word[127:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_flight   <= 2'b00;
      read_buffered <= 1'b0;
    end else begin
      read_flight <= {read_flight[0], read_now && mbb_grant};
      if (read_flight[1] && !even_issue) begin
        read_buffered <= 1'b1;
      end else if (even_issue) begin
        read_buffered <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_flight[1] && !even_issue) begin
      read_buffer <= mbb_rdata;
    end
  end

  always_comb begin
    line_in = '0;
    if (!phase_h && !line_chroma) begin
      for (int k = 0; k < 4; k++) begin
        line_in[k] = luma_array[0][12 + k];
      end
      for (int k = 0; k < 16; k++) begin
        line_in[4 + k] = new_row[k];
      end
    end else if (!phase_h) begin
      for (int k = 0; k < 8; k++) begin
        line_in[a_sample(k)] = new_row[k];
        line_in[b_sample(k)] = new_row[8 + k];
      end
      line_in[A_P1] = chroma_array[0][6];
      line_in[A_P0] = chroma_array[0][7];
      line_in[B_P1] = chroma_array[0][14];
      line_in[B_P0] = chroma_array[0][15];
    end else if (!line_chroma) begin
      for (int k = 0; k < 4; k++) begin
        line_in[k] = luma_top[k][0];
      end
      for (int k = 0; k < 16; k++) begin
        line_in[4 + k] = luma_array[k][0];
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        line_in[a_sample(2 * k)]     = chroma_array[k][0];
        line_in[a_sample(2 * k + 1)] = chroma_array[k][8];
        line_in[b_sample(2 * k)]     = chroma_array[4 + k][0];
        line_in[b_sample(2 * k + 1)] = chroma_array[4 + k][8];
      end
      line_in[A_P1] = chroma_top[0][0];
      line_in[A_P0] = chroma_top[1][0];
      line_in[B_P1] = chroma_top[2][0];
      line_in[B_P0] = chroma_top[3][0];
    end
  end

  always_ff @(posedge clk) begin
    if (issue && advance) begin
      entry_line   <= line_in;
      entry_chroma <= line_chroma;
    end
    if (even_issue) begin
      hold <= read_word[255:128];
    end
  end

  // EDGE PARAMETERS
  logic [5:0]      set_on;
  logic [5:0][7:0] set_alpha;
  logic [5:0][6:0] set_gap;
  logic [5:0][4:0] set_beta;
  logic [5:0][4:0] set_tc0;

  ilp_dbf_params u_params (
    .clk        (clk),
    .rst        (rst),
    .start      (start_v && start_new),
    .clear      (start_v && !start_new),
    .header     (header),
    .deblock_en (deblock_en),
    .left_held  (start_exit),
    .set_on     (set_on),
    .set_alpha  (set_alpha),
    .set_gap    (set_gap),
    .set_beta   (set_beta),
    .set_tc0    (set_tc0)
  );

  // Filter 0 takes the left or top edge, filter 1 the inside edge 4 of luma
  // or the left or top edge of chroma row B, filters 2 and 3 the inside edges.
  logic [3:0]       filter_chroma;
  logic [3:0][2:0]  filter_set;

  assign filter_chroma = {stage_chroma[5], stage_chroma[3], stage_chroma[1], entry_chroma};

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_chroma <= {stage_chroma[4:0], entry_chroma};
    end
  end

  always_comb begin
    filter_set[0] = filter_chroma[0] ? (phase_h ? 3'd5 : 3'd4) : (phase_h ? 3'd2 : 3'd1);
    filter_set[1] = filter_chroma[1] ? (phase_h ? 3'd5 : 3'd4) : 3'd0;
    filter_set[2] = filter_chroma[2] ? 3'd3 : 3'd0;
    filter_set[3] = filter_chroma[3] ? 3'd3 : 3'd0;
  end

  for (genvar f = 0; f < 4; f++) begin : g_filter
    logic [19:0][7:0] filter_in;

    if (f == 0) begin : g_first
      assign filter_in = entry_line;
    end else begin : g_next
      assign filter_in = stage_line[f - 1];
    end

    ilp_dbf_edge #(
      .OFFSET (4 * f)
    ) u_edge (
      .clk         (clk),
      .enable      (advance),
      .bus_in      (filter_in),
      .chroma_in   (filter_chroma[f]),
      .filter_on   (set_on[filter_set[f]]),
      .strong_edge (filter_set[f] != 3'd0 && filter_set[f] != 3'd3),
      .alpha       (set_alpha[filter_set[f]]),
      .gap         (set_gap[filter_set[f]]),
      .beta        (set_beta[filter_set[f]]),
      .tc0         (set_tc0[filter_set[f]]),
      .held_bus    (stage_held[f]),
      .bus_out     (stage_line[f])
    );
  end

  assign line_out = stage_line[3];

  // LEAVING MACROBLOCK
  // The rest of each leaving row rides beside the chain until filter 1 has
  // finished its p side, then rows pair into words for the buffer.
  logic [11:0][7:0] carry [6];
  logic [11:0][7:0] carry_in;
  logic [15:0][7:0] leaving_row;
  logic [127:0]     pair;
  logic             leaving_chroma;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      carry_in[k] = luma_array[0][k];
    end
    if (line_chroma) begin
      for (int k = 0; k < 6; k++) begin
        carry_in[k]     = chroma_array[0][k];
        carry_in[6 + k] = chroma_array[0][8 + k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      carry[0] <= carry_in;
      for (int c = 1; c < 6; c++) begin
        carry[c] <= carry[c - 1];
      end
    end
  end

  assign leaving_chroma = step >= 6'd24;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      leaving_row[k] = carry[5][k];
    end
    for (int k = 0; k < 4; k++) begin
      leaving_row[12 + k] = stage_held[2][k];
    end
    if (leaving_chroma) begin
      for (int k = 0; k < 6; k++) begin
        leaving_row[k]     = carry[5][k];
        leaving_row[8 + k] = carry[5][6 + k];
      end
      leaving_row[6]  = stage_held[2][A_P1];
      leaving_row[7]  = stage_held[2][A_P0];
      leaving_row[14] = stage_held[2][B_P1];
      leaving_row[15] = stage_held[2][B_P0];
    end
  end

  always_ff @(posedge clk) begin
    if (pair_now && advance) begin
      pair <= leaving_row;
    end
  end

  // BUFFER REQUESTS
  logic [5:0] read_base;
  logic [5:0] write_base;

  assign read_base  = 6'(read_slot) * 6'd12;
  assign write_base = 6'(write_slot) * 6'd12;
  assign mbb_req    = read_now || write_now;
  assign mbb_write  = write_now;
  assign mbb_addr   = write_now ? write_base + 6'(write_word) : read_base + 6'(step[5:1]);
  assign mbb_wdata  = {leaving_row, pair};

  // ARRAY UPDATE
  logic [15:0][7:0] returning_chroma;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      returning_chroma[k]     = line_out[a_sample(k)];
      returning_chroma[8 + k] = line_out[b_sample(k)];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 15; i++) begin
      if (luma_shift && !luma_row_h[i]) begin
        for (int j = 0; j < 16; j++) begin
          luma_array[i][j] <= luma_array[i + 1][j];
        end
      end
    end
    if (luma_shift && !luma_row_h[15]) begin
      for (int j = 0; j < 16; j++) begin
        luma_array[15][j] <= line_out[4 + j];
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (luma_shift && luma_row_h[i]) begin
        for (int j = 0; j < 15; j++) begin
          luma_array[i][j] <= luma_array[i][j + 1];
        end
        luma_array[i][15] <= line_out[4 + i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      if (chroma_shift && !chroma_row_h[i]) begin
        for (int j = 0; j < 16; j++) begin
          chroma_array[i][j] <= chroma_array[i + 1][j];
        end
      end
    end
    if (chroma_shift && !chroma_row_h[7]) begin
      for (int j = 0; j < 16; j++) begin
        chroma_array[7][j] <= returning_chroma[j];
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (chroma_shift && chroma_row_h[i]) begin
        for (int j = 0; j < 7; j++) begin
          chroma_array[i][j]     <= chroma_array[i][j + 1];
          chroma_array[i][8 + j] <= chroma_array[i][9 + j];
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (chroma_shift && chroma_row_h[k]) begin
        chroma_array[k][7]  <= line_out[a_sample(2 * k)];
        chroma_array[k][15] <= line_out[a_sample(2 * k + 1)];
      end
      if (chroma_shift && chroma_row_h[4 + k]) begin
        chroma_array[4 + k][7]  <= line_out[b_sample(2 * k)];
        chroma_array[4 + k][15] <= line_out[b_sample(2 * k + 1)];
      end
    end
  end

  // TOP ROWS
  // Load data returns at count 2 (luma rows 12-13, chroma row 6) and 3
  // (luma rows 14-15, chroma row 7).
  logic load_first;
  logic load_second;

  assign load_first  = loading && load_count == 3'd2;
  assign load_second = loading && load_count == 3'd3;

  always_ff @(posedge clk) begin
    if (load_first || load_second) begin
      for (int j = 0; j < 8; j++) begin
        luma_top[load_second ? 2 : 0][j]     <= rb_rdata[0][8 * j +: 8];
        luma_top[load_second ? 3 : 1][j]     <= rb_rdata[0][64 + 8 * j +: 8];
        luma_top[load_second ? 2 : 0][8 + j] <= rb_rdata[1][8 * j +: 8];
        luma_top[load_second ? 3 : 1][8 + j] <= rb_rdata[1][64 + 8 * j +: 8];
      end
    end else if (luma_shift && phase_h) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 15; j++) begin
          luma_top[i][j] <= luma_top[i][j + 1];
        end
        luma_top[i][15] <= line_out[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_first || load_second) begin
      for (int j = 0; j < 8; j++) begin
        chroma_top[load_second ? 1 : 0][j] <= rb_rdata[2][8 * j +: 8];
        chroma_top[load_second ? 3 : 2][j] <= rb_rdata[2][64 + 8 * j +: 8];
      end
    end else if (chroma_shift && phase_h) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 7; j++) begin
          chroma_top[i][j] <= chroma_top[i][j + 1];
        end
      end
      chroma_top[0][7] <= line_out[A_P1];
      chroma_top[1][7] <= line_out[A_P0];
      chroma_top[2][7] <= line_out[B_P1];
      chroma_top[3][7] <= line_out[B_P0];
    end
  end

  // TOP ROW WRITE DATA
  logic [1:0] pair_rows;

  assign pair_rows = store_second ? 2'd2 : 2'd0;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rb_wdata[0][8 * j +: 8]      = luma_top[pair_rows][j];
      rb_wdata[0][64 + 8 * j +: 8] = luma_top[pair_rows + 2'd1][j];
      rb_wdata[1][8 * j +: 8]      = luma_top[pair_rows][8 + j];
      rb_wdata[1][64 + 8 * j +: 8] = luma_top[pair_rows + 2'd1][8 + j];
      rb_wdata[2][8 * j +: 8]      = chroma_top[store_second ? 1 : 0][j];
      rb_wdata[2][64 + 8 * j +: 8] = chroma_top[store_second ? 3 : 2][j];
    end
  end

endmodule
