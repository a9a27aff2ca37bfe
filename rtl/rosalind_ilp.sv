// Inter-layer prediction block: deblocking, dyadic upsampling and base motion lookup.
module rosalind_ilp #(
  parameter int LANES = 16
) (
  // CORE CLOCK AND RESET
  input  logic         core_clk,
  input  logic         core_rst_n,

  // BASE INTRA SAMPLES
  input  logic         bpix_valid,
  output logic         bpix_ready,
  input  logic         bpix_first,
  input  logic [127:0] bpix_data,

  // BASE MOTION
  input  logic         bmv_valid,
  output logic         bmv_ready,
  input  logic         bmv_first,
  input  logic [63:0]  bmv_data,

  // PREDICTED SAMPLES
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic         pred_first,
  output logic [255:0] pred_data,

  // MOTION REQUEST AND RESPONSE
  input  logic         mreq_valid,
  output logic         mreq_ready,
  input  logic [31:0]  mreq_data,
  output logic         mrsp_valid,
  output logic [63:0]  mrsp_data,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out,
  output logic         ring_out_frame,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         core_rst_sync;
  logic         core_rst;
  logic         ring_rst_sync;
  logic         ring_rst;

  logic         cfg_held;
  logic         cfg_load;
  logic [7:0]   cfg_width;
  logic [7:0]   cfg_height;
  logic [3:0]   cfg_crop_bottom;
  logic         cfg_deblock_en;
  logic         cfg_crop_en;

  logic         mb_header_valid;
  logic [63:0]  mb_header;
  logic [7:0]   mb_width;
  logic [7:0]   mb_height;
  logic [3:0]   mb_crop_bottom;
  logic         mb_deblock_en;
  logic         mb_crop_en;
  logic         mb_slot_free;
  logic         mb_word_valid;
  logic [3:0]   mb_word_index;
  logic [255:0] mb_word_data;
  logic         mb_word_ready;

  logic         win_valid;
  logic         win_ready;
  logic         win_first;
  logic [159:0] win_data;
  logic [7:0]   win_mb_x;
  logic [7:0]   win_mb_y;
  logic [7:0]   win_pic_num;
  logic [7:0]   win_height;
  logic [3:0]   win_crop_bottom;
  logic         win_crop_en;

  logic         ups_valid;
  logic         ups_ready;
  logic         ups_first;
  logic [255:0] ups_data;
  logic [7:0]   ups_mb_x;
  logic [7:0]   ups_mb_y;
  logic [7:0]   ups_pic_num;
  logic [7:0]   ups_height;
  logic [3:0]   ups_crop_bottom;
  logic         ups_crop_en;

  logic         mb_in_pulse;
  logic         mb_out_pulse;
  logic         mbb_intake_access;
  logic         mbb_filter_access;
  logic         mbb_xfer_access;
  logic         mbb_window_access;

  // RESET SYNCHRONIZERS
  // Each reset asserts with its pin, before any clock edge, and is released through two flops, so the first edge
  // after power-up already resets the domain.
  ilp_reset_sync u_core_rst_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .q     (core_rst_sync)
  );

  assign core_rst = !core_rst_sync;

  ilp_reset_sync u_ring_rst_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .q     (ring_rst_sync)
  );

  assign ring_rst = !ring_rst_sync;

  // INTAKE
  ilp_intake u_intake (
    .clk             (core_clk),
    .rst             (core_rst),
    .cfg_held        (cfg_held),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_crop_bottom (cfg_crop_bottom),
    .cfg_deblock_en  (cfg_deblock_en),
    .cfg_crop_en     (cfg_crop_en),
    .bpix_valid      (bpix_valid),
    .bpix_ready      (bpix_ready),
    .bpix_first      (bpix_first),
    .bpix_data       (bpix_data),
    .mb_header_valid (mb_header_valid),
    .mb_header       (mb_header),
    .mb_width        (mb_width),
    .mb_height       (mb_height),
    .mb_crop_bottom  (mb_crop_bottom),
    .mb_deblock_en   (mb_deblock_en),
    .mb_crop_en      (mb_crop_en),
    .mb_slot_free    (mb_slot_free),
    .mb_word_valid   (mb_word_valid),
    .mb_word_index   (mb_word_index),
    .mb_word_data    (mb_word_data),
    .mb_word_ready   (mb_word_ready),
    .mb_in_pulse     (mb_in_pulse)
  );

  // DEBLOCKING FILTER AND WINDOW READER
  ilp_dbf u_dbf (
    .clk               (core_clk),
    .rst               (core_rst),
    .mb_header_valid   (mb_header_valid),
    .mb_header         (mb_header),
    .mb_width          (mb_width),
    .mb_height         (mb_height),
    .mb_crop_bottom    (mb_crop_bottom),
    .mb_deblock_en     (mb_deblock_en),
    .mb_crop_en        (mb_crop_en),
    .mb_slot_free      (mb_slot_free),
    .mb_word_valid     (mb_word_valid),
    .mb_word_index     (mb_word_index),
    .mb_word_data      (mb_word_data),
    .mb_word_ready     (mb_word_ready),
    .win_valid         (win_valid),
    .win_ready         (win_ready),
    .win_first         (win_first),
    .win_data          (win_data),
    .win_mb_x          (win_mb_x),
    .win_mb_y          (win_mb_y),
    .win_pic_num       (win_pic_num),
    .win_height        (win_height),
    .win_crop_bottom   (win_crop_bottom),
    .win_crop_en       (win_crop_en),
    .mbb_intake_access (mbb_intake_access),
    .mbb_filter_access (mbb_filter_access),
    .mbb_xfer_access   (mbb_xfer_access),
    .mbb_window_access (mbb_window_access)
  );

  // UPSAMPLER
  ilp_ups #(
    .LANES (LANES)
  ) u_ups (
    .clk             (core_clk),
    .rst             (core_rst),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_first       (win_first),
    .win_data        (win_data),
    .win_mb_x        (win_mb_x),
    .win_mb_y        (win_mb_y),
    .win_pic_num     (win_pic_num),
    .win_height      (win_height),
    .win_crop_bottom (win_crop_bottom),
    .win_crop_en     (win_crop_en),
    .ups_valid       (ups_valid),
    .ups_ready       (ups_ready),
    .ups_first       (ups_first),
    .ups_data        (ups_data),
    .ups_mb_x        (ups_mb_x),
    .ups_mb_y        (ups_mb_y),
    .ups_pic_num     (ups_pic_num),
    .ups_height      (ups_height),
    .ups_crop_bottom (ups_crop_bottom),
    .ups_crop_en     (ups_crop_en)
  );

  // OUTPUT PACKER
  ilp_out u_out (
    .clk             (core_clk),
    .rst             (core_rst),
    .ups_valid       (ups_valid),
    .ups_ready       (ups_ready),
    .ups_first       (ups_first),
    .ups_data        (ups_data),
    .ups_mb_x        (ups_mb_x),
    .ups_mb_y        (ups_mb_y),
    .ups_pic_num     (ups_pic_num),
    .ups_height      (ups_height),
    .ups_crop_bottom (ups_crop_bottom),
    .ups_crop_en     (ups_crop_en),
    .pred_valid      (pred_valid),
    .pred_ready      (pred_ready),
    .pred_first      (pred_first),
    .pred_data       (pred_data),
    .mb_out_pulse    (mb_out_pulse)
  );

  // MOTION
  ilp_mot u_mot (
    .clk        (core_clk),
    .rst        (core_rst),
    .cfg_held   (cfg_held),
    .cfg_load   (cfg_load),
    .cfg_width  (cfg_width),
    .cfg_height (cfg_height),
    .bmv_valid  (bmv_valid),
    .bmv_ready  (bmv_ready),
    .bmv_first  (bmv_first),
    .bmv_data   (bmv_data),
    .mreq_valid (mreq_valid),
    .mreq_ready (mreq_ready),
    .mreq_data  (mreq_data),
    .mrsp_valid (mrsp_valid),
    .mrsp_data  (mrsp_data)
  );

  // REGISTER RING
  ilp_ring u_ring (
    .clk               (core_clk),
    .rst               (core_rst),
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_in           (ring_in),
    .ring_in_frame     (ring_in_frame),
    .ring_out          (ring_out),
    .ring_out_frame    (ring_out_frame),
    .mb_in_pulse       (mb_in_pulse),
    .mb_out_pulse      (mb_out_pulse),
    .mbb_intake_access (mbb_intake_access),
    .mbb_filter_access (mbb_filter_access),
    .mbb_xfer_access   (mbb_xfer_access),
    .mbb_window_access (mbb_window_access),
    .cfg_held          (cfg_held),
    .cfg_load          (cfg_load),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_crop_bottom   (cfg_crop_bottom),
    .cfg_deblock_en    (cfg_deblock_en),
    .cfg_crop_en       (cfg_crop_en)
  );

  // SCAN
  // Scan chains are stitched by the flow, so scan_en, scan_mode and scan_in have no load here.
  assign scan_out = 16'h0000;

endmodule
