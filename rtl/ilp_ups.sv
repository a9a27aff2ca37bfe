// Dyadic upsampler: horizontal pass into the transpose memories, then LANES vertical filters.
module ilp_ups #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,

  // WINDOW STREAM
  input  logic         win_valid,
  output logic         win_ready,
  input  logic         win_first,
  input  logic [159:0] win_data,
  input  logic [7:0]   win_mb_x,
  input  logic [7:0]   win_mb_y,
  input  logic [7:0]   win_pic_num,
  input  logic [7:0]   win_height,
  input  logic [3:0]   win_crop_bottom,
  input  logic         win_crop_en,

  // UPSAMPLED STREAM
  output logic         ups_valid,
  input  logic         ups_ready,
  output logic         ups_first,
  output logic [255:0] ups_data,
  output logic [7:0]   ups_mb_x,
  output logic [7:0]   ups_mb_y,
  output logic [7:0]   ups_pic_num,
  output logic [7:0]   ups_height,
  output logic [3:0]   ups_crop_bottom,
  output logic         ups_crop_en
);

  // The step schedule and the window are laid out for two groups of 16
  // columns, so LANES must be 16.
  localparam int GROUP_COLUMNS = 16;

  logic                  header_load;
  logic [1:0]            header_tag;
  logic [1:0]            done_tag;
  logic [4:0]            done_rows;
  logic [1:0]            read_tag;
  logic [4:0]            read_row;
  logic [2:0]            mem_we;
  logic [2:0][6:0]       mem_waddr;
  logic [2:0][63:0]      mem_wdata;
  logic [2:0]            mem_re;
  logic [2:0][6:0]       mem_raddr;
  logic [2:0][63:0]      mem_rdata;
  logic [7:0]            luma_shift;
  logic [7:0]            chroma_shift;
  logic [7:0]            chroma_load;
  logic [7:0][1:0]       slice_bank;
  logic [7:0][3:0][59:0] luma_rows;
  logic [7:0][1:0][59:0] chroma_rows;
  logic                  lane_capture;
  logic [LANES-1:0]      lane_luma;
  logic [LANES-1:0]      lane_odd;
  logic [LANES-1:0]      lane_group;
  logic                  lane_first;
  logic [1:0]            lane_tag;
  logic [LANES-1:0][7:0] lane_sample;
  logic                  beat_taken;

  // HORIZONTAL PASS
  ilp_ups_hpass u_hpass (
    .clk         (clk),
    .rst         (rst),
    .win_valid   (win_valid),
    .win_ready   (win_ready),
    .win_first   (win_first),
    .win_data    (win_data),
    .read_tag    (read_tag),
    .read_row    (read_row),
    .header_load (header_load),
    .header_tag  (header_tag),
    .done_tag    (done_tag),
    .done_rows   (done_rows),
    .mem_we      (mem_we),
    .mem_waddr   (mem_waddr),
    .mem_wdata   (mem_wdata)
  );

  // TRANSPOSE MEMORIES
  for (genvar m = 0; m < 3; m++) begin : g_memory
    ilp_rf_128x64 u_memory (
      .clk   (clk),
      .we    (mem_we[m]),
      .waddr (mem_waddr[m]),
      .wdata (mem_wdata[m]),
      .re    (mem_re[m]),
      .raddr (mem_raddr[m]),
      .rdata (mem_rdata[m])
    );
  end

  // VERTICAL PASS
  ilp_ups_vseq #(
    .LANES (LANES)
  ) u_vseq (
    .clk          (clk),
    .rst          (rst),
    .done_tag     (done_tag),
    .done_rows    (done_rows),
    .beat_taken   (beat_taken),
    .read_tag     (read_tag),
    .read_row     (read_row),
    .mem_re       (mem_re),
    .mem_raddr    (mem_raddr),
    .luma_shift   (luma_shift),
    .chroma_shift (chroma_shift),
    .chroma_load  (chroma_load),
    .slice_bank   (slice_bank),
    .lane_capture (lane_capture),
    .lane_luma    (lane_luma),
    .lane_odd     (lane_odd),
    .lane_group   (lane_group),
    .lane_first   (lane_first),
    .lane_tag     (lane_tag)
  );

  ilp_ups_window u_window (
    .clk          (clk),
    .luma_shift   (luma_shift),
    .chroma_shift (chroma_shift),
    .chroma_load  (chroma_load),
    .slice_bank   (slice_bank),
    .mem_rdata    (mem_rdata),
    .luma_rows    (luma_rows),
    .chroma_rows  (chroma_rows)
  );

  // Lane l filters column l of the group in the step, which is value l mod 4
  // of slice l / 4 in group 0 and of slice l / 4 + 4 in group 1.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0][3:0][14:0] luma_column;
    logic [1:0][1:0][14:0] chroma_column;

    for (genvar g = 0; g < 2; g++) begin : g_group
      localparam int SLICE = (g * GROUP_COLUMNS + l) / 4;
      localparam int VALUE = l % 4;

      for (genvar k = 0; k < 4; k++) begin : g_luma
        assign luma_column[g][k] = luma_rows[SLICE][k][15*VALUE +: 15];
      end

      for (genvar k = 0; k < 2; k++) begin : g_chroma
        assign chroma_column[g][k] = chroma_rows[SLICE][k][15*VALUE +: 15];
      end
    end

    ilp_ups_vfilter u_lane (
      .clk           (clk),
      .capture       (lane_capture),
      .luma          (lane_luma[l]),
      .odd           (lane_odd[l]),
      .group         (lane_group[l]),
      .luma_column   (luma_column),
      .chroma_column (chroma_column),
      .sample        (lane_sample[l])
    );
  end

  // BEAT ASSEMBLY
  // Two beat registers, filled half by half. The sequencer starts a lane step
  // only when the half it fills will have been taken by then.
  logic                  half_valid_q;
  logic                  half_group_q;
  logic                  half_first_q;
  logic [1:0]            half_tag_q;
  logic [127:0]          half_data_q [2][2];   // [beat][group]
  logic [1:0]            beat_full_q;
  logic [1:0]            beat_first_q;
  logic [1:0]            beat_tag_q [2];
  logic                  write_index_q;
  logic                  read_index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid_q <= 1'b0;
    end else begin
      half_valid_q <= lane_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_capture) begin
      half_group_q <= lane_group[0];
      half_first_q <= lane_first;
      half_tag_q   <= lane_tag;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int g = 0; g < 2; g++) begin
        if (half_valid_q && write_index_q == 1'(b) && half_group_q == 1'(g)) begin
          half_data_q[b][g] <= lane_sample;
        end
      end
      if (half_valid_q && half_group_q && write_index_q == 1'(b)) begin
        beat_first_q[b] <= half_first_q;
        beat_tag_q[b]   <= half_tag_q;
      end
    end
  end

  assign beat_taken = ups_valid && ups_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_full_q   <= 2'b00;
      write_index_q <= 1'b0;
      read_index_q  <= 1'b0;
    end else begin
      if (beat_taken) begin
        beat_full_q[read_index_q] <= 1'b0;
        read_index_q              <= !read_index_q;
      end
      if (half_valid_q && half_group_q) begin
        beat_full_q[write_index_q] <= 1'b1;
        write_index_q              <= !write_index_q;
      end
    end
  end

  // HEADERS
  // One entry per window in flight, indexed by the window's tag.
  logic [3:0][7:0] head_mb_x_q;
  logic [3:0][7:0] head_mb_y_q;
  logic [3:0][7:0] head_pic_num_q;
  logic [3:0][7:0] head_height_q;
  logic [3:0][3:0] head_crop_bottom_q;
  logic [3:0]      head_crop_en_q;

  always_ff @(posedge clk) begin
    if (header_load) begin
      head_mb_x_q[header_tag]        <= win_mb_x;
      head_mb_y_q[header_tag]        <= win_mb_y;
      head_pic_num_q[header_tag]     <= win_pic_num;
      head_height_q[header_tag]      <= win_height;
      head_crop_bottom_q[header_tag] <= win_crop_bottom;
      head_crop_en_q[header_tag]     <= win_crop_en;
    end
  end

  // OUTPUT
  assign ups_valid       = beat_full_q[read_index_q];
  assign ups_first       = beat_first_q[read_index_q];
  assign ups_data        = {half_data_q[read_index_q][1], half_data_q[read_index_q][0]};
  assign ups_mb_x        = head_mb_x_q[beat_tag_q[read_index_q]];
  assign ups_mb_y        = head_mb_y_q[beat_tag_q[read_index_q]];
  assign ups_pic_num     = head_pic_num_q[beat_tag_q[read_index_q]];
  assign ups_height      = head_height_q[beat_tag_q[read_index_q]];
  assign ups_crop_bottom = head_crop_bottom_q[beat_tag_q[read_index_q]];
  assign ups_crop_en     = head_crop_en_q[beat_tag_q[read_index_q]];

endmodule
