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

  // PICTURE SIZES
  // The configuration bundle holds the last loaded set, which serves as the pending one. The latest picture
  // started and the one before keep their sizes, and each slot keeps the size of its own picture, so that a
  // lookup is judged against the picture that it names.
  logic       config_active;
  logic [7:0] width;                         // latest picture started
  logic [7:0] height;
  logic [7:0] current_pic;
  logic       previous_valid;
  logic [7:0] previous_pic;
  logic [7:0] previous_width;
  logic [7:0] previous_height;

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
      previous_valid <= 1'b0;
    end
    else if (picture_start) begin
      first_valid <= 1'b1;
      previous_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (picture_start) begin
      current_pic <= picture_num;
      previous_pic <= current_pic;
      previous_width <= width;
      previous_height <= height;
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
  logic [7:0]   slot_width [2];
  logic [7:0]   slot_height [2];
  logic         claim_take;
  logic         claim_previous;
  logic         done_match;

  logic [7:0] claim_difference;
  logic       claim_later;

  // Motion for a released row is granted but not claimed, so it is dropped and lookups of that row stay lost.
  assign claim_difference = claim_pic - slot_pic[claim_parity];
  assign claim_later = ((claim_difference != 8'd0) & ~claim_difference[7]) | ((claim_difference == 8'd0) & (claim_row > slot_row[claim_parity]));
  assign claim_grant = (slot_state[claim_parity] != LIVE) | ((slot_pic[claim_parity] == claim_pic) & (slot_row[claim_parity] == claim_row));
  assign claim_take = claim_valid & ((slot_state[claim_parity] == EMPTY) | ((slot_state[claim_parity] == RELEASED) & claim_later));
  // A record of the picture before the latest one may still wait for its slot.
  assign claim_previous = previous_valid & (claim_pic != current_pic) & (claim_pic == previous_pic);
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
        slot_width[s] <= claim_previous ? previous_width : width;
        slot_height[s] <= claim_previous ? previous_height : height;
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

  // SIZE OF THE NAMED PICTURE
  // A picture that neither slot holds and that is not one of the last two started is judged against the latest.
  logic       slot_hit [2];
  logic       slot_outside [2];
  logic       current_hit;
  logic       previous_hit;
  logic       current_outside;
  logic       previous_outside;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_hit[s] = (slot_state[s] != EMPTY) & (slot_pic[s] == request_pic);
      slot_outside[s] = ({1'b0, request_column} >= slot_width[s]) | ({1'b0, request_row} >= slot_height[s]);
    end
  end

  assign current_hit = first_valid & (request_pic == current_pic);
  assign previous_hit = previous_valid & (request_pic == previous_pic);
  assign current_outside = ({1'b0, request_column} >= width) | ({1'b0, request_row} >= height);
  assign previous_outside = ({1'b0, request_column} >= previous_width) | ({1'b0, request_row} >= previous_height);

  always_comb begin
    if (slot_hit[request_row[0]])
      outside = slot_outside[request_row[0]];
    else if (slot_hit[~request_row[0]])
      outside = slot_outside[~request_row[0]];
    else if (previous_hit & ~current_hit)
      outside = previous_outside;
    else
      outside = current_outside;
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
