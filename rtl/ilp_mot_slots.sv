// Motion row slots, active picture size and the status of each lookup.
module ilp_mot_slots (
  input  logic       clk,
  input  logic       rst,

  // CONFIGURATION
  input  logic       cfg_load,
  input  logic [7:0] cfg_width,
  input  logic [7:0] cfg_height,
  input  logic       picture_start,
  input  logic [7:0] picture_num,

  // SLOT CLAIM AND WRITTEN BIT
  input  logic       claim_valid,
  input  logic       claim_parity,
  input  logic [7:0] claim_pic,
  input  logic [7:0] claim_row,
  output logic       claim_grant,
  input  logic       done_valid,
  input  logic       done_parity,
  input  logic [7:0] done_pic,
  input  logic [7:0] done_row,
  input  logic [6:0] done_column,

  // REQUEST
  input  logic       request_valid,
  input  logic [6:0] request_column,         // base macroblock column
  input  logic [6:0] request_row,            // base macroblock row
  input  logic [7:0] request_pic,
  output logic [1:0] status                  // two edges after the request
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] LIVE = 2'd1;
  localparam logic [1:0] RELEASED = 2'd2;

  localparam logic [1:0] STATUS_WRITTEN = 2'd0;
  localparam logic [1:0] STATUS_NOT_WRITTEN = 2'd2;
  localparam logic [1:0] STATUS_LOST = 2'd3;

  // ACTIVE CONFIGURATION
  // The configuration bundle holds the last loaded set, which serves as the pending one.
  logic       config_active;
  logic [7:0] width;
  logic [7:0] height;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_active <= 1'b0;
    end
    else if (cfg_load) begin
      config_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((cfg_load & ~config_active) | picture_start) begin
      width <= cfg_width;
      height <= cfg_height;
    end
  end

  // FIRST PICTURE
  logic       first_valid;
  logic [7:0] first_pic;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end
    else if (picture_start) begin
      first_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (picture_start & ~first_valid) begin
      first_pic <= picture_num;
    end
  end

  // SLOTS
  logic         outside;
  logic [1:0]   slot_state [2];
  logic [7:0]   slot_pic [2];
  logic [7:0]   slot_row [2];
  logic [119:0] slot_written [2];
  logic         claim_take;
  logic         done_match;

  logic [7:0] claim_difference;
  logic       claim_later;

  // Motion for a released row is granted but not claimed, so it is dropped and lookups of that row stay lost.
  assign claim_difference = claim_pic - slot_pic[claim_parity];
  assign claim_later = ((claim_difference != 8'd0) & ~claim_difference[7]) | ((claim_difference == 8'd0) & (claim_row > slot_row[claim_parity]));
  assign claim_grant = (slot_state[claim_parity] != LIVE) | ((slot_pic[claim_parity] == claim_pic) & (slot_row[claim_parity] == claim_row));
  assign claim_take = claim_valid & ((slot_state[claim_parity] == EMPTY) | ((slot_state[claim_parity] == RELEASED) & claim_later));
  assign done_match = done_valid & (slot_state[done_parity] == LIVE) & (slot_pic[done_parity] == done_pic) & (slot_row[done_parity] == done_row);

  // tag order against the request
  logic [7:0] pic_difference [2];
  logic       pic_equal [2];
  logic       row_equal [2];
  logic       row_greater [2];
  logic       slot_later [2];
  logic       request_later [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pic_difference[s] = request_pic - slot_pic[s];
      pic_equal[s] = (pic_difference[s] == 8'd0);
      row_equal[s] = (slot_row[s] == {1'b0, request_row});
      row_greater[s] = (slot_row[s] > {1'b0, request_row});
      slot_later[s] = (pic_difference[s][7] & (pic_difference[s] != 8'h80)) | (pic_equal[s] & row_greater[s]);
      request_later[s] = (~pic_equal[s] & ~pic_difference[s][7]) | (pic_equal[s] & ~row_greater[s] & ~row_equal[s]);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_state[s] <= EMPTY;
      end
      else if (claim_take & (claim_parity == s)) begin
        slot_state[s] <= LIVE;
      end
      else if (request_valid & ~outside & (slot_state[s] == LIVE) & request_later[s]) begin
        slot_state[s] <= RELEASED;
      end
    end

    always_ff @(posedge clk) begin
      if (claim_take & (claim_parity == s)) begin
        slot_pic[s] <= claim_pic;
        slot_row[s] <= claim_row;
      end
    end

    always_ff @(posedge clk) begin
      if (claim_take & (claim_parity == s)) begin
        slot_written[s] <= '0;
      end
      else if (done_match & (done_parity == s)) begin
        for (int c = 0; c < 120; c++) begin
          if (done_column == 7'(c)) begin
            slot_written[s][c] <= 1'b1;
          end
        end
      end
    end
  end

  // STATUS STAGE 1
  logic       parity;
  logic [1:0] state;
  logic [7:0] old_difference;
  logic       too_old;
  logic       lost_1;
  logic       live_1;
  logic       released_1;
  logic       equal_1;
  logic       later_1;
  logic       written_1;
  logic [127:0] written_row;

  assign parity = request_row[0];
  assign state = slot_state[parity];
  assign old_difference = first_pic - request_pic;
  assign outside = ({1'b0, request_column} >= width) | ({1'b0, request_row} >= height);
  // Only an empty slot needs this test; a claimed one answers lost through its later tag, and the picture order wraps after 128 pictures.
  assign too_old = first_valid & (state == EMPTY) & (old_difference != 8'd0) & ~old_difference[7];
  assign written_row = {8'd0, slot_written[parity]};

  always_ff @(posedge clk) begin
    if (request_valid) begin
      lost_1 <= outside | too_old;
      live_1 <= (state == LIVE);
      released_1 <= (state == RELEASED);
      equal_1 <= pic_equal[parity] & row_equal[parity];
      later_1 <= (state != EMPTY) & slot_later[parity];
      written_1 <= written_row[request_column];
    end
  end

  // STATUS STAGE 2
  always_ff @(posedge clk) begin
    if (lost_1) begin
      status <= STATUS_LOST;
    end
    else if (live_1 & equal_1) begin
      status <= written_1 ? STATUS_WRITTEN : STATUS_NOT_WRITTEN;
    end
    else if ((released_1 & equal_1) | later_1) begin
      status <= STATUS_LOST;
    end
    else begin
      status <= STATUS_NOT_WRITTEN;
    end
  end

endmodule
