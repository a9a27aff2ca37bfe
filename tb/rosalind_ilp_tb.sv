module rosalind_ilp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES_PER_MB = 96;   // sustained rate at 16 lanes

  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_WIDTH       = 7'h02;
  localparam logic [6:0] REG_HEIGHT      = 7'h03;
  localparam logic [6:0] REG_CROP_BOTTOM = 7'h04;
  localparam logic [6:0] REG_COMMIT      = 7'h05;
  localparam logic [6:0] REG_MB_IN       = 7'h06;
  localparam logic [6:0] REG_MB_OUT      = 7'h08;
  localparam logic [6:0] REG_MBB_INTAKE  = 7'h0a;
  localparam logic [6:0] REG_MBB_FILTER  = 7'h0c;
  localparam logic [6:0] REG_MBB_XFER    = 7'h0e;
  localparam logic [6:0] REG_MBB_WINDOW  = 7'h10;

  localparam int MODE_IDLE   = 0;
  localparam int MODE_FOLLOW = 1;
  localparam int MODE_DIRECT = 2;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  real  core_period_ns = 0.909;
  int   core_high_ps;
  int   core_low_ps;

  task automatic set_core_period(input real period_ns);
    core_period_ns = period_ns;
    core_high_ps = $rtoi(core_period_ns * 1000.0 + 0.5) / 2;
    core_low_ps = $rtoi(core_period_ns * 1000.0 + 0.5) - core_high_ps;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.909;
    set_core_period(core_period_ns);
    forever begin
      #(core_low_ps / 1000.0) core_clk = 1'b1;
      #(core_high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  // The ring clock starts 3.3 ns in and its period is no multiple of the core period, so the
  // phase between the two clocks drifts through a run.
  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  // DUT
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         bpix_valid, bpix_ready, bpix_first;
  logic [127:0] bpix_data;
  logic         bmv_valid, bmv_ready, bmv_first;
  logic [63:0]  bmv_data;
  logic         pred_valid, pred_ready, pred_first;
  logic [255:0] pred_data;
  logic         mreq_valid, mreq_ready;
  logic [31:0]  mreq_data;
  logic         mrsp_valid;
  logic [63:0]  mrsp_data;
  logic [7:0]   ring_in, ring_out;
  logic         ring_in_frame, ring_out_frame;
  logic [15:0]  scan_out;
  logic [7:0]   loaded_width, loaded_height;
  logic         commit_pending;

  rosalind_ilp dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .bpix_valid     (bpix_valid),
    .bpix_ready     (bpix_ready),
    .bpix_first     (bpix_first),
    .bpix_data      (bpix_data),
    .bmv_valid      (bmv_valid),
    .bmv_ready      (bmv_ready),
    .bmv_first      (bmv_first),
    .bmv_data       (bmv_data),
    .pred_valid     (pred_valid),
    .pred_ready     (pred_ready),
    .pred_first     (pred_first),
    .pred_data      (pred_data),
    .mreq_valid     (mreq_valid),
    .mreq_ready     (mreq_ready),
    .mreq_data      (mreq_data),
    .mrsp_valid     (mrsp_valid),
    .mrsp_data      (mrsp_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  ilp_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .loaded_width   (loaded_width),
    .loaded_height  (loaded_height),
    .commit_pending (commit_pending)
  );

  ilp_tb_pixels pixels (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bpix_valid (bpix_valid),
    .bpix_ready (bpix_ready),
    .bpix_first (bpix_first),
    .bpix_data  (bpix_data),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .pred_first (pred_first),
    .pred_data  (pred_data)
  );

  ilp_tb_motion motion (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .bmv_valid      (bmv_valid),
    .bmv_ready      (bmv_ready),
    .bmv_first      (bmv_first),
    .bmv_data       (bmv_data),
    .mreq_valid     (mreq_valid),
    .mreq_ready     (mreq_ready),
    .mreq_data      (mreq_data),
    .mrsp_valid     (mrsp_valid),
    .mrsp_data      (mrsp_data),
    .loaded_width   (loaded_width),
    .loaded_height  (loaded_height),
    .commit_pending (commit_pending)
  );

  function automatic void fail(input string message);
    $display("ERROR: %s (time %0t)", message, $time);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // WATCHDOG
  int unsigned core_cycle = 0;
  int unsigned watchdog_cycles = 200000;

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle > watchdog_cycles)
      fail($sformatf("watchdog time-out after %0d core cycles, at pred_ beat %0d of %0d, bpix_ beat %0d of %0d, %0d motion requests",
                     core_cycle, pixels.check_index, pixels.check_end, pixels.source_index, pixels.source_end,
                     motion.requests_accepted));
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // RESET CHECKS
  // The pin asserts the reset at once, so flops take it at the first edge while the pin is low and
  // show it from the second edge until the third edge after the pin rises. The readies
  // then stay low until the core has a set, and the ring side must have run for at least one
  // ring_clk edge after the core left reset to send one.
  logic        reset_checks = 1'b0;
  logic        commit_across_reset = 1'b0;  // a commit held in flight lets the core load at once
  logic        expect_core_offers = 1'b0;   // every source must offer in the first cycle after reset
  logic        expect_ring_access = 1'b0;   // a frame must start in the first ring cycle after reset
  logic [6:0]  core_pins = '0;
  logic [6:0]  ring_pins = '0;
  int unsigned ring_edges_running = 0;

  always @(posedge ring_clk) begin
    ring_pins = {ring_pins[5:0], ring_rst_n};
    if (!core_pins[3])
      ring_edges_running = 0;
    else if (ring_pins[2])
      ring_edges_running++;
    if (expect_ring_access && !ring_pins[3] && ring_pins[2]) begin
      if (!ring_in_frame)
        fail("bench sequence error: no ring frame starts in the first ring cycle after the ring reset");
      expect_ring_access = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_pins = {core_pins[5:0], core_rst_n};
    if (reset_checks) begin
      if (!(&core_pins[3:1])) begin
        if (bpix_ready || bmv_ready || mreq_ready)
          fail($sformatf("ready high while the core is in reset: bpix_ready %0d bmv_ready %0d mreq_ready %0d",
                         bpix_ready, bmv_ready, mreq_ready));
        if (pred_valid || mrsp_valid)
          fail($sformatf("valid high while the core is in reset: pred_valid %0d mrsp_valid %0d", pred_valid, mrsp_valid));
        if (core_pins[2] && !core_pins[3] && expect_core_offers) begin
          if (!(bpix_valid && bmv_valid && mreq_valid))
            fail("bench sequence error: a source does not offer in the first cycle after the core reset");
          expect_core_offers = 1'b0;
        end
      end else if (!commit_across_reset && ring_edges_running == 0) begin
        if (bpix_ready || bmv_ready || mreq_ready)
          fail($sformatf("ready high before the core can hold a configuration: bpix_ready %0d bmv_ready %0d mreq_ready %0d",
                         bpix_ready, bmv_ready, mreq_ready));
      end
    end
  end

  task automatic wait_readies();
    int cycles = 0;
    while (!(bpix_ready && bmv_ready && mreq_ready)) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 5000)
        fail("time-out: the readies never rose after reset");
    end
  endtask

  // Both resets are asserted at power-up. The core leaves reset first, and with the ring still in
  // reset it cannot receive a set, so its readies must stay low.
  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(6);
    reset_checks = 1'b1;
    ring.check_enable = 1'b1;
    @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    wait_ring(4);
    #3.1 ring_rst_n = 1'b1;
    wait_readies();
  endtask

  // COUNTERS
  task automatic wait_status_transfer();
    wait_core(3 * 256);
    wait_ring(4);
  endtask

  task automatic read_counters(output logic [15:0] mb_in, output logic [15:0] mb_out, output logic [15:0] intake,
                               output logic [15:0] filter, output logic [15:0] xfer, output logic [15:0] window);
    ring.read_pair(REG_MB_IN, mb_in);
    ring.read_pair(REG_MB_OUT, mb_out);
    ring.read_pair(REG_MBB_INTAKE, intake);
    ring.read_pair(REG_MBB_FILTER, filter);
    ring.read_pair(REG_MBB_XFER, xfer);
    ring.read_pair(REG_MBB_WINDOW, window);
  endtask

  task automatic check_macroblock_counts(input int expected_in, input int expected_out);
    logic [15:0] mb_in, mb_out, intake, filter, xfer, window;
    wait_status_transfer();
    read_counters(mb_in, mb_out, intake, filter, xfer, window);
    $display("counters: MB_IN %0d MB_OUT %0d MBB_INTAKE %0d MBB_FILTER %0d MBB_XFER %0d MBB_WINDOW %0d",
             mb_in, mb_out, intake, filter, xfer, window);
    if (expected_in >= 0 && mb_in != 16'(expected_in))
      fail($sformatf("MB_IN mismatch: expected %0d, seen %0d", expected_in, mb_in));
    if (mb_out != 16'(expected_out))
      fail($sformatf("MB_OUT mismatch: expected %0d, seen %0d", expected_out, mb_out));
  endtask

  // PIXEL STREAMS
  task automatic configure_segment(input int segment);
    ring.configure(pixels.segment_width[segment], pixels.segment_height[segment], pixels.segment_crop[segment],
                   pixels.segment_ctrl[segment]);
  endtask

  task automatic wait_source();
    while (!pixels.source_done())
      @(posedge core_clk);
  endtask

  task automatic wait_output();
    while (!pixels.check_done())
      @(posedge core_clk);
  endtask

  task automatic stream_all(input int first, input int last);
    pixels.expect_segments(first, last);
    for (int segment = first; segment <= last; segment++) begin
      configure_segment(segment);
      pixels.stream(segment, segment);
      wait_source();
    end
    wait_output();
  endtask

  task automatic set_watchdog(input int macroblocks, input int per_macroblock);
    watchdog_cycles = core_cycle + 60000 + macroblocks * per_macroblock;
  endtask

  // MOTION
  task automatic wait_motion_written();
    while (!motion.all_written())
      @(posedge core_clk);
  endtask

  task automatic wait_motion_quiet();
    while (!motion.quiet())
      @(posedge core_clk);
  endtask

  task automatic wait_follow_row(input int row);
    while (motion.follow_row < row)
      @(posedge core_clk);
  endtask

  // The macroblock being sent is finished. It may wait for a slot, so an advance to its row
  // releases the rows before it.
  task automatic stop_motion();
    motion.truncate_source();
    motion.request_mode = MODE_DIRECT;
    if (motion.send_queue.size() > 0)
      motion.push_advance(motion.send_queue[0].picture, 2 * motion.send_queue[0].row);
    while (!motion.source_idle())
      @(posedge core_clk);
    wait_motion_quiet();
    motion.request_mode = MODE_IDLE;
  endtask

  // RUN: SUSTAINED
  task automatic run_sustained(input string cases);
    int  macroblocks;
    real rate;
    logic [15:0] mb_in, mb_out, intake, filter, xfer, window;

    pixels.load({cases, "/sustained"});
    macroblocks = pixels.macroblocks_in(0, pixels.segments() - 1);
    set_watchdog(macroblocks, 400);
    stream_all(0, pixels.segments() - 1);

    rate = pixels.cycles_per_macroblock();
    if (rate < 0.0)
      fail("too few predicted macroblocks to measure the sustained rate");
    $display("FIGURE cycles_per_mb %0.2f", rate);

    wait_status_transfer();
    read_counters(mb_in, mb_out, intake, filter, xfer, window);
    $display("counters: MB_IN %0d MB_OUT %0d MBB_INTAKE %0d MBB_FILTER %0d MBB_XFER %0d MBB_WINDOW %0d",
             mb_in, mb_out, intake, filter, xfer, window);
    $display("FIGURE mbb_intake_per_mb %0.2f", real'(intake) / macroblocks);
    $display("FIGURE mbb_filter_per_mb %0.2f", real'(filter) / macroblocks);
    $display("FIGURE mbb_xfer_per_mb %0.2f", real'(xfer) / macroblocks);
    $display("FIGURE mbb_window_per_mb %0.2f", real'(window) / macroblocks);
    $display("FIGURE mbb_total_per_mb %0.2f", real'(intake + filter + xfer + window) / macroblocks);
    if (mb_in != 16'(pixels.source_macroblocks_in(0, pixels.segments() - 1)))
      fail($sformatf("MB_IN mismatch: expected %0d, seen %0d", pixels.source_macroblocks_in(0, pixels.segments() - 1), mb_in));
    if (mb_out != 16'(macroblocks))
      fail($sformatf("MB_OUT mismatch: expected %0d, seen %0d", macroblocks, mb_out));
    // 384 bytes of samples need at least 12 words of 32 bytes
    if (intake < 16'(12 * macroblocks) || filter == 0 || xfer == 0 || window == 0)
      fail("a macroblock buffer counter is short of the accesses that the macroblocks need");
    if (rate > MAX_CYCLES_PER_MB)
      fail($sformatf("sustained rate of %0.2f cycles per macroblock, expected at most %0d", rate, MAX_CYCLES_PER_MB));
  endtask

  // RUN: POWER VIRUS
  // Full-rate intra traffic with base motion and a request every cycle, and the ring reading
  // counters throughout, so that every unit switches. The counters are only read here, because a
  // status transfer between the two bytes of a pair tears the value.
  logic polling = 1'b0;
  logic polling_stopped = 1'b1;

  task automatic poll_counters();
    logic [15:0] mb_in, mb_out;
    polling_stopped = 1'b0;
    while (polling) begin
      ring.read_pair(REG_MB_IN, mb_in);
      ring.read_pair(REG_MB_OUT, mb_out);
    end
    polling_stopped = 1'b1;
  endtask

  task automatic run_power_virus(input string cases);
    int macroblocks;
    logic [7:0] picture;
    pixels.load({cases, "/power_virus"});
    macroblocks = pixels.macroblocks_in(0, pixels.segments() - 1);
    set_watchdog(macroblocks, 400);
    for (int segment = 1; segment < pixels.segments(); segment++)
      if (pixels.segment_width[segment] != pixels.segment_width[0] || pixels.segment_height[segment] != pixels.segment_height[0]
          || pixels.segment_crop[segment] != pixels.segment_crop[0] || pixels.segment_ctrl[segment] != pixels.segment_ctrl[0])
        fail("bench sequence error: power_virus segments must share one configuration");
    configure_segment(0);

    // the motion of the case comes first, then pictures of the bench's own
    motion.lag = 0;
    motion.queue_file({cases, "/power_virus/", pixels.segment_name[0], "/bmv.hex"}, picture);
    motion.start_continuous(picture + 8'd1);
    motion.request_mode = MODE_FOLLOW;
    polling = 1'b1;
    polling_stopped = 1'b0;
    fork
      poll_counters();
    join_none
    pixels.expect_segments(0, pixels.segments() - 1);
    pixels.stream(0, pixels.segments() - 1);
    wait_output();

    // window of full activity, for power analysis
    $display("FIGURE busy_start_ns %0.3f", pixels.header_time[4]);
    $display("FIGURE busy_end_ns %0.3f", $realtime);
    polling = 1'b0;
    stop_motion();
    while (!polling_stopped)
      @(posedge ring_clk);
    motion.report();
    check_macroblock_counts(pixels.source_macroblocks_in(0, pixels.segments() - 1), macroblocks);
  endtask

  // RUN: EDGES
  localparam int LAST_COLUMN_LATENCY = 1000;   // core cycles from the last bpix_ beat to the last pred_ beat

  task automatic run_edges(input string cases);
    int          macroblocks;
    int          segment;
    int unsigned deadline;
    logic [63:0] header;

    pixels.load({cases, "/edges"});
    macroblocks = pixels.macroblocks_in(0, pixels.segments() - 1);
    set_watchdog(macroblocks, 400);
    stream_all(0, pixels.segments() - 1);
    check_macroblock_counts(pixels.source_macroblocks_in(0, pixels.segments() - 1), macroblocks);

    // A macroblock at the last column whose header wrongly sets avail_right. The picture width alone
    // must end the wait for a right neighbour, so it leaves with no bpix_ beat after it. The
    // macroblock before it starts the picture, so that the set is active by then. The samples are
    // undefined, so only the header beats and the beat counts are compared.
    segment = pixels.segments();
    pixels.append_segment("last column with avail_right", 120, 1, 0, 1);
    header = '0;
    header[30:25] = 6'd30;
    header[24] = 1'b1;
    header[23:16] = 8'd22;
    pixels.append_macroblock(header, 48);
    header[61] = 1'b1;
    header[24] = 1'b0;
    header[7:0] = 8'd119;
    pixels.append_macroblock(header, 48);
    configure_segment(segment);
    pixels.expect_segments(segment, segment);
    pixels.stream(segment, segment);
    wait_source();
    deadline = core_cycle + LAST_COLUMN_LATENCY;
    while (!pixels.check_done()) begin
      if (core_cycle > deadline)
        fail($sformatf("macroblock 119,0 not sent within %0d cycles of its last beat, so the last column waits for a right neighbour",
                       LAST_COLUMN_LATENCY));
      @(posedge core_clk);
    end
    $display("last column: sent within %0d cycles", core_cycle + LAST_COLUMN_LATENCY - deadline);
  endtask

  // RUN: MOTION
  localparam int MOTION_WIDTH = 6;
  localparam int MOTION_HEIGHT = 4;     // even, so row 0 of the next picture fits while the last row is held

  // PICTURE SIZES
  // Lookups are judged against the size of the picture that they name. Row 4 of a 6x5 picture is
  // held live while a 4x4 set is committed and the first write of the next picture waits for its
  // slot, and every column of it must still be found.
  localparam logic [7:0] SHRINK_PICTURE = 8'hf9;

  task automatic wait_motion_header(input logic [7:0] picture);
    do
      @(negedge core_clk);
    while (!(bmv_valid && bmv_ready && bmv_first && bmv_data[24] && bmv_data[23:16] == picture));
    @(posedge core_clk);
  endtask

  task automatic follow_to_end(input logic [7:0] picture);
    motion.follow_row = motion.plan_index[{picture, 8'd0}];
    motion.need_advance = 1'b1;
    motion.request_mode = MODE_FOLLOW;
    wait_motion_written();
    wait_follow_row(motion.plan.size() - 1);
    wait_core(64);
    motion.request_mode = MODE_DIRECT;
  endtask

  task automatic check_shrink();
    logic [7:0] next_picture = SHRINK_PICTURE + 8'd1;

    ring.configure(6, 5, 0, 3);
    motion.request_mode = MODE_DIRECT;
    motion.queue_picture(SHRINK_PICTURE, 6, 5);
    for (int y = 0; y < 5; y++) begin
      while (!motion.row_written(SHRINK_PICTURE, y))
        @(posedge core_clk);
      for (int x = 0; x < 12; x++)
        motion.push_stored_lookup(SHRINK_PICTURE, x, 2 * y, x % 4);
      wait_motion_quiet();
    end

    // smaller set, then the next picture's header
    ring.write(REG_WIDTH, 8'd4);
    ring.write(REG_HEIGHT, 8'd4);
    ring.commit();
    ring.wait_loaded();
    motion.queue_picture(next_picture, 4, 4);
    wait_motion_header(next_picture);
    wait_core(40);
    for (int x = 0; x < 12; x++)
      for (int block = 0; block < 4; block++)
        motion.push_stored_lookup(SHRINK_PICTURE, x, 9, block);
    wait_motion_quiet();

    // requests beyond the picture that they name release nothing
    motion.push_lost_lookup(next_picture, 8, 0, 1);
    motion.push_lost_lookup(SHRINK_PICTURE, 0, 10, 2);
    motion.push_advance(next_picture, 8);
    for (int x = 0; x < 12; x++)
      motion.push_stored_lookup(SHRINK_PICTURE, x, 8, x % 4);
    wait_motion_quiet();
    $display("picture sizes: row 4 of picture %0d found in every column after a 4x4 commit", SHRINK_PICTURE);

    // the advance frees the slot for the next picture
    motion.push_advance(next_picture, 0);
    wait_motion_quiet();
    follow_to_end(next_picture);
  endtask

  // A 1x3 picture and a 1x1 one. Once the 1x1 picture is the previous one and neither slot holds
  // it, its row 1 lies outside it, although the latest picture is 6x4 and the slot of that row
  // holds an earlier row.
  task automatic check_previous_size();
    logic [7:0] tall_picture = SHRINK_PICTURE + 8'd2;
    logic [7:0] small_picture = SHRINK_PICTURE + 8'd3;
    logic [7:0] last_picture = SHRINK_PICTURE + 8'd4;

    ring.configure(1, 3, 0, 3);
    motion.queue_picture(tall_picture, 1, 3);
    motion.push_advance(tall_picture, 0);
    for (int y = 0; y < 3; y++) begin
      while (!motion.row_written(tall_picture, y))
        @(posedge core_clk);
      for (int x = 0; x < 2; x++)
        motion.push_stored_lookup(tall_picture, x, 2 * y + x, 3 - y);
      wait_motion_quiet();
    end
    motion.push_lost_lookup(tall_picture, 2, 4, 0);
    motion.push_lost_lookup(tall_picture, 0, 6, 0);

    ring.configure(1, 1, 0, 3);
    motion.queue_picture(small_picture, 1, 1);
    motion.push_advance(small_picture, 0);
    while (!motion.row_written(small_picture, 0))
      @(posedge core_clk);
    motion.push_stored_lookup(small_picture, 1, 1, 1);
    wait_motion_quiet();

    ring.configure(MOTION_WIDTH, MOTION_HEIGHT, 0, 3);
    motion.queue_row(last_picture, 0, MOTION_WIDTH, MOTION_HEIGHT);
    motion.push_advance(last_picture, 0);
    while (!motion.row_written(last_picture, 0))
      @(posedge core_clk);
    for (int x = 0; x < 2; x++)
      motion.push_lost_lookup(small_picture, x, 2, x);
    motion.push_lost_lookup(small_picture, 0, 3, 2);
    wait_motion_quiet();
    for (int y = 1; y < MOTION_HEIGHT; y++)
      motion.queue_row(last_picture, y, MOTION_WIDTH, MOTION_HEIGHT);
    follow_to_end(last_picture);
  endtask

  // A 1x5 picture whose row 4 waits for the even slot, which row 2 holds live, and a 1x2 picture
  // whose header follows the last beat of that row at once. The write buffer takes the header while
  // row 4 waits, so row 4 claims its slot after the smaller picture has started and must keep the
  // size of its own picture.
  localparam logic [7:0] WAITING_PICTURE = 8'h06;

  task automatic check_previous_claim();
    logic [7:0] next_picture = WAITING_PICTURE + 8'd1;
    int         last = -1;
    int         header_cycle;

    ring.configure(1, 5, 0, 3);
    motion.queue_picture(WAITING_PICTURE, 1, 5);
    motion.push_advance(WAITING_PICTURE, 0);
    wait_motion_header(WAITING_PICTURE);

    // smaller set before the next header
    ring.write(REG_HEIGHT, 8'd2);
    ring.commit();
    ring.wait_loaded();
    motion.queue_picture(next_picture, 1, 2);

    // rows 1 and 2 release rows 0 and 1, so row 4 waits behind row 2
    for (int y = 1; y <= 2; y++) begin
      while (!motion.row_written(WAITING_PICTURE, y))
        @(posedge core_clk);
      motion.push_stored_lookup(WAITING_PICTURE, 0, 2 * y, y);
    end

    // The header must be taken in the cycle after the last beat of row 4, while row 4 is unclaimed,
    // because a header offered later waits for the quadrants that row 4 holds.
    do
      @(negedge core_clk);
    while (!(bmv_valid && bmv_ready && bmv_first && bmv_data[23:16] == next_picture));
    for (int i = 0; i < motion.writes.size(); i++)
      if (motion.writes[i].picture == WAITING_PICTURE && motion.writes[i].row == 8'd4)
        last = i;
    if (last < 0 || !motion.writes[last].complete || motion.writes[last].last_cycle != motion.cycle
        || motion.writes[last].early_claimed)
      fail($sformatf("bench sequence error: the header of picture %0d was not taken right after row 4 of picture %0d while that row waited for its slot",
                     next_picture, WAITING_PICTURE));
    header_cycle = motion.cycle + 1;
    wait_core(40);
    if (motion.writes[last].early_claimed)
      fail($sformatf("bench sequence error: row 4 of picture %0d claimed its slot before row 3 was looked up", WAITING_PICTURE));

    // row 3 releases row 2, and row 4 is judged as 1x5
    while (!motion.row_written(WAITING_PICTURE, 3))
      @(posedge core_clk);
    motion.push_stored_lookup(WAITING_PICTURE, 1, 6, 0);
    while (!motion.row_written(WAITING_PICTURE, 4))
      @(posedge core_clk);
    for (int y = 8; y < 10; y++)
      for (int x = 0; x < 2; x++)
        for (int block = 0; block < 4; block++)
          motion.push_stored_lookup(WAITING_PICTURE, x, y, block);
    motion.push_lost_lookup(WAITING_PICTURE, 0, 10, 0);
    motion.push_lost_lookup(next_picture, 0, 4, 1);
    wait_motion_quiet();
    $display("previous picture claim: header of picture %0d taken at cycle %0d, right after row 4 of picture %0d, which was found after its claim",
             next_picture, header_cycle, WAITING_PICTURE);

    motion.push_advance(next_picture, 0);
    wait_motion_quiet();
    follow_to_end(next_picture);
    wait_motion_quiet();
  endtask

  task automatic run_motion();
    int unsigned stall_bound, longest_bound, request_stall_bound;
    string       quadrants [2] = '{"top", "bottom"};

    set_watchdog(0, 0);
    ring.configure(MOTION_WIDTH, MOTION_HEIGHT, 0, 3);

    // nothing stored and no picture yet
    motion.request_mode = MODE_DIRECT;
    for (int row = 0; row < 2 * MOTION_HEIGHT; row++)
      motion.push_lookup(8'hfe, (3 * row) % (2 * MOTION_WIDTH), row, row % 4);
    motion.push_lookup(8'hfe, 2 * MOTION_WIDTH, 0, 0);
    motion.push_lookup(8'h7e, 255, 1, 1);
    motion.push_lookup(8'h41, 0, 0, 2);
    motion.push_advance(8'hfe, 0);
    wait_motion_quiet();

    check_shrink();
    check_previous_size();

    // A request every cycle on the row being written, all on the memory being written. The top
    // quadrants' memory takes them for two pictures, then the bottom quadrants' memory.
    motion.lag = 0;
    for (int half = 0; half < 2; half++) begin
      motion.queue_picture(8'hfe + 8'(2 * half), MOTION_WIDTH, MOTION_HEIGHT);
      motion.queue_picture(8'hff + 8'(2 * half), MOTION_WIDTH, MOTION_HEIGHT);
      motion.top_only = half == 0;
      motion.bottom_only = half == 1;
      motion.reset_counts();
      motion.count_enable = 1'b1;
      motion.request_mode = MODE_FOLLOW;
      wait_motion_written();
      motion.count_enable = 1'b0;

      // Each of the four words of a macroblock waits at most 8 cycles and then takes the memory,
      // so a macroblock holds the write path for at most 36 cycles against its 9 beats.
      stall_bound = 27 * motion.counted_macroblocks + 64;
      longest_bound = 48;
      request_stall_bound = 4 * motion.counted_macroblocks + 16;
      $display("motion, %s quadrants: bmv_ready low for %0d cycles over %0d macroblocks (bound %0d), longest %0d (bound %0d); mreq_ready low for %0d cycles (bound %0d)",
               quadrants[half], motion.bmv_stall_cycles, motion.counted_macroblocks, stall_bound,
               motion.bmv_stall_longest, longest_bound, motion.mreq_stall_cycles, request_stall_bound);
      if (motion.bmv_stall_cycles > stall_bound || motion.bmv_stall_longest > longest_bound)
        fail("base motion writes starved by lookups: bmv_ready low beyond the bound");
      if (motion.mreq_stall_cycles > request_stall_bound)
        fail("mreq_ready low beyond one cycle for each word written");
    end

    // base motion runs ahead of the compensator and waits for its slots
    motion.top_only = 1'b0;
    motion.bottom_only = 1'b0;
    motion.lag = 1;
    motion.queue_picture(8'h02, MOTION_WIDTH, MOTION_HEIGHT);
    motion.queue_picture(8'h03, MOTION_WIDTH, MOTION_HEIGHT);
    wait_motion_written();
    wait_follow_row(motion.plan.size() - 1);
    wait_core(64);

    // every column of the widest picture, and row numbers up to the tallest
    ring.configure(120, 2, 0, 3);
    motion.lag = 0;
    motion.queue_picture(8'h04, 120, 2);
    wait_motion_written();
    wait_follow_row(motion.plan.size() - 1);
    wait_core(64);
    ring.configure(2, 68, 0, 3);
    motion.lag = 1;
    motion.queue_picture(8'h05, 2, 68);
    wait_motion_written();
    wait_follow_row(motion.plan.size() - 1);
    wait_core(64);

    // Requests beyond the picture come last, so that nothing checked after them depends on
    // whether a row beyond the last one releases the rows before it.
    motion.request_mode = MODE_DIRECT;
    motion.push_lookup(8'h05, 3, 2 * 67 + 1, 2);
    motion.push_lookup(8'hfd, 0, 0, 0);
    motion.push_lookup(8'h05, 4, 2 * 67, 0);
    for (int y = 2 * 68; y < 256; y += 13)
      motion.push_lookup(8'h05, y % 4, y, 1);
    wait_motion_quiet();

    check_previous_claim();
    motion.report();
  endtask

  // STATUS TRANSFER PERIOD
  // Back-to-back reads of one counter's low byte during traffic. A change lies between the read
  // that shows it and the read before, so two changes must span at least the 256-cycle copy period,
  // less a ring cycle of synchronizer jitter at each end.
  localparam real RING_PERIOD_NS = 10.0;

  logic        watching = 1'b0;
  logic        watching_stopped = 1'b1;
  int unsigned copies_seen = 0;

  task automatic watch_status_copies(input logic [6:0] address);
    logic [7:0] value, last_value;
    realtime    read_time, last_read_time, change_floor;
    realtime    shortest = 0.0;
    logic       change_seen = 1'b0;
    realtime    limit = 256.0 * core_period_ns - 2.0 * RING_PERIOD_NS;

    watching_stopped = 1'b0;
    ring.read(address, last_value);
    last_read_time = $realtime;
    while (watching) begin
      ring.read(address, value);
      read_time = $realtime;
      if (value != last_value) begin
        if (change_seen && read_time - change_floor < limit)
          fail($sformatf("register %02h changed twice within %0.1f ns, less than the 256 core cycles between status transfers",
                         address, read_time - change_floor));
        if (change_seen && (shortest == 0.0 || read_time - change_floor < shortest))
          shortest = read_time - change_floor;
        change_floor = last_read_time;
        change_seen = 1'b1;
        copies_seen++;
      end
      last_value = value;
      last_read_time = read_time;
    end
    $display("status: %0d changes of register %02h, closest pair at most %0.1f ns apart (limit %0.1f ns)", copies_seen,
             address, shortest, limit);
    watching_stopped = 1'b1;
  endtask

  // The core clock is slowed for this check. At 909 ps one status transfer lasts some 60 core
  // cycles, so a copy period cut short by less than that would not show.
  localparam real STATUS_CORE_PERIOD_NS = 2.9;

  task automatic check_status_period(input string cases);
    int  macroblocks;
    real period_before = core_period_ns;

    pixels.load({cases, "/sustained"});
    macroblocks = pixels.macroblocks_in(0, 0);
    set_watchdog(macroblocks, 400);
    configure_segment(0);
    set_core_period(STATUS_CORE_PERIOD_NS);

    watching = 1'b1;
    fork
      watch_status_copies(REG_MBB_FILTER);
    join_none
    pixels.expect_segments(0, 0);
    pixels.stream(0, 0);
    wait_output();
    watching = 1'b0;
    while (!watching_stopped)
      @(posedge ring_clk);
    if (copies_seen < 8)
      fail($sformatf("bench sequence error: %0d counter changes seen, too few to check the status transfer period", copies_seen));
    check_macroblock_counts(pixels.source_macroblocks_in(0, 0), macroblocks);
    set_core_period(period_before);
  endtask

  // RUN: RING
  task automatic run_ring(input string cases);
    logic [7:0] value;
    // each address one bit away from this node's, and two more
    logic [7:0] other_node [10] = '{8'h14, 8'h17, 8'h11, 8'h1d, 8'h05, 8'h35, 8'h55, 8'h95, 8'h00, 8'hff};

    set_watchdog(0, 0);

    // reset values; the core's resend after power-up may already show as loaded
    ring.expect_configuration_registers("at reset");
    ring.read(REG_COMMIT, value);
    $display("ring: COMMIT reads %02h after power-up", value);
    if (value != 8'h00 && value != 8'h02)
      fail($sformatf("COMMIT mismatch at reset: expected 00 or 02, seen %02h", value));
    for (logic [6:0] address = REG_MB_IN; address <= 7'h11; address++)
      ring.expect_register(address, 8'h00, "counter with no traffic");

    // unknown registers read 0 and keep nothing, and a write to one reaches no other register
    for (logic [7:0] address = 8'h12; address < 8'h80; address++)
      ring.write(address[6:0], 8'h5a ^ address);
    for (logic [7:0] address = 8'h12; address < 8'h80; address++)
      ring.expect_register(address[6:0], 8'h00, "unknown after a write");
    ring.expect_configuration_registers("after writes to unknown registers");
    ring.write(REG_ID, 8'h3c);
    ring.expect_register(REG_ID, 8'ha7, "ID after a write");

    // writes in both orders, with complementary data and the bits that the registers lack
    ring.write(REG_CTRL, 8'hfd);
    ring.write(REG_WIDTH, 8'h5a);
    ring.write(REG_HEIGHT, 8'h33);
    ring.write(REG_CROP_BOTTOM, 8'h3a);
    ring.expect_configuration_registers("after writes");
    ring.write(REG_CROP_BOTTOM, 8'hc5);
    ring.write(REG_HEIGHT, 8'hcc);
    ring.write(REG_WIDTH, 8'ha5);
    ring.write(REG_CTRL, 8'h02);
    ring.expect_configuration_registers("after writes");

    // frames for other nodes pass unchanged and touch nothing here
    foreach (other_node[i]) begin
      ring.send_frame(other_node[i], {1'b1, REG_WIDTH}, 8'h33, 3);
      ring.send_frame(other_node[i], {1'b0, REG_ID}, 8'hc3, 3);
      ring.send_frame(other_node[i], {1'b1, REG_COMMIT}, 8'h01, 3);
    end
    ring.expect_configuration_registers("after frames for other nodes");
    ring.read(REG_COMMIT, value);
    if (value[0])
      fail("COMMIT busy after a commit addressed to another node");

    // short frames are forwarded and do nothing
    ring.send_frame(8'h15, 8'h00, 8'h00, 1);
    ring.send_frame(8'h15, {1'b1, REG_WIDTH}, 8'h00, 2);
    ring.send_frame(8'h15, {1'b1, REG_COMMIT}, 8'h00, 2);
    ring.send_frame(8'h15, {1'b0, REG_ID}, 8'h00, 2);
    ring.expect_configuration_registers("after short frames");
    ring.read(REG_COMMIT, value);
    if (value[0])
      fail("COMMIT busy after a short commit frame");

    // a commit during traffic is applied at the next motion picture start
    ring.configure(MOTION_WIDTH, MOTION_HEIGHT, 0, 3);
    motion.lag = 0;
    motion.queue_picture(8'h30, MOTION_WIDTH, MOTION_HEIGHT);
    motion.request_mode = MODE_FOLLOW;
    wait_follow_row(2);
    ring.write(REG_WIDTH, 8'd4);
    ring.write(REG_HEIGHT, 8'd2);
    ring.commit();
    ring.wait_loaded();
    wait_core(200);
    motion.queue_picture(8'h31, 4, 2);
    motion.queue_picture(8'h32, 4, 2);
    wait_motion_written();
    wait_follow_row(motion.plan.size() - 1);
    wait_core(64);
    motion.request_mode = MODE_DIRECT;
    for (int x = 6; x < 14; x++)
      motion.push_lookup(8'h32, x, 3, 0);
    wait_motion_quiet();
    motion.report();

    check_status_period(cases);
    $display("ring: %0d bytes forwarded unchanged, %0d read bytes replaced", ring.forwarded_bytes, ring.replaced_bytes);
  endtask

  // RUN: CORE RESET
  task automatic run_core_reset(input string cases);
    int   target;
    int   header_count;
    int   chosen;
    logic same_config;
    logic [7:0] value;

    pixels.load({cases, "/core_reset"});
    if (pixels.segments() < 2)
      fail("bench sequence error: core_reset needs segments 00 and 01");
    set_watchdog(pixels.macroblocks_in(0, 1), 500);
    same_config = pixels.segment_width[0] == pixels.segment_width[1] && pixels.segment_height[0] == pixels.segment_height[1]
                  && pixels.segment_crop[0] == pixels.segment_crop[1] && pixels.segment_ctrl[0] == pixels.segment_ctrl[1];
    configure_segment(0);

    // beat 20 of a macroblock in the middle of segment 00
    chosen = pixels.macroblocks_in(0, 0) / 2;
    target = -1;
    header_count = 0;
    for (int i = pixels.segment_expected_start[0]; i < pixels.segment_expected_start[1]; i++)
      if (pixels.expected_beat[i][256]) begin
        if (header_count >= chosen && target < 0 && pixels.expected_beat[i][24 +: 8] >= 20)
          target = i + 20;
        header_count++;
      end
    if (target < 0)
      fail("bench sequence error: segment 00 has no macroblock with a beat 20 to reset at");

    motion.lag = 0;
    motion.start_continuous(8'h40);
    motion.request_mode = MODE_FOLLOW;
    pixels.expect_segments(0, 1);
    pixels.stream(0, same_config ? 1 : 0);

    while (!(pred_valid && pixels.check_index == target && mreq_valid))
      @(negedge core_clk);
    $display("core reset at pred_ beat %0d (beat 20 of macroblock %0d)", target, pixels.expected_macroblock[target]);
    pixels.restart_index = pixels.segment_expected_start[1];
    expect_core_offers = 1'b1;
    core_rst_n = 1'b0;

    // ring writes go on during the core reset, and it ends between two of them
    ring.write(REG_CTRL, 8'(pixels.segment_ctrl[0] ^ 3));
    ring.read(REG_ID, value);
    @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    ring.note_core_reset();
    ring.write(REG_WIDTH, 8'(pixels.segment_width[0] == 1 ? 2 : pixels.segment_width[0] - 1));
    wait_readies();
    if (expect_core_offers)
      fail("bench sequence error: the first cycle after the core reset was not checked");

    if (!same_config) begin
      wait_source();
      motion.pause_picture_starts();
      configure_segment(1);
      motion.hold_picture_start = 1'b0;
      pixels.stream(1, 1);
    end
    wait_output();
    stop_motion();
    motion.report();
    check_macroblock_counts(-1, pixels.macroblocks_in(1, 1));

    // A commit made during a core reset stays busy until the core is back, and a second commit
    // while it is busy is ignored.
    @(negedge core_clk);
    commit_across_reset = 1'b1;
    core_rst_n = 1'b0;
    wait_core(8);
    ring.write(REG_WIDTH, 8'd3);
    ring.write(REG_HEIGHT, 8'd2);
    ring.commit();
    ring.read(REG_COMMIT, value);
    if (!value[0])
      fail($sformatf("COMMIT mismatch during a core reset: expected busy, seen %02h", value));
    ring.write(REG_WIDTH, 8'd9);
    ring.commit();
    wait_ring(20);
    ring.read(REG_COMMIT, value);
    if (!value[0])
      fail($sformatf("COMMIT mismatch while the core stays in reset: expected busy, seen %02h", value));
    @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    ring.wait_loaded();
    ring.expect_register(REG_WIDTH, 8'd9, "WIDTH after a write during a busy commit");
    wait_readies();
    commit_across_reset = 1'b0;
    motion.force_size(3, 2);
    motion.request_mode = MODE_DIRECT;
    for (int x = 0; x < 20; x++)
      motion.push_lookup(8'h60, x, x % 4, x % 4);
    wait_motion_quiet();
    motion.report();
  endtask

  // RUN: RING RESET
  task automatic run_ring_reset();
    logic [7:0] value;

    set_watchdog(0, 0);

    // three commits, so a toggling handshake would now sit in the odd phase
    ring.configure(5, 4, 2, 1);
    ring.configure(7, 4, 4, 2);
    ring.configure(MOTION_WIDTH, MOTION_HEIGHT, 0, 3);

    motion.lag = 0;
    motion.queue_picture(8'h50, MOTION_WIDTH, MOTION_HEIGHT);
    motion.request_mode = MODE_FOLLOW;
    wait_follow_row(1);

    // the ring reset lands inside a read frame
    fork
      ring.send_frame(8'h15, {1'b0, REG_CTRL}, 8'h00, 3);
      begin
        wait_ring(2);
        #2.7 ring_rst_n = 1'b0;
      end
    join
    ring.send_frame(8'h16, {1'b1, REG_WIDTH}, 8'h44, 3);
    wait_ring(2);
    #4.1 ring_rst_n = 1'b1;
    ring.note_ring_reset();
    expect_ring_access = 1'b1;
    @(posedge ring_clk);
    #2.0;
    ring.expect_register(REG_ID, 8'ha7, "ID in the first cycle after the ring reset");
    if (expect_ring_access)
      fail("bench sequence error: the first ring cycle after the reset was not checked");

    ring.expect_configuration_registers("after the ring reset");
    ring.expect_register(REG_COMMIT, 8'h00, "COMMIT after the ring reset");

    // the core keeps the last set it loaded, so the next pictures are still 6 wide
    motion.queue_picture(8'h51, MOTION_WIDTH, MOTION_HEIGHT);
    motion.queue_picture(8'h52, MOTION_WIDTH, MOTION_HEIGHT);
    wait_motion_written();
    wait_follow_row(motion.plan.size() - 1);
    wait_core(64);
    motion.request_mode = MODE_DIRECT;
    for (int x = 2 * MOTION_WIDTH - 2; x < 2 * 120; x += 9)
      motion.push_lookup(8'h52, x, 2 * MOTION_HEIGHT - 1, 3);
    wait_motion_quiet();

    ring.configure(MOTION_WIDTH, MOTION_HEIGHT, 0, 3);
    ring.expect_register(REG_COMMIT, 8'h02, "COMMIT after the next commit");
    motion.report();
  endtask

  // RUN: BACKPRESSURE
  task automatic run_backpressure(input string cases, input string folder);
    int width, height;
    logic [7:0] picture;

    pixels.load({cases, "/", folder});
    set_watchdog(pixels.macroblocks_in(0, pixels.segments() - 1), 1200);

    // On one-column segments the sink is slower than the upsampler, so the first beat of a
    // macroblock often meets a port still holding the last beat of the one before.
    pixels.source_gaps = 1'b1;
    pixels.ready_random = 1'b1;
    pixels.slow_narrow_sink = 1'b1;
    motion.source_gaps = 1'b1;
    motion.request_gaps = 1'b1;
    motion.lag = 1;
    motion.request_mode = MODE_FOLLOW;
    picture = 8'h90;
    pixels.expect_segments(0, pixels.segments() - 1);
    for (int segment = 0; segment < pixels.segments(); segment++) begin
      wait_motion_written();
      configure_segment(segment);
      width = pixels.segment_width[segment] < 8 ? pixels.segment_width[segment] : 8;
      height = pixels.segment_height[segment] < 4 ? pixels.segment_height[segment] : 4;
      motion.queue_picture(picture, width, height);
      picture++;
      pixels.stream(segment, segment);
      wait_source();
    end
    wait_output();
    wait_motion_written();
    stop_motion();
    motion.report();
    check_macroblock_counts(pixels.source_macroblocks_in(0, pixels.segments() - 1),
                            pixels.macroblocks_in(0, pixels.segments() - 1));
  endtask

  // RUN: LATE COMMIT
  // Set A (7x1, cropping only, 42 beats a macroblock) is active when the header of picture N+1
  // enters the intake behind the macroblocks of picture N. Set B (CROP_BOTTOM 4, so 36 beats, and
  // deblocking on) is committed after that header was transferred, while it still waits inside.
  // N+1 must keep A, which the samples show as well: they must repeat those of N, whose
  // macroblocks are the same. B applies from N+2, whose filtered edges must change its samples.
  localparam int         LATE_WIDTH = 7;
  localparam logic [7:0] LATE_PICTURE = 8'h70;

  function automatic logic [63:0] late_header(input int picture, input int column);
    logic [63:0] header = '0;
    header[7:0] = 8'(column);
    header[23:16] = LATE_PICTURE + 8'(picture);
    header[24] = column == 0;
    header[30:25] = 6'd30;
    header[36:31] = 6'd30;
    header[42:37] = 6'd30;
    header[57] = column > 0;
    header[59] = column > 0;
    header[61] = column < LATE_WIDTH - 1;
    return header;
  endfunction

  task automatic run_late_commit();
    int         first_beat [LATE_WIDTH];
    int         segment;
    logic [7:0] next_picture = LATE_PICTURE + 8'd1;
    int         changed;

    set_watchdog(3 * LATE_WIDTH, 1200);
    segment = pixels.segments();
    pixels.append_segment("picture N, set A", LATE_WIDTH, 1, 2, 2);
    for (int x = 0; x < LATE_WIDTH; x++) begin
      first_beat[x] = pixels.expected_beat.size();
      pixels.append_macroblock(late_header(0, x), 42);
    end
    pixels.append_segment("picture N+1, set A", LATE_WIDTH, 1, 2, 2);
    for (int x = 0; x < LATE_WIDTH; x++)
      pixels.append_macroblock(late_header(1, x), 42, first_beat[x]);
    pixels.append_segment("picture N+2, set B", LATE_WIDTH, 1, 4, 3);
    for (int x = 0; x < LATE_WIDTH; x++)
      pixels.append_macroblock(late_header(2, x), 36);

    // set A, with B written but not committed
    configure_segment(segment);
    ring.write(REG_CROP_BOTTOM, 8'd4);
    ring.write(REG_CTRL, 8'd3);

    // The sink takes one cycle in twenty, so N fills the block and N+1's header waits in the
    // intake. N+2 is held back until B is loaded.
    pixels.sink_sparse = 1'b1;
    pixels.expect_segments(segment, segment + 2);
    pixels.stream(segment, segment + 1);
    do
      @(negedge core_clk);
    while (!(bpix_valid && bpix_ready && bpix_first && bpix_data[24] && bpix_data[23:16] == next_picture));
    @(posedge core_clk);
    $display("late commit: header of picture %0d transferred at %0t, with %0d of %0d pred_ beats out", next_picture, $time,
             pixels.check_index - pixels.segment_expected_start[segment],
             pixels.segment_expected_start[segment + 1] - pixels.segment_expected_start[segment]);
    ring.commit();
    ring.wait_loaded();
    $display("late commit: set B loaded by %0t", $time);
    if (pixels.check_index >= pixels.segment_expected_start[segment + 1])
      fail("bench sequence error: picture N left before set B was loaded");
    pixels.sink_sparse = 1'b0;
    pixels.extend(segment + 2);
    wait_source();
    wait_output();

    // set B filters the edges between macroblocks
    for (int x = 0; x < LATE_WIDTH; x++) begin
      int third = pixels.segment_expected_start[segment + 2] + 37 * x;
      changed = 0;
      for (int beat = 1; beat <= 24; beat++)
        changed += pixels.seen_beat[third + beat] != pixels.seen_beat[first_beat[x] + beat];
      if (changed == 0)
        fail($sformatf("macroblock %0d of picture %0d has the samples of picture %0d, so set B did not turn deblocking on", x,
                       LATE_PICTURE + 8'd2, LATE_PICTURE));
    end
    check_macroblock_counts(3 * LATE_WIDTH, 3 * LATE_WIDTH);
  endtask

  // RUN: STALL
  // The sink stops until the intake has refused a beat for a long stretch, so that every buffer
  // behind it is full, and then takes at full rate again. This repeats at a few points of the picture.
  localparam int BLOCKED_CYCLES = 200;

  task automatic hold_sink_until_blocked();
    int blocked = 0;
    int cycles = 0;
    pixels.sink_held = 1'b1;
    while (blocked < BLOCKED_CYCLES) begin
      @(posedge core_clk);
      if (pixels.source_done())
        fail("bench sequence error: the source ran dry before the intake refused a beat");
      if (cycles > 20000)
        fail("bpix_ready never stayed low while pred_ready was held low");
      blocked = bpix_valid && !bpix_ready ? blocked + 1 : 0;
      cycles++;
    end
    $display("stall: intake blocked %0d cycles after %0d cycles with pred_ready low, %0d macroblocks out",
             blocked, cycles, pixels.header_cycle.size());
    pixels.sink_held = 1'b0;
  endtask

  task automatic run_stall(input string cases);
    int macroblocks;
    int stops [3] = '{0, 11, 37};

    pixels.load({cases, "/sustained"});
    macroblocks = pixels.macroblocks_in(0, 0);
    if (macroblocks < 48)
      fail("bench sequence error: stall needs a segment of at least 48 macroblocks");
    set_watchdog(macroblocks, 600);
    configure_segment(0);
    pixels.expect_segments(0, 0);
    pixels.stream(0, 0);
    foreach (stops[i]) begin
      while (pixels.header_cycle.size() < stops[i])
        @(posedge core_clk);
      hold_sink_until_blocked();
    end
    wait_output();
    check_macroblock_counts(pixels.source_macroblocks_in(0, 0), macroblocks);
  endtask

  // RUN SELECTION
  initial begin
    string test;
    string cases;
    string folder;
    int    seed;

    if (!$value$plusargs("test=%s", test))
      test = "sustained";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    if (!$value$plusargs("folder=%s", folder))
      folder = "edges";
    if ($value$plusargs("seed=%d", seed)) begin
      pixels.random_state = pixels.random_state ^ seed;
      motion.random_state = motion.random_state ^ (seed * 7919);
    end

    power_up();
    case (test)
      "sustained":    run_sustained(cases);
      "power_virus":  run_power_virus(cases);
      "edges":        run_edges(cases);
      "motion":       run_motion();
      "ring":         run_ring(cases);
      "core_reset":   run_core_reset(cases);
      "ring_reset":   run_ring_reset();
      "backpressure": run_backpressure(cases, folder);
      "stall":        run_stall(cases);
      "late_commit":  run_late_commit();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    wait_core(16);
    $display("%s: %0d core cycles", test, core_cycle);
    $display("BENCH PASS");
    $finish;
  end
endmodule
