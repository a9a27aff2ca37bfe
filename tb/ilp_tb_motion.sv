module ilp_tb_motion (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        bmv_valid,
  input  logic        bmv_ready,
  output logic        bmv_first,
  output logic [63:0] bmv_data,
  output logic        mreq_valid,
  input  logic        mreq_ready,
  output logic [31:0] mreq_data,
  input  logic        mrsp_valid,
  input  logic [63:0] mrsp_data,
  input  logic [7:0]  loaded_width,      // set the core holds, from the ring agent
  input  logic [7:0]  loaded_height,
  input  logic        commit_pending
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] STATUS_VALID     = 2'd0;
  localparam logic [1:0] STATUS_INTRA     = 2'd1;
  localparam logic [1:0] STATUS_UNWRITTEN = 2'd2;
  localparam logic [1:0] STATUS_LOST      = 2'd3;

  localparam logic [1:0] SLOT_EMPTY    = 2'd0;
  localparam logic [1:0] SLOT_LIVE     = 2'd1;
  localparam logic [1:0] SLOT_RELEASED = 2'd2;

  localparam int EARLY = 0;
  localparam int LATE  = 1;

  localparam int VISIBLE_AFTER  = 32;   // lookups see motion this many cycles after its last beat
  localparam int DRAIN_PER_WRITE = 40;  // four words that may each wait 8 cycles, after a write stops waiting

  localparam int MODE_IDLE   = 0;
  localparam int MODE_FOLLOW = 1;
  localparam int MODE_DIRECT = 2;

  localparam logic [1:0] DEMAND_NONE  = 2'd0;
  localparam logic [1:0] DEMAND_FOUND = 2'd1;   // valid or intra
  localparam logic [1:0] DEMAND_LOST  = 2'd2;

  initial begin
    bmv_valid = 1'b0;
    bmv_first = 1'b0;
    bmv_data = '0;
    mreq_valid = 1'b0;
    mreq_data = '0;
  end

  function automatic void fail(input string message);
    for (int m = 0; m < 2; m++)
      for (int s = 0; s < 2; s++)
        $display("motion model %s slot %0d: state %0d picture %0d row %0d written %h", m == 0 ? "early" : "late", s,
                 slot_state[m][s], slot_picture[m][s], slot_row[m][s], slot_written[m][s][15:0]);
    $display("ERROR motion: %s (time %0t)", message, $time);
    $display("BENCH FAIL");
    $finish;
  endfunction

  logic [31:0] random_state = 32'hbb67ae85;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ROW PLAN AND BMV SOURCE
  typedef struct packed {
    logic [7:0]  picture;
    logic [7:0]  row;
    logic [7:0]  width;
    logic [7:0]  height;
    logic [15:0] done;          // macroblocks the late model has written
    logic        abandoned;     // lost to a core reset
  } row_t;

  typedef struct packed {
    logic [7:0]   picture;
    logic [7:0]   row;
    logic [7:0]   column;
    logic         picture_start;
    logic [511:0] entries;
  } macroblock_t;

  row_t        plan [$];
  int          plan_index [logic [15:0]];    // {picture, row} to its place in the plan
  macroblock_t send_queue [$];
  int          send_beat = 0;
  logic        source_gaps = 1'b0;
  logic        continuous = 1'b0;
  logic        hold_picture_start = 1'b0;   // no new motion picture while a commit is in flight
  logic [7:0]  next_picture = 8'h00;
  int          next_row = 0;
  int          continuous_width = 1;
  int          continuous_height = 1;

  function automatic logic [31:0] make_entry(input logic intra);
    logic [31:0] value = next_random();
    logic [4:0]  reference;
    if (intra)
      reference = value[30] ? 5'h1f : 5'h10 | value[29:26];
    else
      reference = value[30:28] == 0 ? 5'h1f : {3'b000, value[27:26]};
    return {1'b0, reference, value[25:0]};
  endfunction

  // Quadrants are drawn so that every partition, and intra blocks, come up often.
  function automatic logic [127:0] make_quadrant();
    logic [31:0] entry [4];
    logic [2:0]  pattern = 3'(next_random() % 6);
    for (int i = 0; i < 4; i++)
      entry[i] = make_entry(pattern == 4);
    case (pattern)
      3'd0: begin entry[1] = entry[0]; entry[2] = entry[0]; entry[3] = entry[0]; end
      3'd1: begin entry[1] = entry[0]; entry[3] = entry[2]; end
      3'd2: begin entry[2] = entry[0]; entry[3] = entry[1]; end
      3'd4: begin entry[1] = entry[0]; entry[2] = entry[0]; end
      3'd5: begin entry[3] = entry[0]; entry[1] = entry[0] ^ 32'h0000_0001; end
      default: ;
    endcase
    return {entry[3], entry[2], entry[1], entry[0]};
  endfunction

  task automatic queue_row(input logic [7:0] picture, input int row, input int width, input int height);
    macroblock_t block;
    row_t        planned;
    planned = '{picture: picture, row: row[7:0], width: width[7:0], height: height[7:0], done: '0, abandoned: 1'b0};
    plan_index[{picture, row[7:0]}] = plan.size();
    plan.push_back(planned);
    for (int column = 0; column < width; column++) begin
      block.picture = picture;
      block.row = row[7:0];
      block.column = column[7:0];
      block.picture_start = row == 0 && column == 0;
      for (int quadrant = 0; quadrant < 4; quadrant++)
        block.entries[128 * quadrant +: 128] = make_quadrant();
      send_queue.push_back(block);
    end
  endtask

  // Pictures asked for are expanded row by row in the cycle process, which keeps this call small.
  typedef struct packed {
    logic [7:0] picture;
    logic [7:0] width;
    logic [7:0] height;
  } picture_request_t;

  picture_request_t picture_requests [$];
  int               expanded_rows = 0;

  task automatic queue_picture(input logic [7:0] picture, input int width, input int height);
    picture_requests.push_back('{picture: picture, width: width[7:0], height: height[7:0]});
  endtask

  // Motion from a case file, in the order of the file. Rows are planned as they appear.
  task automatic queue_file(input string path, output logic [7:0] last_picture);
    int          file;
    logic [64:0] beat;
    macroblock_t block;
    int          beat_index;
    row_t        planned;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    beat_index = -1;
    block = '0;
    last_picture = '0;
    while ($fscanf(file, "%h", beat) == 1) begin
      if (beat[64]) begin
        if (beat_index >= 0)
          fail($sformatf("%s has a macroblock of %0d beats", path, beat_index + 1));
        block = '0;
        block.column = beat[7:0];
        block.row = beat[15:8];
        block.picture = beat[23:16];
        block.picture_start = beat[24];
        last_picture = block.picture;
        beat_index = 0;
      end else begin
        if (beat_index < 0)
          fail($sformatf("%s has motion beats without a header", path));
        block.entries[64 * beat_index +: 64] = beat[63:0];
        beat_index++;
        if (beat_index == 8) begin
          if (!plan_index.exists({block.picture, block.row})) begin
            planned = '{picture: block.picture, row: block.row, width: 8'd0, height: loaded_height, done: '0,
                        abandoned: 1'b0};
            plan_index[{block.picture, block.row}] = plan.size();
            plan.push_back(planned);
          end
          plan[plan_index[{block.picture, block.row}]].width++;
          send_queue.push_back(block);
          beat_index = -1;
        end
      end
    end
    $fclose(file);
  endtask

  // Pictures follow one another for as long as continuous is set, sized by the loaded set.
  task automatic start_continuous(input logic [7:0] picture);
    next_picture = picture;
    next_row = 0;
    continuous = 1'b1;
  endtask

  function automatic logic source_idle();
    return picture_requests.size() == 0 && send_queue.size() == 0 && !bmv_valid;
  endfunction

  // Drops the macroblocks not yet begun. One already offered is finished, as the handshake demands.
  task automatic truncate_source();
    continuous = 1'b0;
    picture_requests.delete();
    expanded_rows = 0;
    while (send_queue.size() > ((send_beat > 0 || bmv_valid) ? 1 : 0))
      void'(send_queue.pop_back());
  endtask

  task automatic pause_picture_starts();
    hold_picture_start = 1'b1;
    @(posedge core_clk);
    while (bmv_valid && bmv_first && bmv_data[24])
      @(posedge core_clk);
  endtask

  // MODEL OF THE ROW SLOTS
  // The early model applies every write as soon as it may be seen, the late model as late as
  // the rules allow. A lookup may be answered from either, so a write in flight is seen or not.
  logic [1:0]   slot_state   [2][2];
  logic [7:0]   slot_picture [2][2];
  logic [7:0]   slot_row     [2][2];
  logic [255:0] slot_written [2][2];
  logic [7:0]   slot_width   [2][2];      // size of the picture that claimed the slot
  logic [7:0]   slot_height  [2][2];
  logic         first_known   [2];
  logic [7:0]   first_picture [2];
  logic [7:0]   latest_picture [2];
  logic [7:0]   model_width   [2];        // latest picture started, or the set after a reset
  logic [7:0]   model_height  [2];
  logic         previous_known   [2];
  logic [7:0]   previous_picture [2];
  logic [7:0]   previous_width   [2];
  logic [7:0]   previous_height  [2];

  logic [511:0] stored [logic [23:0]];      // motion by {picture, row, column}

  typedef struct packed {
    logic [7:0]  picture;
    logic [7:0]  row;
    logic [7:0]  column;
    logic        picture_start;
    logic [7:0]  width;          // set made active by a picture start
    logic [7:0]  height;
    logic [31:0] header_cycle;
    logic [31:0] last_cycle;
    logic        complete;
    logic        early_claimed;
    logic        late_delayed;
    logic        late_unblocked;
    logic [31:0] unblock_cycle;
  } write_t;

  write_t writes [$];
  int     early_queue [$];
  int     late_queue [$];
  int     incoming = -1;           // write receiving beats
  int     incoming_beats = 0;
  logic   discarding = 1'b1;       // intake drops bmv_ beats until a picture start
  logic   restarted = 1'b1;        // no picture accepted since the last core reset

  function automatic logic newer(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance = a - b;
    return distance >= 1 && distance <= 127;
  endfunction

  function automatic logic later(input logic [7:0] picture_a, input logic [7:0] row_a,
                                 input logic [7:0] picture_b, input logic [7:0] row_b);
    return newer(picture_a, picture_b) || (picture_a == picture_b && row_a > row_b);
  endfunction

  task automatic clear_models();
    for (int m = 0; m < 2; m++) begin
      for (int s = 0; s < 2; s++) begin
        slot_state[m][s] = SLOT_EMPTY;
        slot_picture[m][s] = '0;
        slot_row[m][s] = '0;
        slot_written[m][s] = '0;
        slot_width[m][s] = '0;
        slot_height[m][s] = '0;
      end
      first_known[m] = 1'b0;
      first_picture[m] = '0;
      latest_picture[m] = '0;
      model_width[m] = loaded_width;
      model_height[m] = loaded_height;
      previous_known[m] = 1'b0;
      previous_picture[m] = '0;
      previous_width[m] = '0;
      previous_height[m] = '0;
    end
    early_queue.delete();
    late_queue.delete();
    incoming = -1;
    discarding = 1'b1;
    restarted = 1'b1;
  endtask

  task automatic force_size(input int width, input int height);
    for (int m = 0; m < 2; m++) begin
      model_width[m] = width[7:0];
      model_height[m] = height[7:0];
    end
  endtask

  function automatic logic blocked(input int m, input write_t w);
    int s = int'(w.row[0]);
    return slot_state[m][s] == SLOT_LIVE && (slot_picture[m][s] != w.picture || slot_row[m][s] != w.row);
  endfunction

  // A slot claimed for the picture before the latest one takes that picture's size.
  function automatic logic names_previous(input int p, input logic [7:0] picture);
    return previous_known[p] && picture == previous_picture[p] && !(first_known[p] && picture == latest_picture[p]);
  endfunction

  function automatic void claim(input int m, input write_t w);
    int s = int'(w.row[0]);
    if (slot_state[m][s] != SLOT_LIVE) begin
      slot_state[m][s] = SLOT_LIVE;
      slot_picture[m][s] = w.picture;
      slot_row[m][s] = w.row;
      slot_written[m][s] = '0;
      slot_width[m][s] = names_previous(m, w.picture) ? previous_width[m] : model_width[m];
      slot_height[m][s] = names_previous(m, w.picture) ? previous_height[m] : model_height[m];
    end
  endfunction

  function automatic void mark_written(input int m, input write_t w);
    int s = int'(w.row[0]);
    if (slot_picture[m][s] == w.picture && slot_row[m][s] == w.row)
      slot_written[m][s][w.column] = 1'b1;
  endfunction

  function automatic void start_picture(input int m, input write_t w);
    previous_known[m] = first_known[m];
    previous_picture[m] = latest_picture[m];
    previous_width[m] = model_width[m];
    previous_height[m] = model_height[m];
    latest_picture[m] = w.picture;
    model_width[m] = w.width;
    model_height[m] = w.height;
    if (!first_known[m]) begin
      first_known[m] = 1'b1;
      first_picture[m] = w.picture;
    end
  endfunction

  function automatic void release_rows(input int m, input logic [7:0] picture, input logic [7:0] row);
    for (int s = 0; s < 2; s++)
      if (slot_state[m][s] == SLOT_LIVE && later(picture, row, slot_picture[m][s], slot_row[m][s]))
        slot_state[m][s] = SLOT_RELEASED;
  endfunction

  function automatic logic [1:0] partition_of(input logic [127:0] word);
    logic equal01 = word[30:0] == word[62:32];
    logic equal23 = word[94:64] == word[126:96];
    logic equal02 = word[30:0] == word[94:64];
    logic equal13 = word[62:32] == word[126:96];
    if (equal01 && equal23 && equal02)
      return 2'd0;
    if (equal01 && equal23)
      return 2'd1;
    if (equal02 && equal13)
      return 2'd2;
    return 2'd3;
  endfunction

  // The size a lookup is judged against: that of a slot holding the named picture (the row's own
  // slot first), else that of the previous picture when it is named, else the latest picture's.
  function automatic logic outside(input int p, input int m, input logic [7:0] picture, input logic [7:0] emb_x,
                                   input logic [7:0] emb_y);
    int         s = int'(emb_y[1]);
    logic [7:0] width = model_width[p];
    logic [7:0] height = model_height[p];
    if (slot_state[m][s] != SLOT_EMPTY && slot_picture[m][s] == picture) begin
      width = slot_width[m][s];
      height = slot_height[m][s];
    end else if (slot_state[m][1 - s] != SLOT_EMPTY && slot_picture[m][1 - s] == picture) begin
      width = slot_width[m][1 - s];
      height = slot_height[m][1 - s];
    end else if (names_previous(p, picture)) begin
      width = previous_width[p];
      height = previous_height[p];
    end
    return {1'b0, emb_x} >= {width, 1'b0} || {1'b0, emb_y} >= {height, 1'b0};
  endfunction

  // The picture state (latest sizes, first picture) and the slot state change at different
  // times, so a lookup may see either copy of each: p picks the picture state, m the slots.
  function automatic logic [1:0] lookup_status(input int p, input int m, input logic [7:0] picture, input logic [7:0] emb_x,
                                               input logic [7:0] emb_y);
    logic [7:0] row = emb_y >> 1;
    logic [7:0] column = emb_x >> 1;
    int         s = int'(row[0]);
    if (outside(p, m, picture, emb_x, emb_y))
      return STATUS_LOST;
    if (first_known[p] && newer(first_picture[p], picture))
      return STATUS_LOST;
    if (slot_state[m][s] == SLOT_LIVE && slot_picture[m][s] == picture && slot_row[m][s] == row)
      return slot_written[m][s][column] ? STATUS_VALID : STATUS_UNWRITTEN;
    if (slot_state[m][s] != SLOT_EMPTY) begin
      if (slot_picture[m][s] == picture && slot_row[m][s] == row)
        return STATUS_LOST;
      if (later(slot_picture[m][s], slot_row[m][s], picture, row))
        return STATUS_LOST;
    end
    return STATUS_UNWRITTEN;
  endfunction

  function automatic logic [63:0] expected_response(input int p, input int m, input logic [31:0] request);
    logic        kind = request[0];
    logic [7:0]  emb_x = request[8:1];
    logic [7:0]  emb_y = request[16:9];
    logic [1:0]  block = request[18:17];
    logic [7:0]  picture = request[26:19];
    logic [4:0]  tag = request[31:27];
    logic [1:0]  status;
    logic [34:0] fields = '0;
    logic [23:0] key;
    logic [127:0] word;
    logic [31:0] entry;
    if (kind)
      return {21'b0, 1'b1, tag, STATUS_VALID, 35'b0};
    status = lookup_status(p, m, picture, emb_x, emb_y);
    if (status == STATUS_VALID) begin
      key = {picture, emb_y >> 1, emb_x >> 1};
      if (!stored.exists(key))
        fail($sformatf("bench model has no motion for picture %0d row %0d column %0d", picture, emb_y >> 1, emb_x >> 1));
      word = stored[key][128 * {emb_y[0], emb_x[0]} +: 128];
      entry = word[32 * block +: 32];
      status = entry[30] ? STATUS_INTRA : STATUS_VALID;
      fields = {partition_of(word), entry[30:26], entry[25:14], 1'b0, entry[13:0], 1'b0};
    end
    return {21'b0, 1'b0, tag, status, fields};
  endfunction

  // REQUEST SOURCE
  int          request_mode = MODE_IDLE;
  logic        request_gaps = 1'b0;
  logic        top_only = 1'b0;        // lookups aimed at the top quadrants, so at one memory
  logic        bottom_only = 1'b0;     // the same for the bottom quadrants
  int          lag = 0;                // rows the compensator stays behind the rows written
  int          follow_row = 0;         // place in the plan of the row the compensator works on
  logic        need_advance = 1'b1;
  int          sweep_column = 0;
  logic [31:0] direct_queue [$];
  logic [1:0]  direct_demand [$];        // status that a direct request must get, beside the model's
  logic [1:0]  mreq_demand = DEMAND_NONE;
  logic [4:0]  next_tag = '0;

  function automatic logic [31:0] request_word(input logic kind, input int emb_x, input int emb_y, input int block,
                                                input logic [7:0] picture);
    logic [31:0] word = {next_tag, picture, block[1:0], emb_y[7:0], emb_x[7:0], kind};
    next_tag++;
    return word;
  endfunction

  function automatic logic row_finished(input int index);
    return plan[index].abandoned || plan[index].done >= 16'(plan[index].width);
  endfunction

  function automatic logic [31:0] follow_request();
    row_t current = plan[follow_row];
    int   width = int'(current.width);
    int   choice = int'(next_random() % 16);
    int   emb_x = int'(next_random() % (2 * width));
    int   emb_y = 2 * int'(current.row) + (top_only ? 0 : bottom_only ? 1 : int'(next_random() % 2));
    int   block = int'(next_random() % 4);
    row_t other;
    if (need_advance) begin
      need_advance = 1'b0;
      return request_word(1'b1, emb_x, emb_y, block, current.picture);
    end
    case (choice)
      0: return request_word(1'b1, emb_x, emb_y, block, current.picture);
      1: begin
        if (follow_row == 0)
          return request_word(1'b0, emb_x, emb_y, block, current.picture);
        other = plan[follow_row - 1];
        return request_word(1'b0, int'(next_random() % (2 * int'(other.width))), 2 * int'(other.row) + int'(next_random() % 2),
                            block, other.picture);
      end
      2: begin
        if (2 * width >= 256)
          return request_word(1'b0, emb_x, emb_y, block, current.picture);
        if (next_random() % 2 == 0)
          return request_word(1'b0, 2 * width, emb_y, block, current.picture);
        return request_word(1'b0, 2 * width + int'(next_random() % (256 - 2 * width)), emb_y, block, current.picture);
      end
      3: return request_word(1'b0, emb_x, int'(next_random() % (2 * int'(current.height))), block,
                             current.picture - 8'(1 + next_random() % 3));
      4, 5, 6, 7, 8, 9: begin
        // the sweep visits every column of the row in turn, so each written bit is looked at
        sweep_column = sweep_column + 1 >= width ? 0 : sweep_column + 1;
        return request_word(1'b0, 2 * sweep_column + int'(next_random() % 2), emb_y, block, current.picture);
      end
      default: return request_word(1'b0, emb_x, emb_y, block, current.picture);
    endcase
  endfunction

  task automatic push_lookup(input logic [7:0] picture, input int emb_x, input int emb_y, input int block);
    direct_queue.push_back(request_word(1'b0, emb_x, emb_y, block, picture));
    direct_demand.push_back(DEMAND_NONE);
  endtask

  task automatic push_stored_lookup(input logic [7:0] picture, input int emb_x, input int emb_y, input int block);
    direct_queue.push_back(request_word(1'b0, emb_x, emb_y, block, picture));
    direct_demand.push_back(DEMAND_FOUND);
  endtask

  task automatic push_lost_lookup(input logic [7:0] picture, input int emb_x, input int emb_y, input int block);
    direct_queue.push_back(request_word(1'b0, emb_x, emb_y, block, picture));
    direct_demand.push_back(DEMAND_LOST);
  endtask

  task automatic push_advance(input logic [7:0] picture, input int emb_y);
    direct_queue.push_back(request_word(1'b1, 0, emb_y, 0, picture));
    direct_demand.push_back(DEMAND_NONE);
  endtask

  function automatic logic row_written(input logic [7:0] picture, input int row);
    return plan_index.exists({picture, row[7:0]}) && row_finished(plan_index[{picture, row[7:0]}]);
  endfunction

  // RESPONSE EXPECTATIONS
  typedef struct packed {
    logic [31:0]      due_cycle;
    logic [31:0]      accept_cycle;
    logic [31:0]      request;
    logic [1:0]       demand;
    logic [3:0][63:0] response;     // every answer that the rules allow at this time
  } expectation_t;

  expectation_t expected [$];

  function automatic string describe(input logic [31:0] request);
    return $sformatf("kind %0d picture %0d emb_x %0d emb_y %0d blk %0d tag %0d", request[0], request[26:19], request[8:1],
                     request[16:9], request[18:17], request[31:27]);
  endfunction

  function automatic string list_responses(input logic [3:0][63:0] responses);
    string text = $sformatf("%h (status %0d)", responses[0], responses[0][36:35]);
    for (int i = 1; i < 4; i++) begin
      logic repeated = 1'b0;
      for (int j = 0; j < i; j++)
        repeated |= responses[j] == responses[i];
      if (!repeated)
        text = {text, $sformatf(" or %h (status %0d)", responses[i], responses[i][36:35])};
    end
    return text;
  endfunction

  // COUNTS
  int unsigned cycle = 0;
  logic        count_enable = 1'b0;
  int unsigned bmv_stall_cycles = 0;
  int unsigned bmv_stall_run = 0;
  int unsigned bmv_stall_longest = 0;
  int unsigned mreq_stall_cycles = 0;
  int unsigned counted_macroblocks = 0;
  int unsigned requests_accepted = 0;
  int unsigned responses_checked = 0;
  int unsigned status_seen [4] = '{0, 0, 0, 0};
  int unsigned macroblocks_written = 0;
  logic [6:0]  pin_history = '0;

  task automatic reset_counts();
    bmv_stall_cycles = 0;
    bmv_stall_run = 0;
    bmv_stall_longest = 0;
    mreq_stall_cycles = 0;
    counted_macroblocks = 0;
  endtask

  // CYCLE PROCESS
  // One process per edge, in a fixed order: responses due now, the accepted bmv_ beat, the two
  // models, then the accepted request, which sees every write applied before it.
  always @(posedge core_clk) begin
    logic [31:0] request;
    logic [3:0][63:0] responses;
    int          id;
    write_t      w;
    logic [31:0] deadline;

    cycle++;
    pin_history = {pin_history[5:0], core_rst_n};

    if (!pin_history[3]) begin
      expected.delete();
      clear_models();
    end else begin
      // responses
      if (expected.size() > 0 && expected[0].due_cycle < cycle)
        fail("bench lost track of a response");
      if (expected.size() > 0 && expected[0].due_cycle == cycle) begin
        if (!mrsp_valid) begin
          if (pin_history[2] && pin_history[1])
            fail($sformatf("no response 5 cycles after the request accepted at cycle %0d (%s)", expected[0].accept_cycle,
                           describe(expected[0].request)));
        end else if (expected[0].demand == DEMAND_FOUND && mrsp_data[36]) begin
          fail($sformatf("stored motion not found for the request accepted at cycle %0d (%s): expected status 0 or 1, seen %h (status %0d)",
                         expected[0].accept_cycle, describe(expected[0].request), mrsp_data, mrsp_data[36:35]));
        end else if (expected[0].demand == DEMAND_LOST && mrsp_data[36:35] != STATUS_LOST) begin
          fail($sformatf("lookup not lost for the request accepted at cycle %0d (%s): expected status 3, seen %h (status %0d)",
                         expected[0].accept_cycle, describe(expected[0].request), mrsp_data, mrsp_data[36:35]));
        end else if (mrsp_data !== expected[0].response[0] && mrsp_data !== expected[0].response[1]
                     && mrsp_data !== expected[0].response[2] && mrsp_data !== expected[0].response[3]) begin
          fail($sformatf("mrsp_ mismatch for the request accepted at cycle %0d (%s): expected %s, seen %h (status %0d)",
                         expected[0].accept_cycle, describe(expected[0].request), list_responses(expected[0].response),
                         mrsp_data, mrsp_data[36:35]));
        end else begin
          responses_checked++;
          status_seen[mrsp_data[36:35]]++;
        end
        void'(expected.pop_front());
      end else if (mrsp_valid) begin
        fail($sformatf("unexpected response %h, with no request accepted 5 cycles before", mrsp_data));
      end

      // accepted bmv_ beat
      if (bmv_valid && bmv_ready) begin
        if (bmv_first) begin
          if (discarding && !bmv_data[24]) begin
            incoming = -1;
          end else begin
            discarding = 1'b0;
            if (bmv_data[24] && commit_pending)
              fail("bench sequence error: a motion picture started while a commit was in flight");
            w = '0;
            w.column = bmv_data[7:0];
            w.row = bmv_data[15:8];
            w.picture = bmv_data[23:16];
            w.picture_start = bmv_data[24];
            w.width = loaded_width;
            w.height = loaded_height;
            w.header_cycle = cycle;
            incoming = writes.size();
            incoming_beats = 0;
            writes.push_back(w);
            early_queue.push_back(incoming);
            late_queue.push_back(incoming);
            if (w.picture_start)
              start_picture(EARLY, w);
            // rows cut by a core reset never finish, so the compensator skips to the new picture
            if (w.picture_start && restarted) begin
              restarted = 1'b0;
              if (plan_index.exists({w.picture, w.row})) begin
                for (int i = 0; i < plan_index[{w.picture, w.row}]; i++)
                  if (!row_finished(i))
                    plan[i].abandoned = 1'b1;
                if (follow_row < plan_index[{w.picture, w.row}]) begin
                  follow_row = plan_index[{w.picture, w.row}];
                  need_advance = 1'b1;
                end
              end
            end
          end
        end else if (incoming >= 0) begin
          incoming_beats++;
          if (incoming_beats == 1)
            stored[{writes[incoming].picture, writes[incoming].row, writes[incoming].column}] = '0;
          stored[{writes[incoming].picture, writes[incoming].row, writes[incoming].column}][64 * (incoming_beats - 1) +: 64] = bmv_data;
          if (incoming_beats == 8) begin
            writes[incoming].complete = 1'b1;
            writes[incoming].last_cycle = cycle;
            if (writes[incoming].early_claimed)
              mark_written(EARLY, writes[incoming]);
            macroblocks_written++;
            if (count_enable)
              counted_macroblocks++;
            incoming = -1;
          end
        end
      end

      // early model
      while (early_queue.size() > 0) begin
        id = early_queue[0];
        if (blocked(EARLY, writes[id]))
          break;
        claim(EARLY, writes[id]);
        writes[id].early_claimed = 1'b1;
        if (writes[id].complete)
          mark_written(EARLY, writes[id]);
        void'(early_queue.pop_front());
      end

      // late model
      while (late_queue.size() > 0) begin
        id = late_queue[0];
        if (blocked(LATE, writes[id])) begin
          writes[id].late_delayed = 1'b1;
          break;
        end
        if (!writes[id].late_unblocked) begin
          writes[id].late_unblocked = 1'b1;
          writes[id].unblock_cycle = cycle;
        end
        if (!writes[id].complete)
          break;
        deadline = writes[id].last_cycle + VISIBLE_AFTER;
        if (writes[id].late_delayed && writes[id].unblock_cycle + DRAIN_PER_WRITE > deadline)
          deadline = writes[id].unblock_cycle + DRAIN_PER_WRITE;
        if (cycle < deadline)
          break;
        w = writes[id];
        if (w.picture_start)
          start_picture(LATE, w);
        claim(LATE, w);
        mark_written(LATE, w);
        if (plan_index.exists({w.picture, w.row}))
          plan[plan_index[{w.picture, w.row}]].done++;
        void'(late_queue.pop_front());
        if (w.late_delayed && late_queue.size() > 0 && writes[late_queue[0]].header_cycle < cycle)
          writes[late_queue[0]].late_delayed = 1'b1;
      end

      // accepted request
      if (mreq_valid && mreq_ready) begin
        request = mreq_data;
        for (int p = 0; p < 2; p++)
          for (int m = 0; m < 2; m++)
            responses[2 * p + m] = expected_response(p, m, request);
        for (int m = 0; m < 2; m++)
          if (!outside(m, m, request[26:19], request[8:1], request[16:9]))
            release_rows(m, request[26:19], request[16:9] >> 1);
        expected.push_back('{due_cycle: cycle + 5, accept_cycle: cycle, request: request, demand: mreq_demand,
                             response: responses});
        requests_accepted++;
      end

      // stalls
      if (count_enable) begin
        if (bmv_valid && !bmv_ready) begin
          bmv_stall_cycles++;
          bmv_stall_run++;
          if (bmv_stall_run > bmv_stall_longest)
            bmv_stall_longest = bmv_stall_run;
        end else begin
          bmv_stall_run = 0;
        end
        if (mreq_valid && !mreq_ready)
          mreq_stall_cycles++;
      end
    end

    // The compensator moves on once the row it waits for is written. Where the next row shares
    // the slot of this one it cannot be written first, so only this row is waited for.
    if (request_mode == MODE_FOLLOW && follow_row + 1 < plan.size()) begin
      int wait_row;
      wait_row = plan[follow_row + 1].row[0] == plan[follow_row].row[0] ? follow_row : follow_row + lag;
      if (wait_row < plan.size() && row_finished(wait_row)) begin
        follow_row++;
        need_advance = 1'b1;
      end
    end

    // more rows, keeping a few queued
    if (send_queue.size() < 64) begin
      if (picture_requests.size() > 0) begin
        queue_row(picture_requests[0].picture, expanded_rows, int'(picture_requests[0].width), int'(picture_requests[0].height));
        expanded_rows++;
        if (expanded_rows == int'(picture_requests[0].height)) begin
          expanded_rows = 0;
          void'(picture_requests.pop_front());
        end
      end else if (continuous && !(hold_picture_start && next_row == 0)) begin
        if (next_row == 0) begin
          continuous_width = int'(loaded_width);
          continuous_height = int'(loaded_height);
        end
        queue_row(next_picture, next_row, continuous_width, continuous_height);
        next_row++;
        if (next_row == continuous_height) begin
          next_row = 0;
          next_picture++;
        end
      end
    end

    // next bmv_ beat
    if (bmv_valid && bmv_ready) begin
      send_beat++;
      if (send_beat == 9) begin
        send_beat = 0;
        void'(send_queue.pop_front());
      end
    end
    if (!bmv_valid || bmv_ready) begin
      if (send_queue.size() > 0 && !(source_gaps && next_random() % 4 == 0)
          && !(hold_picture_start && send_beat == 0 && send_queue[0].picture_start)) begin
        bmv_valid <= 1'b1;
        bmv_first <= send_beat == 0;
        if (send_beat == 0)
          bmv_data <= {39'b0, send_queue[0].picture_start, send_queue[0].picture, send_queue[0].row, send_queue[0].column};
        else
          bmv_data <= send_queue[0].entries[64 * (send_beat - 1) +: 64];
      end else begin
        bmv_valid <= 1'b0;
      end
    end

    // next request
    if (!mreq_valid || mreq_ready) begin
      if (request_mode == MODE_FOLLOW && plan.size() > 0 && !(request_gaps && next_random() % 3 == 0)) begin
        mreq_valid <= 1'b1;
        mreq_data <= follow_request();
        mreq_demand <= DEMAND_NONE;
      end else if (request_mode == MODE_DIRECT && direct_queue.size() > 0 && !(request_gaps && next_random() % 3 == 0)) begin
        mreq_valid <= 1'b1;
        mreq_data <= direct_queue.pop_front();
        mreq_demand <= direct_demand.pop_front();
      end else begin
        mreq_valid <= 1'b0;
      end
    end
  end

  function automatic logic quiet();
    return direct_queue.size() == 0 && expected.size() == 0 && !mreq_valid;
  endfunction

  function automatic logic all_written();
    return picture_requests.size() == 0 && send_queue.size() == 0 && !bmv_valid && late_queue.size() == 0 && incoming < 0;
  endfunction

  task automatic report();
    $display("motion: %0d requests, %0d responses checked (valid %0d, intra %0d, not yet written %0d, lost %0d), %0d macroblocks written",
             requests_accepted, responses_checked, status_seen[0], status_seen[1], status_seen[2], status_seen[3],
             macroblocks_written);
  endtask
endmodule
