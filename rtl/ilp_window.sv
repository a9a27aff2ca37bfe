// Upsampling window reader: 20x20 luma and two 10x10 chroma windows from the macroblock and row buffers.
module ilp_window (
  input  logic               clk,
  input  logic               rst,

  // WINDOW REQUEST
  input  logic               start,
  input  logic [2:0]         slot,
  input  logic [2:0]         next_slot,
  input  logic               use_right,     // macroblock x+1 is in next_slot
  input  logic [7:0]         mb_x,
  input  logic [7:0]         mb_y,
  input  logic [7:0]         pic_num,
  input  logic               avail_left,
  input  logic               avail_top,
  input  logic               avail_top_left,
  input  logic               avail_top_right,
  input  logic [7:0]         height,
  input  logic [3:0]         crop_bottom,
  input  logic               crop_en,
  output logic               busy,
  output logic               top_done,      // row-buffer slot x read
  output logic               done,          // last row handed to the output register

  // MACROBLOCK BUFFER READS
  output logic               mbb_req,
  output logic [5:0]         mbb_addr,
  input  logic               mbb_grant,
  input  logic [255:0]       mbb_rdata,

  // ROW BUFFER READS
  output logic               rb_req,
  output logic [2:0]         rb_select,     // memories read
  output logic [2:0][7:0]    rb_addr,
  input  logic               rb_grant,
  input  logic [2:0][127:0]  rb_rdata,

  // WINDOW STREAM
  output logic               win_valid,
  input  logic               win_ready,
  output logic               win_first,
  output logic [159:0]       win_data,
  output logic [7:0]         win_mb_x,
  output logic [7:0]         win_mb_y,
  output logic [7:0]         win_pic_num,
  output logic [7:0]         win_height,
  output logic [3:0]         win_crop_bottom,
  output logic               win_crop_en
);

  // Rows are handed to the output register in this order: 0 and 1 the luma
  // border rows -2 and -1, 2 to 17 luma rows 0 to 15, 18 the chroma border
  // row, 19 to 26 chroma rows 0 to 7. The output register itself repeats
  // luma row 15 twice and chroma row 7 once, which makes the 30 beats.
  // Without a macroblock above, rows 0, 1 and 18 are built like luma and
  // chroma row 0, side columns included, so they wait for the first words
  // of x+1.
  localparam int LAST_ROW = 26;

  // Buffer reads in order: luma word w into word register w mod 2 (read 2w)
  // and the same word of x+1 into right register w mod 2 (read 2w + 1).
  // Then the first Cb and Cr words of x (reads 16, 17), the four chroma
  // words of x+1 for column 0 of every row (18 to 21), and the second Cb and
  // Cr words of x (22, 23).
  localparam int READS = 24;

  // REQUEST FIELDS
  logic [2:0] own_slot;
  logic [2:0] right_slot;
  logic       right_on;
  logic       left_on;
  logic       top_on;
  logic       top_left_on;
  logic       top_right_on;
  logic       corner_saved;    // top-left corner from the previous window
  logic       active;
  logic [7:0] x_here;

  logic       previous_valid;
  logic [7:0] previous_x;
  logic [7:0] previous_y;
  logic [7:0] previous_pic;

  always_ff @(posedge clk) begin
    if (start) begin
      own_slot        <= slot;
      right_slot      <= next_slot;
      right_on        <= use_right;
      left_on         <= avail_left;
      top_on          <= avail_top;
      top_left_on     <= avail_top_left;
      top_right_on    <= avail_top_right;
      corner_saved    <= previous_valid && previous_x + 8'd1 == mb_x && previous_y == mb_y && previous_pic == pic_num;
      x_here          <= {mb_x[6:0], 1'b0};
      win_mb_x        <= mb_x;
      win_mb_y        <= mb_y;
      win_pic_num     <= pic_num;
      win_height      <= height;
      win_crop_bottom <= crop_bottom;
      win_crop_en     <= crop_en;
    end
  end

  // ROW COUNT
  logic [4:0] row;           // rows handed to the output register
  logic       load_row;
  logic       out_free;
  logic [1:0] repeats;       // beats the output register still owes for its row

  assign out_free = !win_valid || (win_ready && repeats == 2'd0);
  assign done     = load_row && row == 5'(LAST_ROW);
  assign busy     = active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid <= 1'b0;
    end else if (done) begin
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      previous_x   <= win_mb_x;
      previous_y   <= win_mb_y;
      previous_pic <= win_pic_num;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      row <= 5'd0;
    end else if (load_row) begin
      row <= row + 5'd1;
    end
  end

  // BUFFER READS
  logic        read_right;
  logic        read_skip;
  logic        read_room;
  logic [3:0]  read_word;
  logic [4:0]  read_index;
  logic        flight_valid [2];
  logic [4:0]  flight_read [2];
  logic [4:0]  reads_done;   // every read below this index has returned

  assign read_right = read_index < 5'd16 ? read_index[0] : read_index >= 5'd18 && read_index <= 5'd21;
  assign read_skip  = active && read_index < 5'(READS) && read_right && !right_on;

  always_comb begin
    if (read_index < 5'd16) begin
      read_word = 4'(read_index[4:1]);
    end else begin
      read_word = {2'b10, read_index[0], read_index >= 5'd20};
    end
  end

  // A register is refilled once every row that uses it has been handed on.
  always_comb begin
    if (read_index < 5'd2) begin
      read_room = 1'b1;
    end else if (read_index < 5'd16) begin
      read_room = row >= {read_index[4:1], 1'b0};
    end else if (read_index < 5'd22) begin
      read_room = row >= 5'd18;
    end else begin
      read_room = row >= 5'd23;
    end
  end

  assign mbb_req  = active && read_index < 5'(READS) && !read_skip && read_room;
  assign mbb_addr = 6'(read_right ? right_slot : own_slot) * 6'd12 + 6'(read_word);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      read_index <= 5'd0;
    end else if (read_skip || (mbb_req && mbb_grant)) begin
      read_index <= read_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid[0] <= 1'b0;
      flight_valid[1] <= 1'b0;
    end else begin
      flight_valid[0] <= mbb_req && mbb_grant;
      flight_valid[1] <= flight_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    flight_read[0] <= read_index;
    flight_read[1] <= flight_read[0];
  end

  always_comb begin
    if (flight_valid[1]) begin
      reads_done = flight_read[1];
    end else if (flight_valid[0]) begin
      reads_done = flight_read[0];
    end else begin
      reads_done = read_index;
    end
  end

  // ROW BUFFER READS FOR THE BORDER ROWS
  // The luma border takes two reads: words 2x + 1 of memories 0 and 1 for
  // rows 14 and 15, then the same words of x+1 and x-1 for the corners. The
  // chroma border takes three reads of word 2x + 1 of memory 2 (row 7 of Cb
  // and Cr) for x, x-1 and x+1. Data returns two cycles after the grant.
  logic       border_chroma;   // the chroma sequence is running or done
  logic       border_busy;
  logic       luma_held;       // luma border rows held
  logic       chroma_held;     // chroma border row held
  logic [1:0] border_issue;
  logic [1:0] border_count;
  logic       border_finish;
  logic       rb_flight_valid [2];
  logic [1:0] rb_flight_read [2];
  logic       rb_arrive;
  logic [1:0] rb_arrived;
  logic [7:0] x_left;
  logic [7:0] x_right;
  logic       chroma_begin;

  assign x_left       = x_here - 8'd2;
  assign x_right      = x_here + 8'd2;
  assign border_count = border_chroma ? 2'd3 : 2'd2;
  assign chroma_begin = active && !border_busy && !border_chroma && row >= 5'd1 && row <= 5'd17;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      border_busy   <= !rst;
      border_chroma <= 1'b0;
      luma_held     <= 1'b0;
      chroma_held   <= 1'b0;
      border_issue  <= 2'd0;
    end else if (border_finish) begin
      border_busy <= 1'b0;
      luma_held   <= 1'b1;
      chroma_held <= border_chroma;
    end else if (chroma_begin) begin
      border_busy   <= 1'b1;
      border_chroma <= 1'b1;
      border_issue  <= 2'd0;
    end else if (rb_req && rb_grant) begin
      border_issue <= border_issue + 2'd1;
    end
  end

  assign rb_req        = border_busy && border_issue < border_count;
  assign border_finish = border_busy && border_issue == border_count && !rb_flight_valid[0] && !rb_flight_valid[1];
  assign top_done      = border_finish && border_chroma;

  always_comb begin
    rb_addr[0] = x_here + 8'd1;
    rb_addr[1] = x_here + 8'd1;
    rb_addr[2] = x_here + 8'd1;
    if (!border_chroma) begin
      rb_select = 3'b011;
      if (border_issue != 2'd0) begin
        rb_addr[0] = x_right + 8'd1;
        rb_addr[1] = x_left + 8'd1;
      end
    end else begin
      rb_select = 3'b100;
      if (border_issue == 2'd1) begin
        rb_addr[2] = x_left + 8'd1;
      end else if (border_issue == 2'd2) begin
        rb_addr[2] = x_right + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      rb_flight_valid[0] <= 1'b0;
      rb_flight_valid[1] <= 1'b0;
    end else begin
      rb_flight_valid[0] <= rb_req && rb_grant;
      rb_flight_valid[1] <= rb_flight_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    rb_flight_read[0] <= border_issue;
    rb_flight_read[1] <= rb_flight_read[0];
  end

  assign rb_arrive  = rb_flight_valid[1];
  assign rb_arrived = rb_flight_read[1];

  // WORD, RIGHT AND BORDER REGISTERS
  // The luma border rows arrive before word 1 is read, so row -1 waits in
  // word register 1 and row -2 in the border register.
  logic [255:0]     word_reg  [2];
  logic [63:0]      right_reg [2];
  logic [19:0][7:0] border;
  logic [4:0]       arrived;

  assign arrived = flight_read[1];

  always_ff @(posedge clk) begin
    if (flight_valid[1] && arrived < 5'd16 && !arrived[0]) begin
      word_reg[arrived[1]] <= mbb_rdata;
    end
    if (flight_valid[1] && arrived >= 5'd16 && (arrived <= 5'd17 || arrived >= 5'd22)) begin
      word_reg[arrived[0]] <= mbb_rdata;
    end
    if (rb_arrive && !border_chroma && rb_arrived == 2'd0) begin
      for (int k = 0; k < 8; k++) begin
        word_reg[1][8 * (2 + k) +: 8]  <= rb_rdata[0][64 + 8 * k +: 8];
        word_reg[1][8 * (10 + k) +: 8] <= rb_rdata[1][64 + 8 * k +: 8];
      end
    end
    if (rb_arrive && !border_chroma && rb_arrived == 2'd1) begin
      word_reg[1][7:0]     <= rb_rdata[1][119:112];
      word_reg[1][15:8]    <= rb_rdata[1][127:120];
      word_reg[1][151:144] <= rb_rdata[0][71:64];
      word_reg[1][159:152] <= rb_rdata[0][79:72];
    end
  end

  // Constant indices only: Yosys read a variable element with a variable part-select here as a different register.
  for (genvar word = 0; word < 2; word++) begin : g_right
    always_ff @(posedge clk) begin
      if (flight_valid[1] && arrived < 5'd16 && arrived[0] && arrived[1] == 1'(word)) begin
        right_reg[word][31:0] <= {mbb_rdata[143:128], mbb_rdata[15:0]};
      end
      if (flight_valid[1] && arrived >= 5'd18 && arrived <= 5'd21 && arrived[0] == 1'(word) && !arrived[2]) begin
        right_reg[word][31:0] <= {mbb_rdata[199:192], mbb_rdata[135:128], mbb_rdata[71:64], mbb_rdata[7:0]};
      end
      if (flight_valid[1] && arrived >= 5'd18 && arrived <= 5'd21 && arrived[0] == 1'(word) && arrived[2]) begin
        right_reg[word][63:32] <= {mbb_rdata[199:192], mbb_rdata[135:128], mbb_rdata[71:64], mbb_rdata[7:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rb_arrive && !border_chroma && rb_arrived == 2'd0) begin
      for (int k = 0; k < 8; k++) begin
        border[2 + k]  <= rb_rdata[0][8 * k +: 8];
        border[10 + k] <= rb_rdata[1][8 * k +: 8];
      end
    end
    if (rb_arrive && !border_chroma && rb_arrived == 2'd1) begin
      border[0]  <= rb_rdata[1][55:48];
      border[1]  <= rb_rdata[1][63:56];
      border[18] <= rb_rdata[0][7:0];
      border[19] <= rb_rdata[0][15:8];
    end
    if (rb_arrive && border_chroma && rb_arrived == 2'd0) begin
      for (int k = 0; k < 8; k++) begin
        border[1 + k]  <= rb_rdata[2][8 * k +: 8];
        border[11 + k] <= rb_rdata[2][64 + 8 * k +: 8];
      end
    end
    if (rb_arrive && border_chroma && rb_arrived == 2'd1) begin
      border[0]  <= rb_rdata[2][63:56];
      border[10] <= rb_rdata[2][127:120];
    end
    if (rb_arrive && border_chroma && rb_arrived == 2'd2) begin
      border[9]  <= rb_rdata[2][7:0];
      border[19] <= rb_rdata[2][71:64];
    end
  end

  // ROW SELECTION
  logic              luma_border;
  logic              chroma_border;
  logic              luma_top;        // luma border from the row buffer
  logic              chroma_top;      // chroma border from the row buffer
  logic              luma_body;
  logic              chroma_body;
  logic              row_ready;
  logic [3:0]        luma_row;
  logic              luma_word;
  logic              luma_half;
  logic [2:0]        chroma_row;
  logic [1:0]        chroma_quarter;

  assign luma_border    = row <= 5'd1;
  assign luma_body      = row >= 5'd2 && row <= 5'd17;
  assign chroma_border  = row == 5'd18;
  assign chroma_body    = row >= 5'd19;
  assign luma_top       = luma_border && top_on;
  assign chroma_top     = chroma_border && top_on;
  assign luma_row       = luma_border ? 4'd0 : 4'(row - 5'd2);
  assign luma_word      = luma_row[1];
  assign luma_half      = luma_row[0];
  assign chroma_row     = chroma_border ? 3'd0 : 3'(row - 5'd19);
  assign chroma_quarter = chroma_row[1:0];

  always_comb begin
    if (luma_border) begin
      row_ready = luma_held && (top_on || reads_done >= 5'd2);
    end else if (luma_body) begin
      row_ready = reads_done >= 5'({luma_row[3:1], 1'b0}) + 5'd2;
    end else if (chroma_border) begin
      row_ready = chroma_held && (top_on || reads_done >= 5'd20);
    end else if (row <= 5'd22) begin
      row_ready = reads_done >= 5'd20;
    end else begin
      row_ready = reads_done >= 5'd24;
    end
  end

  assign load_row = active && out_free && row_ready;

  // SAVED BORDERS
  logic [7:0] left_luma   [16][2];
  logic [7:0] left_cb     [8];
  logic [7:0] left_cr     [8];
  logic [7:0] corner_luma [2][2];
  logic [7:0] corner_cb;
  logic [7:0] corner_cr;

  // ROW ASSEMBLY
  logic [19:0][7:0] raw_border;
  logic [15:0][7:0] top_samples;
  logic [15:0][7:0] luma_samples;
  logic [15:0]      luma_right;
  logic [7:0][7:0]  cb_samples;
  logic [7:0][7:0]  cr_samples;
  logic [7:0]       cb_right;
  logic [7:0]       cr_right;
  logic [19:0][7:0] next_out;

  assign raw_border   = row[0] ? word_reg[1][159:0] : border;
  assign luma_samples = word_reg[luma_word][128 * luma_half +: 128];
  assign luma_right   = right_reg[luma_word][16 * luma_half +: 16];
  assign top_samples  = top_on ? raw_border[17:2] : word_reg[0][127:0];

  always_comb begin
    if (chroma_top) begin
      cb_samples = border[8:1];
      cr_samples = border[18:11];
      cb_right   = top_right_on ? border[9] : cb_samples[7];
      cr_right   = top_right_on ? border[19] : cr_samples[7];
    end else begin
      cb_samples = word_reg[0][64 * chroma_quarter +: 64];
      cr_samples = word_reg[1][64 * chroma_quarter +: 64];
      cb_right   = right_on ? right_reg[0][8 * chroma_row +: 8] : cb_samples[7];
      cr_right   = right_on ? right_reg[1][8 * chroma_row +: 8] : cr_samples[7];
    end
  end

  always_comb begin
    next_out = '0;
    if (luma_top) begin
      next_out[17:2] = top_samples;
      if (!top_left_on) begin
        next_out[0] = top_samples[0];
        next_out[1] = top_samples[0];
      end else if (corner_saved) begin
        next_out[0] = corner_luma[row[0]][0];
        next_out[1] = corner_luma[row[0]][1];
      end else begin
        next_out[1:0] = raw_border[1:0];
      end
      if (!top_right_on) begin
        next_out[18] = top_samples[15];
        next_out[19] = top_samples[15];
      end else begin
        next_out[19:18] = raw_border[19:18];
      end
    end else if (luma_border || luma_body) begin
      next_out[17:2] = luma_samples;
      next_out[0]    = left_on ? left_luma[luma_row][0] : luma_samples[0];
      next_out[1]    = left_on ? left_luma[luma_row][1] : luma_samples[0];
      next_out[18]   = right_on ? luma_right[7:0] : luma_samples[15];
      next_out[19]   = right_on ? luma_right[15:8] : luma_samples[15];
    end else begin
      next_out[8:1]   = cb_samples;
      next_out[18:11] = cr_samples;
      next_out[9]     = cb_right;
      next_out[19]    = cr_right;
      if (chroma_top && !top_left_on) begin
        next_out[0]  = cb_samples[0];
        next_out[10] = cr_samples[0];
      end else if (chroma_top && corner_saved) begin
        next_out[0]  = corner_cb;
        next_out[10] = corner_cr;
      end else if (chroma_top) begin
        next_out[0]  = border[0];
        next_out[10] = border[10];
      end else begin
        next_out[0]  = left_on ? left_cb[chroma_row] : cb_samples[0];
        next_out[10] = left_on ? left_cr[chroma_row] : cr_samples[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_row && luma_border) begin
      corner_luma[row[0]][0] <= top_samples[14];
      corner_luma[row[0]][1] <= top_samples[15];
    end
    if (load_row && luma_body) begin
      left_luma[luma_row][0] <= luma_samples[14];
      left_luma[luma_row][1] <= luma_samples[15];
    end
    if (load_row && chroma_border) begin
      corner_cb <= cb_samples[7];
      corner_cr <= cr_samples[7];
    end
    if (load_row && chroma_body) begin
      left_cb[chroma_row] <= cb_samples[7];
      left_cr[chroma_row] <= cr_samples[7];
    end
  end

  // OUTPUT REGISTER
  logic [19:0][7:0] out_samples;

  assign win_data = out_samples;

  always_ff @(posedge clk) begin
    if (load_row) begin
      out_samples <= next_out;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      win_first <= 1'b0;
      repeats   <= 2'd0;
    end else if (load_row) begin
      win_valid <= 1'b1;
      win_first <= row == 5'd0;
      if (row == 5'd17) begin
        repeats <= 2'd2;
      end else if (row == 5'(LAST_ROW)) begin
        repeats <= 2'd1;
      end else begin
        repeats <= 2'd0;
      end
    end else if (win_valid && win_ready && repeats != 2'd0) begin
      win_first <= 1'b0;
      repeats   <= repeats - 2'd1;
    end else if (win_ready) begin
      win_valid <= 1'b0;
      win_first <= 1'b0;
    end
  end

endmodule
