// Output packer: pred_ header beat, bottom cropping and the port register with its skid buffer.
module ilp_out (
  input  logic         clk,
  input  logic         rst,

  // UPSAMPLED STREAM
  input  logic         ups_valid,
  output logic         ups_ready,
  input  logic         ups_first,
  input  logic [255:0] ups_data,
  input  logic [7:0]   ups_mb_x,
  input  logic [7:0]   ups_mb_y,
  input  logic [7:0]   ups_pic_num,
  input  logic [7:0]   ups_height,
  input  logic [3:0]   ups_crop_bottom,
  input  logic         ups_crop_en,

  // PREDICTED SAMPLES
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic         pred_first,
  output logic [255:0] pred_data,

  // COUNT PULSE
  output logic         mb_out_pulse
);

  logic         take;
  logic [5:0]   index_q;         // beat of the macroblock, luma rows then chroma rows
  logic [5:0]   luma_keep;
  logic [4:0]   chroma_keep;
  logic [5:0]   luma_keep_q;
  logic [4:0]   chroma_keep_q;
  logic [8:0]   rows_left;
  logic [31:0]  header;
  logic         header_last;
  logic [31:0]  header_q;
  logic         header_last_q;
  logic         header_owed_q;
  logic         keep;
  logic         beat_last;
  logic         port_free;
  logic         skid_valid_q;
  logic [255:0] skid_data_q;
  logic         skid_last_q;
  logic         port_last_q;

  // CROPPING
  // Only the last macroblock row loses beats: 2 * crop_bottom luma rows and
  // crop_bottom chroma rows. Rows past the picture height are all dropped.
  assign rows_left = {1'b0, ups_height} - {1'b0, ups_mb_y};

  always_comb begin
    if (!ups_crop_en || (!rows_left[8] && rows_left > 9'd1)) begin
      luma_keep   = 6'd32;
      chroma_keep = 5'd16;
    end else if (rows_left == 9'd1) begin
      luma_keep   = 6'd32 - {1'b0, ups_crop_bottom, 1'b0};
      chroma_keep = 5'd16 - {1'b0, ups_crop_bottom};
    end else begin
      luma_keep   = 6'd0;
      chroma_keep = 5'd0;
    end
  end

  // HEADER BEAT
  assign header      = {8'(luma_keep) + 8'(chroma_keep), ups_pic_num, ups_mb_y, ups_mb_x};
  assign header_last = chroma_keep == 5'd0;

  // BEATS OF A MACROBLOCK
  // The first beat is taken together with its header. Its header goes to the
  // port at once when the port is free, else it is owed and goes first.
  assign ups_ready = !skid_valid_q && !header_owed_q;
  assign take      = ups_valid && ups_ready;

  // The first beat of every macroblock sets the beat index, so it needs no
  // reset.
  always_ff @(posedge clk) begin
    if (take) begin
      index_q <= ups_first ? 6'd1 : index_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && ups_first) begin
      luma_keep_q   <= luma_keep;
      chroma_keep_q <= chroma_keep;
      header_q      <= header;
      header_last_q <= header_last;
    end
  end

  always_comb begin
    if (ups_first) begin
      keep      = luma_keep != 6'd0;
      beat_last = 1'b0;
    end else if (!index_q[5]) begin
      keep      = index_q < luma_keep_q;
      beat_last = 1'b0;
    end else begin
      keep      = index_q[4:0] < chroma_keep_q;
      beat_last = index_q[4:0] == chroma_keep_q - 5'd1;
    end
  end

  // PORT REGISTER AND SKID BUFFER
  // pred_ready goes straight to the register enables: the port register
  // must change at the edge where its beat is taken.
  assign port_free = !pred_valid || pred_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_valid    <= 1'b0;
      skid_valid_q  <= 1'b0;
      header_owed_q <= 1'b0;
    end else if (port_free) begin
      if (header_owed_q) begin
        pred_valid    <= 1'b1;
        header_owed_q <= 1'b0;
      end else if (skid_valid_q) begin
        pred_valid   <= 1'b1;
        skid_valid_q <= 1'b0;
      end else if (take && ups_first) begin
        pred_valid   <= 1'b1;
        skid_valid_q <= keep;
      end else begin
        pred_valid <= take && keep;
      end
    end else if (take) begin
      header_owed_q <= ups_first;
      skid_valid_q  <= keep;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_first <= 1'b0;
    end else if (port_free) begin
      if (header_owed_q) begin
        pred_first <= 1'b1;
      end else if (skid_valid_q) begin
        pred_first <= 1'b0;
      end else if (take) begin
        pred_first <= ups_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      if (header_owed_q) begin
        pred_data   <= {224'd0, header_q};
        port_last_q <= header_last_q;
      end else if (skid_valid_q) begin
        pred_data   <= skid_data_q;
        port_last_q <= skid_last_q;
      end else if (take && ups_first) begin
        pred_data   <= {224'd0, header};
        port_last_q <= header_last;
      end else if (take) begin
        pred_data   <= ups_data;
        port_last_q <= beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && (ups_first || !port_free)) begin
      skid_data_q <= ups_data;
      skid_last_q <= beat_last;
    end
  end

  // COUNT PULSE
  always_ff @(posedge clk) begin
    if (rst) begin
      mb_out_pulse <= 1'b0;
    end else begin
      mb_out_pulse <= pred_valid && pred_ready && port_last_q;
    end
  end

endmodule
