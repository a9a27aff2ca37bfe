// Register ring node with its ring_clk and core_clk halves.
module ilp_ring (
  // CORE CLOCK AND RESET
  input  logic       clk,
  input  logic       rst,

  // RING CLOCK AND RESET
  input  logic       ring_clk,
  input  logic       ring_rst,

  // RING
  input  logic [7:0] ring_in,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out,
  output logic       ring_out_frame,

  // COUNT PULSES
  input  logic       mb_in_pulse,
  input  logic       mb_out_pulse,
  input  logic       mbb_intake_access,
  input  logic       mbb_filter_access,
  input  logic       mbb_xfer_access,
  input  logic       mbb_window_access,

  // CONFIGURATION BUNDLE
  output logic       cfg_held,
  output logic       cfg_load,
  output logic [7:0] cfg_width,
  output logic [7:0] cfg_height,
  output logic [3:0] cfg_crop_bottom,
  output logic       cfg_deblock_en,
  output logic       cfg_crop_en
);

  // CROSSINGS
  logic        cfg_req;
  logic [21:0] cfg_hold;
  logic        cfg_ack;
  logic        resend;
  logic        status_req;
  logic [95:0] status_hold;
  logic        status_ack;

  ilp_ring_node u_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .cfg_req        (cfg_req),
    .cfg_hold       (cfg_hold),
    .cfg_ack        (cfg_ack),
    .resend         (resend),
    .status_req     (status_req),
    .status_hold    (status_hold),
    .status_ack     (status_ack)
  );

  ilp_ring_core u_core (
    .clk               (clk),
    .rst               (rst),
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
    .cfg_crop_en       (cfg_crop_en),
    .cfg_req           (cfg_req),
    .cfg_hold          (cfg_hold),
    .cfg_ack           (cfg_ack),
    .resend            (resend),
    .status_req        (status_req),
    .status_hold       (status_hold),
    .status_ack        (status_ack)
  );

endmodule
