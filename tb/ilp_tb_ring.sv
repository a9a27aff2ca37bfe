module ilp_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out,
  input  logic       ring_out_frame,
  output logic [7:0] loaded_width,     // set the core holds, as far as the bench knows
  output logic [7:0] loaded_height,
  output logic       commit_pending
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] NODE = 8'h15;

  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_WIDTH       = 7'h02;
  localparam logic [6:0] REG_HEIGHT      = 7'h03;
  localparam logic [6:0] REG_CROP_BOTTOM = 7'h04;
  localparam logic [6:0] REG_COMMIT      = 7'h05;

  localparam logic [7:0] RESET_CTRL   = 8'h03;
  localparam logic [7:0] RESET_WIDTH  = 8'd120;
  localparam logic [7:0] RESET_HEIGHT = 8'd68;
  localparam logic [7:0] RESET_CROP   = 8'd8;

  // BENCH VIEW OF THE RING SIDE
  logic [7:0] register_ctrl   = RESET_CTRL;
  logic [7:0] register_width  = RESET_WIDTH;
  logic [7:0] register_height = RESET_HEIGHT;
  logic [7:0] register_crop   = RESET_CROP;
  logic [7:0] committed_ctrl   = RESET_CTRL;
  logic [7:0] committed_width  = RESET_WIDTH;
  logic [7:0] committed_height = RESET_HEIGHT;
  logic [7:0] committed_crop   = RESET_CROP;

  initial begin
    ring_in = 8'h00;
    ring_in_frame = 1'b0;
    loaded_width = RESET_WIDTH;
    loaded_height = RESET_HEIGHT;
    commit_pending = 1'b0;
  end

  function automatic void fail(input string message);
    $display("ERROR ring: %s (time %0t)", message, $time);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // OUTPUT MONITOR
  // Every byte must leave exactly two ring_clk edges after it was sampled, and byte 2 of a read
  // addressed to this node is replaced. The synchronizer puts the reset two edges behind the pin,
  // so the output is compared loosely while the reset is entered or left.
  logic        check_enable = 1'b0;
  logic [5:0]  pin_history = '0;          // ring_rst_n at this edge and the ones before, newest in bit 0
  logic [7:0]  byte_delay [2] = '{8'h00, 8'h00};
  logic        frame_delay [2] = '{1'b0, 1'b0};
  logic        replace_delay [2] = '{1'b0, 1'b0};
  logic        previous_in_frame = 1'b0;
  int          frame_position = 0;
  logic [7:0]  frame_address = 8'h00;
  logic [7:0]  frame_command = 8'h00;
  logic [7:0]  read_value = 8'h00;
  int unsigned read_count = 0;
  int unsigned forwarded_bytes = 0;
  int unsigned replaced_bytes = 0;

  always @(posedge ring_clk) begin
    logic replace_now;
    pin_history = {pin_history[4:0], ring_rst_n};

    if (check_enable) begin
      if (!pin_history[3]) begin
        if (ring_out_frame)
          fail("ring_out_frame is high while the ring logic is in reset");
      end else if (pin_history[4] && pin_history[2] && pin_history[1]) begin
        if (ring_out_frame !== frame_delay[1])
          fail($sformatf("ring_out_frame mismatch: expected %0d two ring_clk cycles after the input, seen %0d",
                         frame_delay[1], ring_out_frame));
        if (frame_delay[1]) begin
          if (replace_delay[1]) begin
            read_value = ring_out;
            read_count++;
            replaced_bytes++;
          end else if (ring_out !== byte_delay[1]) begin
            fail($sformatf("ring_out mismatch: expected byte %02h forwarded unchanged, seen %02h", byte_delay[1], ring_out));
          end else begin
            forwarded_bytes++;
          end
        end
      end
    end

    // frames as the node sees them
    replace_now = 1'b0;
    if (ring_in_frame && pin_history[2]) begin
      frame_position = previous_in_frame ? frame_position + 1 : 0;
      if (frame_position == 0)
        frame_address = ring_in;
      if (frame_position == 1)
        frame_command = ring_in;
      replace_now = frame_position == 2 && frame_address == NODE && !frame_command[7];
    end
    previous_in_frame = ring_in_frame && pin_history[2];

    byte_delay[1] = byte_delay[0];
    frame_delay[1] = frame_delay[0];
    replace_delay[1] = replace_delay[0];
    byte_delay[0] = ring_in;
    frame_delay[0] = ring_in_frame;
    replace_delay[0] = replace_now;
  end

  // FRAME DRIVER
  // One process drives every frame, taking commands in order, so that the callers stay small.
  localparam int COMMAND_FRAME       = 0;
  localparam int COMMAND_READ        = 1;
  localparam int COMMAND_EXPECT      = 2;
  localparam int COMMAND_WAIT_LOADED = 3;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] byte0;
    logic [7:0] byte1;
    logic [7:0] byte2;
    logic [1:0] length;
  } command_t;

  command_t    command_queue [$];
  string       command_text [$];
  int unsigned commands_issued = 0;
  int unsigned commands_done = 0;
  logic [7:0]  command_result = 8'h00;
  logic [31:0] idle_random = 32'h1f2e3d4c;

  // Called at an edge. Bytes change 1 ns after an edge and are sampled at the next one, and the
  // idle byte after the frame is sampled before the next frame starts. Idle cycles carry changing
  // data so that the node must key on ring_in_frame.
  task automatic drive_frame(input command_t command);
    for (int i = 0; i < int'(command.length); i++) begin
      if (i > 0)
        @(posedge ring_clk);
      #1.0;
      ring_in = i == 0 ? command.byte0 : i == 1 ? command.byte1 : command.byte2;
      ring_in_frame = 1'b1;
    end
    @(posedge ring_clk);
    #1.0;
    idle_random = idle_random ^ (idle_random << 13);
    idle_random = idle_random ^ (idle_random >> 17);
    idle_random = idle_random ^ (idle_random << 5);
    ring_in = idle_random[7:0];
    ring_in_frame = 1'b0;
  endtask

  task automatic read_frame(input logic [7:0] address, output logic [7:0] value);
    @(posedge ring_clk);
    read_frame_now(address, value);
  endtask

  task automatic read_frame_now(input logic [7:0] address, output logic [7:0] value);
    int unsigned count_before = read_count;
    int unsigned wait_edges = 0;
    drive_frame('{kind: 2'(COMMAND_READ), byte0: NODE, byte1: address, byte2: idle_random[15:8], length: 2'd3});
    while (read_count == count_before) begin
      @(posedge ring_clk);
      wait_edges++;
      if (wait_edges > 4)
        fail($sformatf("no read data for register %02h came back on ring_out", address));
    end
    value = read_value;
  endtask

  initial begin
    command_t   command;
    string      text;
    logic [7:0] value;
    forever begin
      @(posedge ring_clk);
      if (command_queue.size() == 0)
        continue;
      command = command_queue.pop_front();
      text = command_text.pop_front();
      case (int'(command.kind))
        COMMAND_FRAME:
          drive_frame(command);
        COMMAND_READ:
          read_frame_now(command.byte1, command_result);
        COMMAND_EXPECT: begin
          read_frame_now(command.byte1, value);
          if (value !== command.byte2)
            fail($sformatf("register %02h (%s) mismatch: expected %02h, seen %02h", command.byte1, text, command.byte2, value));
        end
        default: begin
          for (int poll = 0; poll <= 200; poll++) begin
            if (poll == 200)
              fail("time-out: COMMIT never showed loaded with busy clear");
            if (poll == 0)
              read_frame_now({1'b0, REG_COMMIT}, value);
            else
              read_frame({1'b0, REG_COMMIT}, value);
            if (value[7:2] != 0)
              fail($sformatf("COMMIT reads %02h, with bits above 1 set", value));
            if (value[1:0] == 2'b10)
              break;
          end
        end
      endcase
      commands_done++;
    end
  end

  task automatic issue(input int kind, input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2,
                       input int length, input string text);
    int unsigned ticket = commands_issued;
    commands_issued++;
    command_queue.push_back('{kind: 2'(kind), byte0: byte0, byte1: byte1, byte2: byte2, length: 2'(length)});
    command_text.push_back(text);
    while (commands_done <= ticket)
      @(posedge ring_clk);
  endtask

  // REGISTER ACCESS
  task automatic send_frame(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2, input int length);
    issue(COMMAND_FRAME, byte0, byte1, byte2, length, "");
  endtask

  task automatic read(input logic [6:0] address, output logic [7:0] value);
    issue(COMMAND_READ, NODE, {1'b0, address}, 8'h00, 3, "");
    value = command_result;
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [7:0] expected, input string what);
    issue(COMMAND_EXPECT, NODE, {1'b0, address}, expected, 3, what);
  endtask

  task automatic write(input logic [6:0] address, input logic [7:0] value);
    issue(COMMAND_FRAME, NODE, {1'b1, address}, value, 3, "");
    case (address)
      REG_CTRL:        register_ctrl = value & 8'h03;
      REG_WIDTH:       register_width = value;
      REG_HEIGHT:      register_height = value;
      REG_CROP_BOTTOM: register_crop = value & 8'h0f;
      default: ;
    endcase
  endtask

  task automatic read_pair(input logic [6:0] address, output logic [15:0] value);
    logic [7:0] low, high;
    read(address, low);
    read(address + 7'd1, high);
    value = {high, low};
  endtask

  // COMMITS
  // A commit written while one is in flight is ignored by the node, and the bench follows that
  // only where it knows the first is still in flight (during a core reset).
  task automatic commit();
    if (!commit_pending) begin
      committed_ctrl = register_ctrl;
      committed_width = register_width;
      committed_height = register_height;
      committed_crop = register_crop;
    end
    commit_pending = 1'b1;
    issue(COMMAND_FRAME, NODE, {1'b1, REG_COMMIT}, idle_random[23:16], 3, "");
  endtask

  task automatic wait_loaded();
    issue(COMMAND_WAIT_LOADED, NODE, {1'b0, REG_COMMIT}, 8'h00, 3, "");
    loaded_width = committed_width;
    loaded_height = committed_height;
    commit_pending = 1'b0;
  endtask

  task automatic configure(input int width, input int height, input int crop_bottom, input int ctrl);
    write(REG_WIDTH, width[7:0]);
    write(REG_HEIGHT, height[7:0]);
    write(REG_CROP_BOTTOM, crop_bottom[7:0]);
    write(REG_CTRL, ctrl[7:0]);
    commit();
    wait_loaded();
  endtask

  // After a core reset the core loads the committed copy again through its resend request.
  task automatic note_core_reset();
    loaded_width = committed_width;
    loaded_height = committed_height;
  endtask

  // A ring reset returns the registers and the committed copy to their reset values.
  task automatic note_ring_reset();
    register_ctrl = RESET_CTRL;
    register_width = RESET_WIDTH;
    register_height = RESET_HEIGHT;
    register_crop = RESET_CROP;
    committed_ctrl = RESET_CTRL;
    committed_width = RESET_WIDTH;
    committed_height = RESET_HEIGHT;
    committed_crop = RESET_CROP;
    commit_pending = 1'b0;
  endtask

  task automatic expect_configuration_registers(input string when);
    expect_register(REG_ID, 8'ha7, {"ID ", when});
    expect_register(REG_CTRL, register_ctrl, {"CTRL ", when});
    expect_register(REG_WIDTH, register_width, {"WIDTH ", when});
    expect_register(REG_HEIGHT, register_height, {"HEIGHT ", when});
    expect_register(REG_CROP_BOTTOM, register_crop, {"CROP_BOTTOM ", when});
  endtask
endmodule
