// Core side of the ring node: configuration load, status counters and their transfer.
module ilp_ring_core (
  input  logic        clk,
  input  logic        rst,

  // COUNT PULSES
  input  logic        mb_in_pulse,
  input  logic        mb_out_pulse,
  input  logic        mbb_intake_access,
  input  logic        mbb_filter_access,
  input  logic        mbb_xfer_access,
  input  logic        mbb_window_access,

  // CONFIGURATION BUNDLE
  output logic        cfg_held,
  output logic        cfg_load,
  output logic [7:0]  cfg_width,
  output logic [7:0]  cfg_height,
  output logic [3:0]  cfg_crop_bottom,
  output logic        cfg_deblock_en,
  output logic        cfg_crop_en,

  // CONFIGURATION TRANSFER
  input  logic        cfg_req,        // ring_clk
  input  logic [21:0] cfg_hold,       // ring_clk, held while cfg_req is high
  output logic        cfg_ack,
  output logic        resend,

  // STATUS TRANSFER
  output logic        status_req,
  output logic [95:0] status_hold,
  input  logic        status_ack      // ring_clk
);

  logic        cfg_capture;
  logic [21:0] cfg_set;

  logic [5:0]  count_pulse;      // in status word order
  logic [15:0] count [6];
  logic [7:0]  period;
  logic        status_ack_sync;
  logic        status_start;

  // CONFIGURATION LOAD
  ilp_ring_receive u_cfg_receive (
    .clk     (clk),
    .rst     (rst),
    .req     (cfg_req),
    .ack     (cfg_ack),
    .capture (cfg_capture)
  );

  always_ff @(posedge clk) begin
    if (cfg_capture)
      cfg_set <= cfg_hold;
  end

  assign cfg_width = cfg_set[7:0];
  assign cfg_height = cfg_set[15:8];
  assign cfg_crop_bottom = cfg_set[19:16];
  assign cfg_deblock_en = cfg_set[20];
  assign cfg_crop_en = cfg_set[21];

  // Held rises the cycle after the load pulse, so a unit may take cfg_load with cfg_held low as the first set.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_load <= 1'b0;
      cfg_held <= 1'b0;
      resend <= 1'b0;
    end
    else begin
      cfg_load <= cfg_capture;
      cfg_held <= cfg_held | cfg_load;
      resend <= !cfg_held & !cfg_load;
    end
  end

  // STATUS COUNTERS
  assign count_pulse = {mbb_window_access, mbb_xfer_access, mbb_filter_access, mbb_intake_access, mb_out_pulse, mb_in_pulse};

  for (genvar index = 0; index < 6; index++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst)
        count[index] <= '0;
      else if (count_pulse[index])
        count[index] <= count[index] + 16'd1;
    end
  end

  // STATUS TRANSFER
  always_ff @(posedge clk) begin
    if (rst)
      period <= '0;
    else
      period <= period + 8'd1;
  end

  ilp_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // A period is skipped while the last transfer is still in progress.
  assign status_start = (period == 8'hFF) & !status_req & !status_ack_sync;

  always_ff @(posedge clk) begin
    if (rst)
      status_req <= 1'b0;
    else if (status_start)
      status_req <= 1'b1;
    else if (status_ack_sync)
      status_req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (status_start)
      status_hold <= {count[5], count[4], count[3], count[2], count[1], count[0]};
  end

endmodule
