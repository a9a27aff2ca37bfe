// Motion request port, memory read pipeline and response formatting.
module ilp_mot_lookup (
  input  logic             clk,
  input  logic             rst,
  input  logic             cfg_held,

  // REQUEST AND RESPONSE PORTS
  input  logic             mreq_valid,
  output logic             mreq_ready,
  input  logic [31:0]      mreq_data,
  output logic             mrsp_valid,
  output logic [63:0]      mrsp_data,

  // REQUEST TO THE SLOTS
  output logic             request_valid,
  output logic [6:0]       request_column,
  output logic [6:0]       request_row,
  output logic [7:0]       request_pic,
  input  logic [1:0]       status,

  // MEMORIES
  input  logic             write_overdue,
  output logic [3:0]       read,
  output logic [7:0]       read_addr,
  input  logic [3:0][127:0] read_data
);

  localparam logic [1:0] STATUS_VALID = 2'd0;
  localparam logic [1:0] STATUS_INTRA = 2'd1;

  // PORT REGISTERS
  logic [31:0] request;

  always_ff @(posedge clk) begin
    if (rst) begin
      mreq_ready <= 1'b0;
      request_valid <= 1'b0;
    end
    else begin
      mreq_ready <= cfg_held & ~(mreq_ready & write_overdue);
      request_valid <= mreq_valid & mreq_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (mreq_ready) begin
      request <= mreq_data;
    end
  end

  // MEMORY READ
  // Quadrant word 2x or 2x+1 of base column x is the enhancement column itself,
  // and the two low bits of the enhancement row pick the memory.
  logic request_lookup;

  assign request_lookup = request_valid & ~request[0];
  assign read_addr = request[8:1];
  assign request_column = request[8:2];
  assign request_row = request[16:10];
  assign request_pic = request[26:19];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read[m] = request_lookup & (request[10:9] == m[1:0]);
    end
  end

  // STAGE 1
  logic       valid_1;
  logic       advance_1;
  logic [1:0] memory_1;
  logic [1:0] block_1;
  logic [4:0] tag_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end
    else begin
      valid_1 <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      advance_1 <= request[0];
      memory_1 <= request[10:9];
      block_1 <= request[18:17];
      tag_1 <= request[31:27];
    end
  end

  // STAGE 2
  logic        valid_2;
  logic        advance_2;
  logic [1:0]  block_2;
  logic [4:0]  tag_2;
  logic [30:0] entry_2 [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end
    else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      advance_2 <= advance_1;
      block_2 <= block_1;
      tag_2 <= tag_1;
    end
  end

  logic [127:0] read_word;

  assign read_word = read_data[memory_1];

  // bit 31 of each entry is reserved and not kept
  always_ff @(posedge clk) begin
    if (valid_1 & ~advance_1) begin
      for (int e = 0; e < 4; e++) begin
        entry_2[e] <= read_word[32*e +: 31];
      end
    end
  end

  // STAGE 3
  logic        valid_3;
  logic        advance_3;
  logic [4:0]  tag_3;
  logic [30:0] entry_3;
  logic [3:0]  equal_3;
  logic [1:0]  status_3;
  logic        found_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end
    else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      advance_3 <= advance_2;
      tag_3 <= tag_2;
      found_3 <= ~advance_2 & (status == STATUS_VALID);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      if (advance_2) begin
        status_3 <= STATUS_VALID;
      end
      else if (status == STATUS_VALID) begin
        status_3 <= entry_2[block_2][30] ? STATUS_INTRA : STATUS_VALID;
      end
      else begin
        status_3 <= status;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2 & ~advance_2) begin
      entry_3 <= entry_2[block_2];
      equal_3[0] <= (entry_2[0] == entry_2[1]);
      equal_3[1] <= (entry_2[2] == entry_2[3]);
      equal_3[2] <= (entry_2[0] == entry_2[2]);
      equal_3[3] <= (entry_2[1] == entry_2[3]);
    end
  end

  // RESPONSE
  logic [1:0]  partition;
  logic [32:0] motion;

  always_comb begin
    if (equal_3[0] & equal_3[1] & equal_3[2]) begin
      partition = 2'd0;
    end
    else if (equal_3[0] & equal_3[1]) begin
      partition = 2'd1;
    end
    else if (equal_3[2] & equal_3[3]) begin
      partition = 2'd2;
    end
    else begin
      partition = 2'd3;
    end
  end

  assign motion = {entry_3[30:26], entry_3[25:14], 1'b0, entry_3[13:0], 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      mrsp_valid <= 1'b0;
    end
    else begin
      mrsp_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    mrsp_data <= '0;
    if (valid_3) begin
      mrsp_data[42] <= advance_3;
      mrsp_data[41:37] <= tag_3;
      mrsp_data[36:35] <= status_3;
      if (found_3) begin
        mrsp_data[34:33] <= partition;
        mrsp_data[32:0] <= motion;
      end
    end
  end

endmodule
