// Deblocking filter unit: macroblock and row buffers, filter engine, row-buffer transfer and window reader.
module ilp_dbf (
  input  logic         clk,
  input  logic         rst,

  // MACROBLOCKS FROM THE INTAKE
  input  logic         mb_header_valid,
  input  logic [63:0]  mb_header,
  input  logic [7:0]   mb_width,
  input  logic [7:0]   mb_height,
  input  logic [3:0]   mb_crop_bottom,
  input  logic         mb_deblock_en,
  input  logic         mb_crop_en,
  output logic         mb_slot_free,
  input  logic         mb_word_valid,
  input  logic [3:0]   mb_word_index,
  input  logic [255:0] mb_word_data,
  output logic         mb_word_ready,

  // WINDOW STREAM
  output logic         win_valid,
  input  logic         win_ready,
  output logic         win_first,
  output logic [159:0] win_data,
  output logic [7:0]   win_mb_x,
  output logic [7:0]   win_mb_y,
  output logic [7:0]   win_pic_num,
  output logic [7:0]   win_height,
  output logic [3:0]   win_crop_bottom,
  output logic         win_crop_en,

  // MACROBLOCK BUFFER ACCESS COUNTS
  output logic         mbb_intake_access,
  output logic         mbb_filter_access,
  output logic         mbb_xfer_access,
  output logic         mbb_window_access
);

  // The macroblock buffer holds five slots of 12 words: luma words 0 to 7
  // (rows 2w and 2w + 1), Cb words 8 and 9 and Cr words 10 and 11 (four
  // rows each). Slots are filled, filtered, read and released in order.
  localparam int SLOTS = 5;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    next_slot = slot == 3'(SLOTS - 1) ? 3'd0 : slot + 3'd1;
  endfunction

  // SLOT DESCRIPTORS
  logic [63:0] slot_header     [SLOTS];
  logic [7:0]  slot_width      [SLOTS];
  logic [7:0]  slot_height     [SLOTS];
  logic [3:0]  slot_crop_bottom[SLOTS];
  logic        slot_deblock_en [SLOTS];
  logic        slot_crop_en    [SLOTS];

  // SLOT STATE
  logic [SLOTS-1:0] slot_full;       // all 12 words written
  logic [SLOTS-1:0] slot_taken;      // vertical pass started
  logic [SLOTS-1:0] slot_drained;    // final samples back in the buffer
  logic [SLOTS-1:0] slot_top_read;   // window has read row-buffer slot x
  logic [SLOTS-1:0] slot_window;     // window done
  logic [SLOTS-1:0] slot_moved;      // bottom rows in the row buffer

  logic [2:0] intake_slot;
  logic [2:0] filter_slot;           // next macroblock for the filter
  logic [2:0] window_slot;
  logic [2:0] move_slot;
  logic [2:0] release_slot;

  // MACROBLOCK BUFFER PORT
  logic         mbb_ce;
  logic         mbb_we;
  logic [5:0]   mbb_addr;
  logic [255:0] mbb_wdata;
  logic [255:0] mbb_rdata;

  ilp_ram_64x256 u_mbb (
    .clk   (clk),
    .ce    (mbb_ce),
    .we    (mbb_we),
    .addr  (mbb_addr),
    .wdata (mbb_wdata),
    .rdata (mbb_rdata)
  );

  // ROW BUFFER
  // Slot x holds six words: in memory 0, luma rows 12-13 and 14-15 of
  // columns 0 to 7 at 2x and 2x + 1; in memory 1 the same for columns 8 to
  // 15; in memory 2, row 6 at 2x and row 7 at 2x + 1, Cb in bits 63:0 and
  // Cr in bits 127:64. Luma words have the upper row in bits 127:64.
  logic [2:0]        rb_ce;
  logic [2:0]        rb_we;
  logic [2:0][7:0]   rb_addr;
  logic [2:0][127:0] rb_wdata;
  logic [2:0][127:0] rb_rdata;

  for (genvar m = 0; m < 3; m++) begin : g_row
    ilp_ram_256x128 u_row (
      .clk   (clk),
      .ce    (rb_ce[m]),
      .we    (rb_we[m]),
      .addr  (rb_addr[m]),
      .wdata (rb_wdata[m]),
      .rdata (rb_rdata[m])
    );
  end

  // CLIENT REQUESTS
  logic         filter_mbb_req;
  logic         filter_mbb_write;
  logic [5:0]   filter_mbb_addr;
  logic [255:0] filter_mbb_wdata;
  logic         filter_rb_req;
  logic         filter_rb_write;
  logic [7:0]   filter_rb_addr;
  logic [2:0][127:0] filter_rb_wdata;

  logic         move_mbb_req;
  logic [5:0]   move_mbb_addr;
  logic         move_rb_req;
  logic [2:0]   move_rb_select;
  logic [7:0]   move_rb_addr;

  logic         window_mbb_req;
  logic [5:0]   window_mbb_addr;
  logic         window_rb_req;
  logic [2:0]   window_rb_select;
  logic [2:0][7:0] window_rb_addr;

  logic         intake_mbb_req;
  logic [5:0]   intake_mbb_addr;

  // MACROBLOCK BUFFER ARBITER
  // The window reader feeds the upsampler a row every three cycles and has
  // little buffering, so it goes first. The filter holds its pass while it
  // waits.
  logic grant_filter;
  logic grant_move;
  logic grant_window;
  logic grant_intake;

  assign grant_window = window_mbb_req;
  assign grant_move   = move_mbb_req && !window_mbb_req;
  assign grant_filter = filter_mbb_req && !window_mbb_req && !move_mbb_req;
  assign grant_intake = intake_mbb_req && !window_mbb_req && !move_mbb_req && !filter_mbb_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      mbb_ce            <= 1'b0;
      mbb_we            <= 1'b0;
      mbb_filter_access <= 1'b0;
      mbb_xfer_access   <= 1'b0;
      mbb_window_access <= 1'b0;
      mbb_intake_access <= 1'b0;
    end else begin
      mbb_ce            <= grant_filter || grant_move || grant_window || grant_intake;
      mbb_we            <= (grant_filter && filter_mbb_write) || grant_intake;
      mbb_filter_access <= grant_filter;
      mbb_xfer_access   <= grant_move;
      mbb_window_access <= grant_window;
      mbb_intake_access <= grant_intake;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_window) begin
      mbb_addr <= window_mbb_addr;
    end else if (grant_move) begin
      mbb_addr <= move_mbb_addr;
    end else if (grant_filter) begin
      mbb_addr <= filter_mbb_addr;
    end else if (grant_intake) begin
      mbb_addr <= intake_mbb_addr;
    end
    if (grant_filter && filter_mbb_write) begin
      mbb_wdata <= filter_mbb_wdata;
    end else if (grant_intake) begin
      mbb_wdata <= mb_word_data;
    end
  end

  assign mb_word_ready = grant_intake;

  // ROW BUFFER ARBITER
  logic       rb_grant_filter;
  logic       rb_grant_move;
  logic       rb_grant_window;
  logic       rb_from_move;
  logic [255:0] move_word;
  logic       move_chroma_row;

  assign rb_grant_filter = filter_rb_req;
  assign rb_grant_move   = move_rb_req && !filter_rb_req;
  assign rb_grant_window = window_rb_req && !filter_rb_req && !move_rb_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_ce <= 3'b000;
      rb_we <= 3'b000;
    end else if (rb_grant_filter) begin
      rb_ce <= 3'b111;
      rb_we <= {3{filter_rb_write}};
    end else if (rb_grant_move) begin
      rb_ce <= move_rb_select;
      rb_we <= move_rb_select;
    end else if (rb_grant_window) begin
      rb_ce <= window_rb_select;
      rb_we <= 3'b000;
    end else begin
      rb_ce <= 3'b000;
      rb_we <= 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_grant_filter) begin
      rb_addr      <= {3{filter_rb_addr}};
      rb_from_move <= 1'b0;
    end else if (rb_grant_move) begin
      rb_addr      <= {3{move_rb_addr}};
      rb_from_move <= 1'b1;
    end else if (rb_grant_window) begin
      rb_addr      <= window_rb_addr;
    end
  end

  // Write data comes from the client's registers, which hold it through the
  // cycle after the grant.
  assign rb_wdata[0] = rb_from_move ? {move_word[191:128], move_word[63:0]}   : filter_rb_wdata[0];
  assign rb_wdata[1] = rb_from_move ? {move_word[255:192], move_word[127:64]} : filter_rb_wdata[1];
  assign rb_wdata[2] = !rb_from_move ? filter_rb_wdata[2]
                     : move_chroma_row ? {move_word[255:192], move_word[127:64]} : {move_word[191:128], move_word[63:0]};

  // INTAKE WRITES
  logic intake_last;

  assign intake_mbb_req  = mb_word_valid;
  assign intake_mbb_addr = 6'(intake_slot) * 6'd12 + 6'(mb_word_index);
  assign intake_last     = grant_intake && mb_word_index == 4'd11;
  assign mb_slot_free    = !slot_full[intake_slot];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (mb_header_valid && intake_slot == 3'(s)) begin
        slot_header[s]      <= mb_header;
        slot_width[s]       <= mb_width;
        slot_height[s]      <= mb_height;
        slot_crop_bottom[s] <= mb_crop_bottom;
        slot_deblock_en[s]  <= mb_deblock_en;
        slot_crop_en[s]     <= mb_crop_en;
      end
    end
  end

  // FILTER SCHEDULE
  // The array holds nothing, the vertical pass output of array_slot, or its
  // final samples. Final samples leave during the next macroblock's vertical
  // pass, or alone when no right neighbour will follow.
  localparam logic [1:0] ARRAY_EMPTY = 2'd0;
  localparam logic [1:0] ARRAY_VPASS = 2'd1;
  localparam logic [1:0] ARRAY_FINAL = 2'd2;

  logic [1:0]  array_state;
  logic        start_new_q;
  logic [2:0]  array_slot;
  logic [2:0]  leaving_slot;
  logic        leaving;
  logic        filter_busy;
  logic        filter_v_done;
  logic        filter_h_done;
  logic        start_v;
  logic        start_new;
  logic        start_h;
  logic        load_top;
  logic        filter_top_ready;
  logic        next_ready;
  logic        right_follows;
  logic        top_needed;
  logic        top_filtered;
  logic        rows_above_ready;
  logic [23:0] array_position;   // picture number, row and column
  logic [63:25] array_fields;   // QPs, offsets and flags
  logic [15:0] move_row;       // picture number and row of the next transfer
  logic [6:0]  move_x;

  assign array_position = slot_header[array_slot][23:0];
  assign array_fields   = slot_header[array_slot][63:25];
  assign move_row      = slot_header[move_slot][23:8];
  assign move_x        = slot_header[move_slot][6:0];
  assign next_ready    = slot_full[filter_slot] && !slot_taken[filter_slot];
  assign right_follows = array_fields[61] && array_position[7:0] != slot_width[array_slot] - 8'd1;
  assign top_needed    = array_fields[60] || array_fields[62] || array_fields[63];
  assign top_filtered  = array_fields[58] && array_fields[60] && !array_fields[56] && slot_deblock_en[array_slot];

  // The row-buffer slots of the row above are complete once every older
  // macroblock of another row has been transferred.
  assign rows_above_ready = !top_needed || move_slot == array_slot
                         || move_row == array_position[23:8];

  always_comb begin
    start_v   = 1'b0;
    start_new = 1'b0;
    start_h   = 1'b0;
    if (!filter_busy && !filter_v_done && !filter_h_done) begin
      case (array_state)
        ARRAY_EMPTY: begin
          start_v   = next_ready;
          start_new = next_ready;
        end
        ARRAY_VPASS: begin
          start_h = rows_above_ready;
        end
        default: begin
          start_v   = next_ready || !right_follows;
          start_new = next_ready;
        end
      endcase
    end
  end

  // Top rows are fetched during the vertical pass once the row above is
  // complete in the row buffer.
  logic h_started;

  assign load_top = top_filtered && rows_above_ready && !filter_top_ready && !h_started
                 && ((array_state != ARRAY_VPASS && filter_busy && start_new_q) || array_state == ARRAY_VPASS);

  always_ff @(posedge clk) begin
    if (rst || filter_h_done) begin
      h_started <= 1'b0;
    end else if (start_h) begin
      h_started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      array_state <= ARRAY_EMPTY;
      array_slot  <= 3'd0;
      filter_slot <= 3'd0;
      leaving     <= 1'b0;
    end else begin
      if (start_v) begin
        leaving      <= array_state == ARRAY_FINAL;
        leaving_slot <= array_slot;
      end
      if (start_v && start_new) begin
        array_slot  <= filter_slot;
        filter_slot <= next_slot(filter_slot);
      end
      if (filter_v_done) begin
        array_state <= start_new_q ? ARRAY_VPASS : ARRAY_EMPTY;
      end
      if (filter_h_done) begin
        array_state <= ARRAY_FINAL;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_v) begin
      start_new_q <= start_new;
    end
  end

  ilp_dbf_filter u_filter (
    .clk        (clk),
    .rst        (rst),
    .start_v    (start_v),
    .start_new  (start_new),
    .new_slot   (filter_slot),
    .start_exit (array_state == ARRAY_FINAL),
    .exit_slot  (array_slot),
    .start_h    (start_h),
    .load_top   (load_top),
    .top_on     (top_filtered),
    .mb_x       (array_position[6:0]),
    .header     (array_fields[60:25]),
    .deblock_en (slot_deblock_en[array_slot]),
    .busy       (filter_busy),
    .top_ready  (filter_top_ready),
    .v_done     (filter_v_done),
    .h_done     (filter_h_done),
    .mbb_req    (filter_mbb_req),
    .mbb_grant  (grant_filter),
    .mbb_write  (filter_mbb_write),
    .mbb_addr   (filter_mbb_addr),
    .mbb_wdata  (filter_mbb_wdata),
    .mbb_rdata  (mbb_rdata),
    .rb_req     (filter_rb_req),
    .rb_write   (filter_rb_write),
    .rb_addr    (filter_rb_addr),
    .rb_wdata   (filter_rb_wdata),
    .rb_rdata   (rb_rdata)
  );

  // WINDOW SCHEDULE
  // Window x waits for macroblock x+1 to be final in the buffer when that
  // macroblock is its right neighbour and follows next.
  logic [23:0] window_position;  // picture number, row and column
  logic [63:59] window_flags;    // availability flags
  logic [23:0] neighbour_header;
  logic [2:0]  neighbour_slot;
  logic        neighbour_present;
  logic        neighbour_right;
  logic        window_wants_right;
  logic        window_start;
  logic        window_busy;
  logic        window_top_done;
  logic        window_done;

  assign window_position    = slot_header[window_slot][23:0];
  assign window_flags       = slot_header[window_slot][63:59];
  assign neighbour_slot     = next_slot(window_slot);
  assign neighbour_header   = slot_header[neighbour_slot][23:0];
  assign neighbour_present  = slot_full[neighbour_slot] && neighbour_slot != release_slot;
  assign neighbour_right    = neighbour_header[7:0] == window_position[7:0] + 8'd1
                           && neighbour_header[23:8] == window_position[23:8];
  assign window_wants_right = window_flags[61] && window_position[7:0] != slot_width[window_slot] - 8'd1;

  assign window_start = !window_busy && !window_done && slot_full[window_slot] && slot_drained[window_slot]
                     && !slot_window[window_slot]
                     && (!window_wants_right || (neighbour_present && (!neighbour_right || slot_drained[neighbour_slot])));

  ilp_window u_window (
    .clk             (clk),
    .rst             (rst),
    .start           (window_start),
    .slot            (window_slot),
    .next_slot       (neighbour_slot),
    .use_right       (window_wants_right && neighbour_right),
    .mb_x            (window_position[7:0]),
    .mb_y            (window_position[15:8]),
    .pic_num         (window_position[23:16]),
    .avail_left      (window_flags[59]),
    .avail_top       (window_flags[60]),
    .avail_top_left  (window_flags[62]),
    .avail_top_right (window_flags[63]),
    .height          (slot_height[window_slot]),
    .crop_bottom     (slot_crop_bottom[window_slot]),
    .crop_en         (slot_crop_en[window_slot]),
    .busy            (window_busy),
    .top_done        (window_top_done),
    .done            (window_done),
    .mbb_req         (window_mbb_req),
    .mbb_addr        (window_mbb_addr),
    .mbb_grant       (grant_window),
    .mbb_rdata       (mbb_rdata),
    .rb_req          (window_rb_req),
    .rb_select       (window_rb_select),
    .rb_addr         (window_rb_addr),
    .rb_grant        (rb_grant_window),
    .rb_rdata        (rb_rdata),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_first       (win_first),
    .win_data        (win_data),
    .win_mb_x        (win_mb_x),
    .win_mb_y        (win_mb_y),
    .win_pic_num     (win_pic_num),
    .win_height      (win_height),
    .win_crop_bottom (win_crop_bottom),
    .win_crop_en     (win_crop_en)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      window_slot <= 3'd0;
    end else if (window_done) begin
      window_slot <= next_slot(window_slot);
    end
  end

  // ROW-BUFFER TRANSFER
  // Luma words 6 and 7 and the second Cb and Cr words are read, and their
  // bottom rows written to slot x, after the window has read that slot. The
  // rows 6 and 7 of Cb and Cr are gathered in one register before two writes.
  logic       move_busy;
  logic [1:0] move_word_index;   // words 6, 7, 9 and 11
  logic [1:0] move_phase;        // read, two waits, write
  logic       move_second;       // second chroma write
  logic       move_start;
  logic       move_finish;

  localparam logic [1:0] MOVE_READ  = 2'd0;
  localparam logic [1:0] MOVE_DATA  = 2'd2;
  localparam logic [1:0] MOVE_WRITE = 2'd3;

  assign move_start = !move_busy && slot_full[move_slot] && slot_drained[move_slot] && slot_top_read[move_slot]
                   && !slot_moved[move_slot];

  assign move_mbb_req   = move_busy && move_phase == MOVE_READ;
  assign move_mbb_addr  = 6'(move_slot) * 6'd12 + (move_word_index[1] ? {4'd2, move_word_index[0], 1'b1} : {5'd3, move_word_index[0]});
  assign move_rb_req    = move_busy && move_phase == MOVE_WRITE;
  assign move_rb_select = move_word_index[1] ? 3'b100 : 3'b011;
  assign move_rb_addr   = {move_x, move_word_index[1] ? move_second : move_word_index[0]};
  assign move_finish    = move_rb_req && rb_grant_move && move_word_index == 2'd3 && move_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      move_busy       <= 1'b0;
      move_phase      <= MOVE_READ;
      move_word_index <= 2'd0;
      move_second     <= 1'b0;
      move_slot       <= 3'd0;
    end else if (move_start) begin
      move_busy       <= 1'b1;
      move_phase      <= MOVE_READ;
      move_word_index <= 2'd0;
      move_second     <= 1'b0;
    end else if (move_busy) begin
      if (move_phase == MOVE_READ && grant_move) begin
        move_phase <= 2'd1;
      end else if (move_phase == 2'd1) begin
        move_phase <= MOVE_DATA;
      end else if (move_phase == MOVE_DATA) begin
        move_phase      <= move_word_index == 2'd2 ? MOVE_READ : MOVE_WRITE;
        move_word_index <= move_word_index == 2'd2 ? 2'd3 : move_word_index;
      end else if (move_phase == MOVE_WRITE && rb_grant_move) begin
        if (move_word_index == 2'd3 && !move_second) begin
          move_second <= 1'b1;
        end else begin
          move_phase      <= MOVE_READ;
          move_word_index <= move_word_index + 2'd1;
        end
        if (move_finish) begin
          move_busy <= 1'b0;
          move_slot <= next_slot(move_slot);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_busy && move_phase == MOVE_DATA && !move_word_index[1]) begin
      move_word <= mbb_rdata;
    end
    if (move_busy && move_phase == MOVE_DATA && move_word_index == 2'd2) begin
      move_word[127:0] <= mbb_rdata[255:128];
    end
    if (move_busy && move_phase == MOVE_DATA && move_word_index == 2'd3) begin
      move_word[255:128] <= mbb_rdata[255:128];
    end
    if (rb_grant_move) begin
      move_chroma_row <= move_second;
    end
  end

  // SLOT STATE UPDATE
  logic release_now;

  assign release_now = slot_full[release_slot] && slot_window[release_slot] && slot_moved[release_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full     <= '0;
      slot_taken    <= '0;
      slot_drained  <= '0;
      slot_top_read <= '0;
      slot_window   <= '0;
      slot_moved    <= '0;
      intake_slot   <= 3'd0;
      release_slot  <= 3'd0;
    end else begin
      if (intake_last) begin
        slot_full[intake_slot] <= 1'b1;
        intake_slot            <= next_slot(intake_slot);
      end
      if (start_v && start_new) begin
        slot_taken[filter_slot] <= 1'b1;
      end
      if (filter_v_done && leaving) begin
        slot_drained[leaving_slot] <= 1'b1;
      end
      if (window_top_done) begin
        slot_top_read[window_slot] <= 1'b1;
      end
      if (window_done) begin
        slot_window[window_slot] <= 1'b1;
      end
      if (move_finish) begin
        slot_moved[move_slot] <= 1'b1;
      end
      if (release_now) begin
        slot_full[release_slot]     <= 1'b0;
        slot_taken[release_slot]    <= 1'b0;
        slot_drained[release_slot]  <= 1'b0;
        slot_top_read[release_slot] <= 1'b0;
        slot_window[release_slot]   <= 1'b0;
        slot_moved[release_slot]    <= 1'b0;
        release_slot                <= next_slot(release_slot);
      end
    end
  end

endmodule
