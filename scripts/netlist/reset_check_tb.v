`timescale 1ns/1ps

module reset_check_tb;

  localparam real CORE_HALF = 0.4545;   // 909 ps core clock
  localparam real RING_HALF = 5.0;      // 10 ns ring clock

  // PORTS
  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          scan_en = 1'b0;
  reg          scan_mode = 1'b0;
  reg  [15:0]  scan_in = 16'h0000;
  wire [15:0]  scan_out;
  `include "dut.vh"

  always #CORE_HALF core_clk = !core_clk;
  always #RING_HALF ring_clk = !ring_clk;

  // CONTROL OUTPUTS
  // scan_out is left out: in the functional mode it shows the last flop of each chain, which may be a data
  // flop without reset.
  localparam integer CONTROLS = 7 + 8;
  wire [CONTROLS-1:0] control = {ring_out, ring_out_frame, pred_first, pred_valid, mrsp_valid, mreq_ready,
                                 bmv_ready, bpix_ready};
  reg [8*16-1:0] control_name [0:CONTROLS-1];
  integer        unknown_count [0:CONTROLS-1];
  real           first_unknown [0:CONTROLS-1];
  integer        valid_edges = 0;
  reg            checking = 1'b0;
  integer        bit_index;
  integer        watch_index;

  initial begin
    control_name[0] = "bpix_ready";
    control_name[1] = "bmv_ready";
    control_name[2] = "mreq_ready";
    control_name[3] = "mrsp_valid";
    control_name[4] = "pred_valid";
    control_name[5] = "pred_first";
    control_name[6] = "ring_out_frame";
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
      control_name[7 + bit_index] = "ring_out";
    for (bit_index = 0; bit_index < CONTROLS; bit_index = bit_index + 1) begin
      unknown_count[bit_index] = 0;
      first_unknown[bit_index] = -1.0;
    end
  end

  // Any change is looked at, so an unknown between clock edges is caught as well.
  always @(control or checking)
    if (checking)
      for (watch_index = 0; watch_index < CONTROLS; watch_index = watch_index + 1)
        if (control[watch_index] !== 1'b0 && control[watch_index] !== 1'b1) begin
          if (unknown_count[watch_index] == 0)
            first_unknown[watch_index] = $realtime;
          unknown_count[watch_index] = unknown_count[watch_index] + 1;
        end

  always @(posedge core_clk)
    if (checking && pred_valid === 1'b1)
      valid_edges = valid_edges + 1;

  // RESET SEQUENCE
  integer hold_cycles;
  integer run_cycles;
  integer index;
  integer failed;
  integer data_unknown;

  initial begin
    if (!$value$plusargs("hold=%d", hold_cycles))
      hold_cycles = 16;
    if (!$value$plusargs("run=%d", run_cycles))
      run_cycles = 40;

    repeat (hold_cycles) @(posedge ring_clk);
    $display("reset held for %0d ring_clk cycles (%0.1f ns)", hold_cycles, $realtime);
    report_values("at the end of reset");
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    repeat (run_cycles) @(posedge ring_clk);
    #1;
    report_values("at the end of the run");

    failed = 0;
    for (index = 0; index < CONTROLS; index = index + 1)
      if (unknown_count[index] > 0) begin
        failed = failed + 1;
        if (index < 7)
          $display("UNKNOWN %0s first at %0.3f ns", control_name[index], first_unknown[index]);
        else
          $display("UNKNOWN %0s[%0d] first at %0.3f ns", control_name[index], index - 7, first_unknown[index]);
      end
    $display("note: pred_valid was high at %0d core_clk edges after release", valid_edges);

    data_unknown = 0;
    for (index = 0; index < 256; index = index + 1)
      if (pred_data[index] !== 1'b0 && pred_data[index] !== 1'b1)
        data_unknown = data_unknown + 1;
    for (index = 0; index < 64; index = index + 1)
      if (mrsp_data[index] !== 1'b0 && mrsp_data[index] !== 1'b1)
        data_unknown = data_unknown + 1;
    $display("data outputs not checked: %0d of 320 bits of pred_data and mrsp_data unknown at the end", data_unknown);

    if (failed == 0)
      $display("reset check PASS: %0d control bits known from release for %0d ring_clk cycles", CONTROLS, run_cycles);
    else
      $display("reset check FAIL: %0d of %0d control bits unknown after release", failed, CONTROLS);
    $finish;
  end

  task report_values(input [8*32-1:0] label);
    $display("%0s: bpix_ready %b bmv_ready %b mreq_ready %b mrsp_valid %b pred_valid %b pred_first %b ring_out_frame %b ring_out %b scan_out %b",
             label, bpix_ready, bmv_ready, mreq_ready, mrsp_valid, pred_valid, pred_first, ring_out_frame, ring_out,
             scan_out);
  endtask

endmodule
