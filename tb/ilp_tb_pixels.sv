module ilp_tb_pixels (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         bpix_valid,
  input  logic         bpix_ready,
  output logic         bpix_first,
  output logic [127:0] bpix_data,
  input  logic         pred_valid,
  output logic         pred_ready,
  input  logic         pred_first,
  input  logic [255:0] pred_data
);
  timeunit 1ns;
  timeprecision 1ps;

  // CASE DATA
  string       segment_name [$];
  int          segment_width [$];
  int          segment_height [$];
  int          segment_crop [$];
  int          segment_ctrl [$];
  int          segment_source_start [$];     // first bpix_ beat of each segment, and one past the last
  int          segment_expected_start [$];   // first pred_ beat of each segment, and one past the last
  logic [128:0] source_beat [$];             // {bpix_first, bpix_data}
  logic [256:0] expected_beat [$];           // {pred_first, pred_data}
  int          expected_macroblock [$];       // macroblock number of each expected beat
  int          expected_position [$];         // beat number inside its macroblock
  int          expected_segment [$];
  logic        expected_free [$];             // sample beat whose values are undefined
  int          expected_copy [$];             // earlier beat whose data this one must repeat, or -1
  logic [255:0] seen_beat [int];              // data of the free beats, as they left

  initial begin
    bpix_valid = 1'b0;
    bpix_first = 1'b0;
    bpix_data = '0;
    pred_ready = 1'b0;
  end

  function automatic void fail(input string message);
    $display("ERROR pixels: %s (time %0t)", message, $time);
    $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic read_config(input string path, output int width, output int height, output int crop, output int ctrl);
    int    file;
    string key;
    int    value;
    width = -1;
    height = -1;
    crop = -1;
    ctrl = -1;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    while ($fscanf(file, "%s %d", key, value) == 2) begin
      case (key)
        "width":       width = value;
        "height":      height = value;
        "crop_bottom": crop = value;
        "ctrl":        ctrl = value;
        default:       fail($sformatf("unknown key %s in %s", key, path));
      endcase
    end
    $fclose(file);
    if (width < 0 || height < 0 || crop < 0 || ctrl < 0)
      fail($sformatf("%s lacks one of width, height, crop_bottom and ctrl", path));
  endtask

  task automatic load(input string folder);
    int    manifest;
    int    file;
    string name;
    string names [$];
    logic [128:0] source;
    logic [256:0] expected;
    int    width, height, crop, ctrl;
    int    macroblock, position;

    manifest = $fopen({folder, "/manifest.txt"}, "r");
    if (manifest == 0)
      fail($sformatf("cannot open %s/manifest.txt", folder));
    while ($fscanf(manifest, "%s", name) == 1)
      names.push_back(name);
    $fclose(manifest);
    if (names.size() == 0)
      fail($sformatf("%s/manifest.txt names no segment", folder));

    macroblock = 0;
    position = 0;
    foreach (names[i]) begin
      segment_name.push_back(names[i]);
      read_config({folder, "/", names[i], "/config.txt"}, width, height, crop, ctrl);
      segment_width.push_back(width);
      segment_height.push_back(height);
      segment_crop.push_back(crop);
      segment_ctrl.push_back(ctrl);

      segment_source_start.push_back(source_beat.size());
      file = $fopen({folder, "/", names[i], "/bpix.hex"}, "r");
      if (file == 0)
        fail($sformatf("cannot open %s/%s/bpix.hex", folder, names[i]));
      while ($fscanf(file, "%h", source) == 1)
        source_beat.push_back(source);
      $fclose(file);

      segment_expected_start.push_back(expected_beat.size());
      file = $fopen({folder, "/", names[i], "/pred.hex"}, "r");
      if (file == 0)
        fail($sformatf("cannot open %s/%s/pred.hex", folder, names[i]));
      while ($fscanf(file, "%h", expected) == 1) begin
        if (expected[256]) begin
          if (expected_beat.size() > segment_expected_start[i])
            macroblock++;
          position = 0;
        end
        expected_beat.push_back(expected);
        expected_macroblock.push_back(macroblock);
        expected_position.push_back(position);
        expected_segment.push_back(segment_name.size() - 1);
        expected_free.push_back(1'b0);
        expected_copy.push_back(-1);
        position++;
      end
      $fclose(file);
      if (expected_beat.size() > segment_expected_start[i])
        macroblock++;
      if (!expected_beat[segment_expected_start[i]][256])
        fail($sformatf("%s/%s/pred.hex does not start with a header beat", folder, names[i]));
    end
    segment_source_start.push_back(source_beat.size());
    segment_expected_start.push_back(expected_beat.size());
    $display("cases %s: %0d segments, %0d bpix_ beats, %0d pred_ beats", folder, names.size(),
             source_beat.size(), expected_beat.size());
  endtask

  // Segments built by the bench itself, after the case files.
  task automatic append_segment(input string name, input int width, input int height, input int crop, input int ctrl);
    if (segment_name.size() == 0) begin
      segment_source_start.push_back(0);
      segment_expected_start.push_back(0);
    end
    segment_name.push_back(name);
    segment_width.push_back(width);
    segment_height.push_back(height);
    segment_crop.push_back(crop);
    segment_ctrl.push_back(ctrl);
    segment_source_start.push_back(source_beat.size());
    segment_expected_start.push_back(expected_beat.size());
  endtask

  // A macroblock of ramp samples whose output is checked by its header and beat count alone, or
  // also by its samples, which must repeat those of the macroblock whose header beat is at
  // repeat_of (-1 for none).
  task automatic append_macroblock(input logic [63:0] header, input int beats_out, input int repeat_of = -1);
    int segment = segment_name.size() - 1;
    int macroblock = expected_beat.size() > 0 ? expected_macroblock[expected_beat.size() - 1] + 1 : 0;
    source_beat.push_back({1'b1, 64'd0, header});
    for (int beat = 1; beat <= 24; beat++)
      source_beat.push_back({1'b0, {16{8'(16 * beat)}} + 128'h0f0e0d0c0b0a09080706050403020100});
    for (int beat = 0; beat <= beats_out; beat++) begin
      expected_beat.push_back(beat == 0 ? {1'b1, 224'd0, 8'(beats_out), header[23:0]} : '0);
      expected_macroblock.push_back(macroblock);
      expected_position.push_back(beat);
      expected_segment.push_back(segment);
      expected_free.push_back(beat > 0 && repeat_of < 0);
      expected_copy.push_back(beat > 0 && repeat_of >= 0 ? repeat_of + beat : -1);
    end
    segment_source_start[segment + 1] = source_beat.size();
    segment_expected_start[segment + 1] = expected_beat.size();
  endtask

  function automatic int segment_of(input int beat);
    int segment = 0;
    while (segment + 1 < segment_name.size() && segment_expected_start[segment + 1] <= beat)
      segment++;
    return segment;
  endfunction

  function automatic int segments();
    return segment_name.size();
  endfunction

  function automatic int macroblocks_in(input int first, input int last);
    int count = 0;
    for (int i = segment_expected_start[first]; i < segment_expected_start[last + 1]; i++)
      count += expected_beat[i][256];
    return count;
  endfunction

  function automatic int source_macroblocks_in(input int first, input int last);
    int count = 0;
    for (int i = segment_source_start[first]; i < segment_source_start[last + 1]; i++)
      count += source_beat[i][128];
    return count;
  endfunction

  // SEED AND MODES
  logic [31:0] random_state = 32'h6a09e667;
  logic        source_gaps = 1'b0;
  logic        ready_random = 1'b0;
  logic        slow_narrow_sink = 1'b0;   // pred_ready one cycle in three on one-column segments
  logic        sink_held = 1'b0;          // pred_ready low whatever the other modes say
  logic        sink_sparse = 1'b0;        // pred_ready high one cycle in twenty

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // BPIX SOURCE
  int source_index = 0;
  int source_end = 0;

  always @(posedge core_clk) begin
    if (bpix_valid && bpix_ready)
      source_index++;
    if (!bpix_valid || bpix_ready) begin
      if (source_index < source_end && !(source_gaps && next_random() % 4 == 0)) begin
        bpix_valid <= 1'b1;
        {bpix_first, bpix_data} <= source_beat[source_index];
      end else begin
        bpix_valid <= 1'b0;
      end
    end
  end

  task automatic stream(input int first, input int last);
    source_index = segment_source_start[first];
    source_end = segment_source_start[last + 1];
  endtask

  // More segments behind those being sent.
  task automatic extend(input int last);
    source_end = segment_source_start[last + 1];
  endtask

  function automatic logic source_done();
    return source_index >= source_end;
  endfunction

  // PRED CHECKER
  int          check_index = 0;
  int          check_end = 0;
  int          restart_index = -1;        // where checking resumes after an expected core reset
  logic [6:0]  pin_history = '0;
  int unsigned cycle = 0;
  int unsigned header_cycle [$];
  realtime     header_time [$];
  logic        hold_pending = 1'b0;
  logic [256:0] hold_value = '0;

  task automatic expect_segments(input int first, input int last);
    check_index = segment_expected_start[first];
    check_end = segment_expected_start[last + 1];
  endtask

  function automatic logic check_done();
    return check_index >= check_end;
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    pin_history = {pin_history[5:0], core_rst_n};

    if (!pin_history[3]) begin
      if (restart_index >= 0) begin
        check_index = restart_index;
        restart_index = -1;
      end
      hold_pending = 1'b0;
    end else begin
      if (hold_pending && pin_history[2] && pin_history[1]) begin
        if (!pred_valid)
          fail($sformatf("pred_valid fell before pred_ beat %0d was taken", check_index));
        if ({pred_first, pred_data} !== hold_value)
          fail($sformatf("pred_ changed while held: expected %h, seen %h", hold_value, {pred_first, pred_data}));
      end
      if (pred_valid && pred_ready) begin
        if (check_index >= check_end)
          fail($sformatf("pred_ beat after the last expected one: first=%0d data=%h", pred_first, pred_data));
        if (expected_copy[check_index] >= 0 && !seen_beat.exists(expected_copy[check_index]))
          fail($sformatf("bench sequence error: pred_ beat %0d repeats beat %0d, which has not been seen", check_index,
                         expected_copy[check_index]));
        if (expected_copy[check_index] >= 0
            && (pred_first !== 1'b0 || pred_data !== seen_beat[expected_copy[check_index]]))
          fail($sformatf("pred_ beat %0d mismatch (segment %s, macroblock %0d, beat %0d): expected first=0 data=%h as pred_ beat %0d, seen first=%0d data=%h",
                         check_index, segment_name[segment_of(check_index)], expected_macroblock[check_index],
                         expected_position[check_index], seen_beat[expected_copy[check_index]], expected_copy[check_index],
                         pred_first, pred_data));
        if (expected_copy[check_index] < 0
            && (expected_free[check_index] ? pred_first !== 1'b0 : {pred_first, pred_data} !== expected_beat[check_index]))
          fail($sformatf("pred_ beat %0d mismatch (segment %s, line %0d of pred.hex, macroblock %0d, beat %0d): expected first=%0d data=%h, seen first=%0d data=%h",
                         check_index, segment_name[segment_of(check_index)],
                         check_index - segment_expected_start[segment_of(check_index)] + 1, expected_macroblock[check_index],
                         expected_position[check_index], expected_beat[check_index][256], expected_beat[check_index][255:0],
                         pred_first, pred_data));
        if (expected_free[check_index])
          seen_beat[check_index] = pred_data;
        if (pred_first) begin
          header_cycle.push_back(cycle);
          header_time.push_back($realtime);
        end
        check_index++;
      end
      hold_pending = pred_valid && !pred_ready;
      hold_value = {pred_first, pred_data};
    end

    if (sink_held)
      pred_ready <= 1'b0;
    else if (sink_sparse)
      pred_ready <= next_random() % 20 == 0;
    else if (!ready_random)
      pred_ready <= 1'b1;
    else if (slow_narrow_sink && check_index < check_end && segment_width[expected_segment[check_index]] == 1)
      pred_ready <= next_random() % 3 == 0;
    else
      pred_ready <= next_random() % 3 != 0;
  end

  // SUSTAINED RATE
  // Cycles per predicted macroblock between the fifth header and the last.
  function automatic real cycles_per_macroblock();
    int count = header_cycle.size();
    if (count < 6)
      return -1.0;
    return real'(header_cycle[count - 1] - header_cycle[4]) / real'(count - 5);
  endfunction
endmodule
