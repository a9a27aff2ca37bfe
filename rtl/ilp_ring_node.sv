// Register ring node and the ring ends of the configuration and status transfers.
module ilp_ring_node (
  input  logic        clk,
  input  logic        rst,

  // RING
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,

  // CONFIGURATION TRANSFER
  output logic        cfg_req,
  output logic [21:0] cfg_hold,
  input  logic        cfg_ack,        // core_clk
  input  logic        resend,         // core_clk

  // STATUS TRANSFER
  input  logic        status_req,     // core_clk
  input  logic [95:0] status_hold,    // core_clk, held while status_req is high
  output logic        status_ack
);

  localparam logic [7:0] NODE_ADDRESS = 8'h15;
  localparam logic [7:0] ID = 8'hA7;
  localparam logic [1:0] CTRL_RESET = 2'b11;
  localparam logic [7:0] WIDTH_RESET = 8'd120;
  localparam logic [7:0] HEIGHT_RESET = 8'd68;
  localparam logic [3:0] CROP_RESET = 4'd8;

  logic [7:0]  in_byte;
  logic        in_frame;
  logic        last_frame;
  logic        after_address;   // previous byte addressed this node
  logic        after_command;
  logic        address_byte;
  logic        command_byte;
  logic        data_byte;
  logic [7:0]  command;
  logic        write;
  logic        read;
  logic [7:0]  read_value;

  logic [1:0]  ctrl;
  logic [7:0]  width;
  logic [7:0]  height;
  logic [3:0]  crop_bottom;
  logic [21:0] committed;
  logic        commit_waiting;
  logic        commit_sending;
  logic        busy;
  logic        loaded;
  logic        start_commit;

  logic        cfg_ack_sync;
  logic        resend_sync;
  logic        cfg_start;
  logic        cfg_done;

  logic        status_capture;
  logic [95:0] status_count;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    in_byte <= ring_in;
    in_frame <= ring_in_frame;
  end

  // FRAME POSITION
  assign address_byte = in_frame & !last_frame;
  assign command_byte = in_frame & after_address;
  assign data_byte = in_frame & after_command;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_frame <= 1'b0;
      after_address <= 1'b0;
      after_command <= 1'b0;
    end
    else begin
      last_frame <= in_frame;
      after_address <= address_byte & (in_byte == NODE_ADDRESS);
      after_command <= command_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (command_byte)
      command <= in_byte;
  end

  assign write = data_byte & command[7];
  assign read = data_byte & !command[7];

  // REGISTER WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl <= CTRL_RESET;
      width <= WIDTH_RESET;
      height <= HEIGHT_RESET;
      crop_bottom <= CROP_RESET;
    end
    else if (write) begin
      case (command[6:0])
        7'h01: ctrl <= in_byte[1:0];
        7'h02: width <= in_byte;
        7'h03: height <= in_byte;
        7'h04: crop_bottom <= in_byte[3:0];
        default: ;
      endcase
    end
  end

  // COMMIT
  assign busy = commit_waiting | commit_sending;
  assign start_commit = write & (command[6:0] == 7'h05) & !busy;

  always_ff @(posedge clk) begin
    if (rst)
      committed <= {CTRL_RESET, CROP_RESET, HEIGHT_RESET, WIDTH_RESET};
    else if (start_commit)
      committed <= {ctrl, crop_bottom, height, width};
  end

  always_ff @(posedge clk) begin
    if (rst)
      commit_waiting <= 1'b0;
    else if (start_commit)
      commit_waiting <= 1'b1;
    else if (cfg_start)
      commit_waiting <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      commit_sending <= 1'b0;
    else if (cfg_start)
      commit_sending <= commit_waiting;
    else if (cfg_done)
      commit_sending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      loaded <= 1'b0;
    else if (cfg_done & commit_sending)
      loaded <= 1'b1;
  end

  // CONFIGURATION TRANSFER
  ilp_sync u_cfg_ack_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  ilp_sync u_resend_sync (
    .clk (clk),
    .d   (resend),
    .q   (resend_sync)
  );

  // A new request waits for the acknowledge of the last one to fall, also after a ring reset.
  assign cfg_start = !cfg_req & !cfg_ack_sync & (commit_waiting | resend_sync);
  assign cfg_done = cfg_req & cfg_ack_sync;

  always_ff @(posedge clk) begin
    if (rst)
      cfg_req <= 1'b0;
    else if (cfg_start)
      cfg_req <= 1'b1;
    else if (cfg_done)
      cfg_req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cfg_start)
      cfg_hold <= committed;
  end

  // STATUS TRANSFER
  ilp_ring_receive u_status_receive (
    .clk     (clk),
    .rst     (rst),
    .req     (status_req),
    .ack     (status_ack),
    .capture (status_capture)
  );

  always_ff @(posedge clk) begin
    if (rst)
      status_count <= '0;
    else if (status_capture)
      status_count <= status_hold;
  end

  // REGISTER READS
  always_comb begin
    case (command[6:0])
      7'h00: read_value = ID;
      7'h01: read_value = {6'd0, ctrl};
      7'h02: read_value = width;
      7'h03: read_value = height;
      7'h04: read_value = {4'd0, crop_bottom};
      7'h05: read_value = {6'd0, loaded, busy};
      7'h06: read_value = status_count[7:0];
      7'h07: read_value = status_count[15:8];
      7'h08: read_value = status_count[23:16];
      7'h09: read_value = status_count[31:24];
      7'h0A: read_value = status_count[39:32];
      7'h0B: read_value = status_count[47:40];
      7'h0C: read_value = status_count[55:48];
      7'h0D: read_value = status_count[63:56];
      7'h0E: read_value = status_count[71:64];
      7'h0F: read_value = status_count[79:72];
      7'h10: read_value = status_count[87:80];
      7'h11: read_value = status_count[95:88];
      default: read_value = 8'h00;
    endcase
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (read)
      ring_out <= read_value;
    else
      ring_out <= in_byte;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ring_out_frame <= 1'b0;
    else
      ring_out_frame <= in_frame;
  end

endmodule
