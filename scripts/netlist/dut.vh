  wire         bpix_ready, bmv_ready, mreq_ready, mrsp_valid, pred_valid, pred_first, ring_out_frame;
  wire [63:0]  mrsp_data;
  wire [255:0] pred_data;
  wire [7:0]   ring_out;

  rosalind_ilp dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .bpix_valid     (1'b0),
    .bpix_ready     (bpix_ready),
    .bpix_first     (1'b0),
    .bpix_data      (128'd0),
    .bmv_valid      (1'b0),
    .bmv_ready      (bmv_ready),
    .bmv_first      (1'b0),
    .bmv_data       (64'd0),
    .pred_valid     (pred_valid),
    .pred_ready     (1'b1),
    .pred_first     (pred_first),
    .pred_data      (pred_data),
    .mreq_valid     (1'b0),
    .mreq_ready     (mreq_ready),
    .mreq_data      (32'd0),
    .mrsp_valid     (mrsp_valid),
    .mrsp_data      (mrsp_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
