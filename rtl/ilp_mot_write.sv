// Base motion intake and the write buffer in front of the motion memories.
module ilp_mot_write (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_held,

  // BASE MOTION PORT
  input  logic         bmv_valid,
  output logic         bmv_ready,
  input  logic         bmv_first,
  input  logic [63:0]  bmv_data,

  // PICTURE START
  output logic         picture_start,
  output logic [7:0]   picture_num,

  // SLOT CLAIM AND WRITTEN BIT
  output logic         claim_valid,
  output logic         claim_parity,
  output logic [7:0]   claim_pic,
  output logic [7:0]   claim_row,
  input  logic         claim_grant,
  output logic         done_valid,
  output logic         done_parity,
  output logic [7:0]   done_pic,
  output logic [7:0]   done_row,
  output logic [6:0]   done_column,

  // MEMORY WRITES
  input  logic [3:0]   read,                 // memories read at the next edge
  output logic [3:0]   write,
  output logic [1:0][7:0]   write_addr,     // top, bottom quadrants
  output logic [1:0][127:0] write_data,
  output logic         write_overdue
);

  // PORT REGISTERS
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= bmv_valid & bmv_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (bmv_ready) begin
      beat_first <= bmv_first;
      beat_data <= bmv_data;
    end
  end

  // FRAMING
  logic       synced;
  logic [3:0] index;                         // 0 header, 1 to 8 entry beats
  logic       header_beat;
  logic       entry_beat;
  logic [3:0] index_next;
  logic [2:0] entry_number;
  logic [1:0] land_quadrant;
  logic       land_high;

  assign header_beat = beat_valid & (index == 4'd0) & beat_first & (synced | beat_data[24]);
  assign entry_beat = beat_valid & (index != 4'd0);
  assign entry_number = 3'(index - 4'd1);
  assign land_quadrant = entry_number[2:1];
  assign land_high = entry_number[0];

  always_comb begin
    index_next = index;
    if (header_beat) begin
      index_next = 4'd1;
    end
    else if (entry_beat) begin
      index_next = (index == 4'd8) ? 4'd0 : index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      synced <= 1'b0;
      index <= 4'd0;
    end
    else begin
      synced <= synced | header_beat;
      index <= index_next;
    end
  end

  assign picture_start = header_beat & beat_data[24];
  assign picture_num = beat_data[23:16];

  // MACROBLOCK RECORDS
  // Two records in arrival order: alloc takes the next header, head is the oldest.
  logic [1:0] record_valid;
  logic [1:0] record_claimed;
  logic [7:0] record_pic [2];
  logic [7:0] record_row [2];
  logic [6:0] record_column [2];
  logic [3:0] record_done [2];
  logic       alloc;
  logic       head;
  logic       current;
  logic       head_complete;
  logic       claim_record;
  logic [1:0] record_valid_next;
  logic       alloc_next;

  assign current = ~alloc;
  assign head_complete = record_valid[head] & (record_done[head] == 4'b1111);
  assign alloc_next = alloc ^ header_beat;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      record_valid_next[r] = record_valid[r];
      if (head_complete & (head == r[0])) begin
        record_valid_next[r] = 1'b0;
      end
      if (header_beat & (alloc == r[0])) begin
        record_valid_next[r] = 1'b1;
      end
    end
  end

  // claims go in arrival order
  assign claim_record = (record_valid[head] & ~record_claimed[head]) ? head : ~head;
  assign claim_valid = record_valid[claim_record] & ~record_claimed[claim_record];
  assign claim_parity = record_row[claim_record][0];
  assign claim_pic = record_pic[claim_record];
  assign claim_row = record_row[claim_record];

  // written bit one edge after the last word, away from the record muxes
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end
    else begin
      done_valid <= head_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (head_complete) begin
      done_parity <= record_row[head][0];
      done_pic <= record_pic[head];
      done_row <= record_row[head];
      done_column <= record_column[head];
    end
  end

  // QUADRANT REGISTERS
  logic [127:0] quadrant_data [4];
  logic [3:0]   quadrant_full;
  logic [3:0]   quadrant_owner;
  logic [3:0]   quadrant_held;
  logic [3:0]   quadrant_ready;
  logic [3:0]   quadrant_write;
  logic [3:0]   quadrant_full_next;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quadrant_ready[q] = quadrant_full[q] & record_claimed[quadrant_owner[q]] & ~quadrant_held[q];
      quadrant_full_next[q] = quadrant_full[q] & ~quadrant_write[q];
      if (entry_beat & land_high & (land_quadrant == q[1:0])) begin
        quadrant_full_next[q] = 1'b1;
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    always_ff @(posedge clk) begin
      if (entry_beat & ~land_high & (land_quadrant == q)) begin
        quadrant_data[q][63:0] <= beat_data;
      end
    end

    always_ff @(posedge clk) begin
      if (entry_beat & land_high & (land_quadrant == q)) begin
        quadrant_data[q][127:64] <= beat_data;
      end
    end

    always_ff @(posedge clk) begin
      if (entry_beat & ~land_high & (land_quadrant == q)) begin
        quadrant_owner[q] <= current;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quadrant_full <= 4'b0000;
    end
    else begin
      quadrant_full <= quadrant_full_next;
    end
  end

  // TOP AND BOTTOM WRITERS
  // A ready quadrant is copied into its writer's register and written to the
  // memory from there, so that every memory input comes from a flop. The
  // quadrant stays full until its write is done, so that the copy adds no
  // buffering ahead of the written bit.
  logic       top_select;
  logic       top_pending;
  logic       top_owner;
  logic       top_parity;
  logic       top_load;
  logic       top_held_select;
  logic       top_blocked;
  logic       top_write;
  logic [3:0] top_wait;
  logic       bottom_select;
  logic       bottom_pending;
  logic       bottom_owner;
  logic       bottom_parity;
  logic       bottom_load;
  logic       bottom_held_select;
  logic       bottom_blocked;
  logic       bottom_write;
  logic [3:0] bottom_wait;
  logic [3:0] held;                          // memory of each held write

  // Quadrant 1 (3) holding another macroblock than quadrant 0 (2) holds the older
  // one and goes first. Within one macroblock the left quadrant goes first because
  // the next macroblock's beats need it sooner.
  assign top_select = quadrant_ready[1] & (~quadrant_ready[0] | (quadrant_owner[1] != quadrant_owner[0]));
  assign top_pending = quadrant_ready[1] | quadrant_ready[0];
  assign top_owner = top_select ? quadrant_owner[1] : quadrant_owner[0];
  assign top_parity = record_row[top_owner][0];
  assign top_load = top_pending & ~top_blocked;

  assign bottom_select = quadrant_ready[3] & (~quadrant_ready[2] | (quadrant_owner[3] != quadrant_owner[2]));
  assign bottom_pending = quadrant_ready[3] | quadrant_ready[2];
  assign bottom_owner = bottom_select ? quadrant_owner[3] : quadrant_owner[2];
  assign bottom_parity = record_row[bottom_owner][0];
  assign bottom_load = bottom_pending & ~bottom_blocked;

  // write registers
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 4'b0000;
    end
    else begin
      held <= held & read;
      if (top_load) begin
        held[0] <= ~top_parity;
        held[2] <= top_parity;
      end
      if (bottom_load) begin
        held[1] <= ~bottom_parity;
        held[3] <= bottom_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (top_load) begin
      top_held_select <= top_select;
      write_addr[0] <= {record_column[top_owner], top_select};
      write_data[0] <= top_select ? quadrant_data[1] : quadrant_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (bottom_load) begin
      bottom_held_select <= bottom_select;
      write_addr[1] <= {record_column[bottom_owner], bottom_select};
      write_data[1] <= bottom_select ? quadrant_data[3] : quadrant_data[2];
    end
  end

  assign quadrant_held[0] = (held[0] | held[2]) & ~top_held_select;
  assign quadrant_held[1] = (held[0] | held[2]) & top_held_select;
  assign quadrant_held[2] = (held[1] | held[3]) & ~bottom_held_select;
  assign quadrant_held[3] = (held[1] | held[3]) & bottom_held_select;

  // memory writes, a lookup first
  assign write = held & ~read;
  assign top_write = write[0] | write[2];
  assign top_blocked = (held[0] & read[0]) | (held[2] & read[2]);
  assign bottom_write = write[1] | write[3];
  assign bottom_blocked = (held[1] & read[1]) | (held[3] & read[3]);

  assign quadrant_write[0] = top_write & ~top_held_select;
  assign quadrant_write[1] = top_write & top_held_select;
  assign quadrant_write[2] = bottom_write & ~bottom_held_select;
  assign quadrant_write[3] = bottom_write & bottom_held_select;

  // A write blocked for a seventh cycle drops mreq_ready for one cycle, so it
  // finds its memory free after eight cycles of waiting.
  assign write_overdue = (top_blocked & (top_wait >= 4'd6)) | (bottom_blocked & (bottom_wait >= 4'd6));

  always_ff @(posedge clk) begin
    if (rst) begin
      top_wait <= 4'd0;
    end
    else if (top_write) begin
      top_wait <= 4'd0;
    end
    else if (top_blocked) begin
      top_wait <= top_wait + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bottom_wait <= 4'd0;
    end
    else if (bottom_write) begin
      bottom_wait <= 4'd0;
    end
    else if (bottom_blocked) begin
      bottom_wait <= bottom_wait + 4'd1;
    end
  end

  // RECORD STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 2'b00;
      alloc <= 1'b0;
      head <= 1'b0;
    end
    else begin
      record_valid <= record_valid_next;
      alloc <= alloc_next;
      head <= head ^ head_complete;
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_record
    always_ff @(posedge clk) begin
      if (header_beat & (alloc == r)) begin
        record_pic[r] <= beat_data[23:16];
        record_row[r] <= beat_data[15:8];
        record_column[r] <= beat_data[6:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        record_claimed[r] <= 1'b0;
      end
      else if (header_beat & (alloc == r)) begin
        record_claimed[r] <= 1'b0;
      end
      else if (claim_valid & claim_grant & (claim_record == r)) begin
        record_claimed[r] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      for (int q = 0; q < 4; q++) begin
        if (header_beat & (alloc == r)) begin
          record_done[r][q] <= 1'b0;
        end
        else if (quadrant_write[q] & (quadrant_owner[q] == r)) begin
          record_done[r][q] <= 1'b1;
        end
      end
    end
  end

  // READY
  // The beat accepted at the next edge lands two edges later at index_next or
  // one beyond it, and both places must be free by then.
  logic [3:0] index_after;
  logic [1:0] next_quadrant;
  logic [1:0] after_quadrant;
  logic       next_free;
  logic       after_free;

  assign index_after = (index_next == 4'd8) ? 4'd0 : index_next + 4'd1;
  assign next_quadrant = 2'((index_next - 4'd1) >> 1);
  assign after_quadrant = 2'((index_after - 4'd1) >> 1);
  assign next_free = (index_next == 4'd0) ? ~record_valid_next[alloc_next] : ~quadrant_full_next[next_quadrant];
  assign after_free = (index_after == 4'd0) ? ~record_valid_next[alloc_next] : ~quadrant_full_next[after_quadrant];

  always_ff @(posedge clk) begin
    if (rst) begin
      bmv_ready <= 1'b0;
    end
    else begin
      bmv_ready <= cfg_held & next_free & after_free;
    end
  end

endmodule
