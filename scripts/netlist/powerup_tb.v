`timescale 1ns/100fs

module powerup_tb;

  localparam real CORE_HALF = 0.4545;   // 909 ps core clock, which needs the 100 fs precision
  localparam real RING_HALF = 5.0;      // 10 ns ring clock
  localparam real RING_FIRST = 7.0;     // first ring_clk rise after power-up
  localparam real RING_RELEASE = 60.0;  // ring_rst_n rise after power-up
  localparam real WINDOW = 300.0;       // length of one power-up

  // Ring reset values of the configuration set
  localparam [7:0] WIDTH_RESET = 8'd120;
  localparam [7:0] HEIGHT_RESET = 8'd68;
  localparam [3:0] CROP_RESET = 4'd8;

  // PORTS
  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          core_rst_n = 1'b1;
  reg          ring_rst_n = 1'b1;
  reg          scan_en = 1'b0;
  reg          scan_mode = 1'b0;
  reg  [15:0]  scan_in = 16'h0000;
  wire [15:0]  scan_out;
  `include "dut.vh"

  // CLOCKS
  // Both clocks stop low between power-ups and start again with the phase of a fresh power-up.
  reg   running = 1'b0;
  event start;

  always begin
    @(start);
    while (running) begin
      #CORE_HALF core_clk = 1'b1;
      #CORE_HALF core_clk = 1'b0;
    end
  end

  always begin
    @(start);
    #RING_FIRST;
    while (running) begin
      ring_clk = 1'b1;
      #RING_HALF ring_clk = 1'b0;
      #RING_HALF;
    end
  end

  // LOADS SEEN BY THE CORE
  // A load is counted at a core_clk edge with cfg_load high and the core reset not asserted, because only then can
  // the units take it. An unknown cfg_load or reset counts against the design.
  integer powerup;
  integer loads;
  integer wrong_loads;
  real    start_time;

  wire [7:0] loaded_width = dut.u_ring.u_core.cfg_width;
  wire [7:0] loaded_height = dut.u_ring.u_core.cfg_height;
  wire [3:0] loaded_crop = dut.u_ring.u_core.cfg_crop_bottom;
  wire       loaded_crop_en = dut.u_ring.u_core.cfg_crop_en;
  wire       loaded_deblock_en = dut.u_ring.u_core.cfg_deblock_en;
  wire       reset_set = loaded_width === WIDTH_RESET && loaded_height === HEIGHT_RESET && loaded_crop === CROP_RESET
                         && loaded_crop_en === 1'b1 && loaded_deblock_en === 1'b1;

  always @(posedge core_clk)
    if (running && dut.core_rst !== 1'b1 && dut.u_ring.u_core.cfg_load !== 1'b0) begin
      loads = loads + 1;
      if (!reset_set)
        wrong_loads = wrong_loads + 1;
      $display("LOAD powerup %0d at %0.3f ns: width %0d height %0d crop_bottom %0d crop_en %b deblock_en %b load %b%0s",
               powerup, $realtime - start_time, loaded_width, loaded_height, loaded_crop, loaded_crop_en,
               loaded_deblock_en, dut.u_ring.u_core.cfg_load, reset_set ? "" : " (not the reset set)");
    end

  // POWER-UP STATES
  // The flops are set by hierarchical assignment while both clocks are stopped. Icarus takes this for variables of
  // an always_ff block, which the language itself reserves for that block.
  integer seed;

  task power_up_failing(input integer variant);
    begin
      dut.u_ring_rst_sync.stage1 = 1'b1;
      dut.u_ring_rst_sync.stage2 = 1'b1;
      dut.u_ring.u_node.cfg_req = 1'b0;
      dut.u_ring.u_node.u_cfg_ack_sync.stage1 = 1'b0;
      dut.u_ring.u_node.u_cfg_ack_sync.stage2 = 1'b0;
      dut.u_ring.u_node.commit_waiting = variant != 2;
      dut.u_ring.u_node.commit_sending = 1'b0;
      dut.u_ring.u_node.u_resend_sync.stage1 = variant != 1;
      dut.u_ring.u_node.u_resend_sync.stage2 = variant != 1;
      dut.u_ring.u_node.committed = {2'b01, 4'd3, 8'd5, 8'd3};   // cropping off, crop 3, height 5, width 3

      // Core released and waiting for its set
      dut.u_core_rst_sync.stage1 = 1'b1;
      dut.u_core_rst_sync.stage2 = 1'b1;
      dut.u_ring.u_core.cfg_load = 1'b0;
      dut.u_ring.u_core.cfg_held = 1'b0;
      dut.u_ring.u_core.resend = 1'b0;
      dut.u_ring.u_core.u_cfg_receive.ack = 1'b0;
      dut.u_ring.u_core.u_cfg_receive.armed = 1'b0;
      dut.u_ring.u_core.u_cfg_receive.u_req_sync.stage1 = 1'b0;
      dut.u_ring.u_core.u_cfg_receive.u_req_sync.stage2 = 1'b0;
    end
  endtask

  task power_up_random;
    integer index;
    begin
      // Reset synchronizers
      dut.u_core_rst_sync.stage1 = $random(seed);
      dut.u_core_rst_sync.stage2 = $random(seed);
      dut.u_ring_rst_sync.stage1 = $random(seed);
      dut.u_ring_rst_sync.stage2 = $random(seed);

      // Ring half
      dut.u_ring.u_node.in_byte = $random(seed);
      dut.u_ring.u_node.in_frame = $random(seed);
      dut.u_ring.u_node.last_frame = $random(seed);
      dut.u_ring.u_node.after_address = $random(seed);
      dut.u_ring.u_node.after_command = $random(seed);
      dut.u_ring.u_node.command = $random(seed);
      dut.u_ring.u_node.ctrl = $random(seed);
      dut.u_ring.u_node.width = $random(seed);
      dut.u_ring.u_node.height = $random(seed);
      dut.u_ring.u_node.crop_bottom = $random(seed);
      dut.u_ring.u_node.committed = $random(seed);
      dut.u_ring.u_node.commit_waiting = $random(seed);
      dut.u_ring.u_node.commit_sending = $random(seed);
      dut.u_ring.u_node.loaded = $random(seed);
      dut.u_ring.u_node.cfg_req = $random(seed);
      dut.u_ring.u_node.cfg_hold = $random(seed);
      dut.u_ring.u_node.u_cfg_ack_sync.stage1 = $random(seed);
      dut.u_ring.u_node.u_cfg_ack_sync.stage2 = $random(seed);
      dut.u_ring.u_node.u_resend_sync.stage1 = $random(seed);
      dut.u_ring.u_node.u_resend_sync.stage2 = $random(seed);
      dut.u_ring.u_node.u_status_receive.ack = $random(seed);
      dut.u_ring.u_node.u_status_receive.armed = $random(seed);
      dut.u_ring.u_node.u_status_receive.u_req_sync.stage1 = $random(seed);
      dut.u_ring.u_node.u_status_receive.u_req_sync.stage2 = $random(seed);
      dut.u_ring.u_node.status_count = {$random(seed), $random(seed), $random(seed)};
      dut.u_ring.u_node.ring_out = $random(seed);
      dut.u_ring.u_node.ring_out_frame = $random(seed);

      // Core half
      dut.u_ring.u_core.cfg_set = $random(seed);
      dut.u_ring.u_core.cfg_load = $random(seed);
      dut.u_ring.u_core.cfg_held = $random(seed);
      dut.u_ring.u_core.resend = $random(seed);
      dut.u_ring.u_core.u_cfg_receive.ack = $random(seed);
      dut.u_ring.u_core.u_cfg_receive.armed = $random(seed);
      dut.u_ring.u_core.u_cfg_receive.u_req_sync.stage1 = $random(seed);
      dut.u_ring.u_core.u_cfg_receive.u_req_sync.stage2 = $random(seed);
      dut.u_ring.u_core.period = $random(seed);
      dut.u_ring.u_core.status_req = $random(seed);
      dut.u_ring.u_core.status_hold = {$random(seed), $random(seed), $random(seed)};
      dut.u_ring.u_core.u_status_ack_sync.stage1 = $random(seed);
      dut.u_ring.u_core.u_status_ack_sync.stage2 = $random(seed);
      for (index = 0; index < 6; index = index + 1)
        dut.u_ring.u_core.count[index] = $random(seed);
    end
  endtask

  reg [8*400-1:0] state_line;

  task record_state;
    $sformat(state_line, "powerup %0d state: ring sync %b%b core sync %b%b cfg_req %b ack sync %b%b commit_waiting %b commit_sending %b resend sync %b%b committed %h cfg_hold %h core armed %b ack %b req sync %b%b held %b load %b",
             powerup, dut.u_ring_rst_sync.stage1, dut.u_ring_rst_sync.stage2, dut.u_core_rst_sync.stage1,
             dut.u_core_rst_sync.stage2, dut.u_ring.u_node.cfg_req, dut.u_ring.u_node.u_cfg_ack_sync.stage1,
             dut.u_ring.u_node.u_cfg_ack_sync.stage2, dut.u_ring.u_node.commit_waiting,
             dut.u_ring.u_node.commit_sending, dut.u_ring.u_node.u_resend_sync.stage1,
             dut.u_ring.u_node.u_resend_sync.stage2, dut.u_ring.u_node.committed, dut.u_ring.u_node.cfg_hold,
             dut.u_ring.u_core.u_cfg_receive.armed, dut.u_ring.u_core.u_cfg_receive.ack,
             dut.u_ring.u_core.u_cfg_receive.u_req_sync.stage1, dut.u_ring.u_core.u_cfg_receive.u_req_sync.stage2,
             dut.u_ring.u_core.cfg_held, dut.u_ring.u_core.cfg_load);
  endtask

  // POWER-UPS
  // The first three start from the failing state (commit waiting and resend, commit waiting alone, resend alone),
  // the rest from random states.
  localparam integer FAILING_STATES = 3;
  integer powerups;
  integer first_seed;
  integer failed;
  integer first_failed;
  reg     verbose;

  initial begin
    if (!$value$plusargs("powerups=%d", powerups))
      powerups = 200;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    first_seed = seed;
    verbose = $test$plusargs("verbose");
    failed = 0;
    first_failed = -1;
    #1;

    for (powerup = 0; powerup < FAILING_STATES + powerups; powerup = powerup + 1) begin
      loads = 0;
      wrong_loads = 0;
      start_time = $realtime;
      if (powerup < FAILING_STATES)
        power_up_failing(powerup);
      else
        power_up_random;
      record_state;
      if (powerup < FAILING_STATES || verbose)
        $display("%0s", state_line);

      // The synchronizer flops are cleared only by a falling rst_n, so the pins fall after the state is set. A pin
      // that is low from power-up holds these flops cleared in silicon, and a state set under a pin that is already
      // low would stand for a flop that came up released despite its clear.
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      running = 1'b1;
      -> start;

      fork
        begin
          repeat (3) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
        #RING_RELEASE ring_rst_n = 1'b1;
      join
      #(WINDOW - ($realtime - start_time));

      // CHECK
      if (dut.core_rst !== 1'b0 || dut.ring_rst !== 1'b0 || loads != 1 || wrong_loads != 0
          || dut.u_ring.u_core.cfg_held !== 1'b1 || !reset_set) begin
        failed = failed + 1;
        if (first_failed < 0)
          first_failed = powerup;
        if (powerup >= FAILING_STATES && !verbose)
          $display("%0s", state_line);
        $display("powerup %0d FAIL: %0d loads, %0d not the reset set, held %b, core set width %0d height %0d crop_bottom %0d crop_en %b deblock_en %b, resets %b%b",
                 powerup, loads, wrong_loads, dut.u_ring.u_core.cfg_held, loaded_width, loaded_height, loaded_crop,
                 loaded_crop_en, loaded_deblock_en, dut.core_rst, dut.ring_rst);
        $display("powerup %0d ring registers: width %0d height %0d crop_bottom %0d ctrl %b commit status %b",
                 powerup, dut.u_ring.u_node.width, dut.u_ring.u_node.height, dut.u_ring.u_node.crop_bottom,
                 dut.u_ring.u_node.ctrl, {dut.u_ring.u_node.loaded, dut.u_ring.u_node.busy});
      end
      else if (powerup < FAILING_STATES || verbose)
        $display("powerup %0d ok: one load of the reset set", powerup);

      // Both clocks stop low before the next power-up.
      running = 1'b0;
      #(2.0 * RING_HALF + 1.0);
    end

    if (failed == 0)
      $display("powerup check PASS: %0d power-ups (%0d from the failing state, %0d random from seed %0d) loaded only the reset set",
               FAILING_STATES + powerups, FAILING_STATES, powerups, first_seed);
    else
      $display("powerup check FAIL: %0d of %0d power-ups, first powerup %0d (seed %0d)", failed,
               FAILING_STATES + powerups, first_failed, first_seed);
    $finish;
  end

endmodule
