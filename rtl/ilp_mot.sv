// Base motion store answering doubled motion requests five cycles after acceptance.
module ilp_mot (
  input  logic         clk,
  input  logic         rst,

  // CONFIGURATION
  input  logic         cfg_held,
  input  logic         cfg_load,
  input  logic [7:0]   cfg_width,
  input  logic [7:0]   cfg_height,

  // BASE MOTION
  input  logic         bmv_valid,
  output logic         bmv_ready,
  input  logic         bmv_first,
  input  logic [63:0]  bmv_data,

  // MOTION REQUEST AND RESPONSE
  input  logic         mreq_valid,
  output logic         mreq_ready,
  input  logic [31:0]  mreq_data,
  output logic         mrsp_valid,
  output logic [63:0]  mrsp_data
);

  logic             picture_start;
  logic [7:0]       picture_num;
  logic             claim_valid;
  logic             claim_parity;
  logic [7:0]       claim_pic;
  logic [7:0]       claim_row;
  logic             claim_grant;
  logic             done_valid;
  logic             done_parity;
  logic [7:0]       done_pic;
  logic [7:0]       done_row;
  logic [6:0]       done_column;
  logic             request_valid;
  logic [6:0]       request_column;
  logic [6:0]       request_row;
  logic [7:0]       request_pic;
  logic [1:0]       status;
  logic [3:0]       read;
  logic [7:0]       read_addr;
  wire  [3:0][127:0] read_data;
  logic [3:0]       write;
  logic [1:0][7:0]  write_addr;
  logic [1:0][127:0] write_data;
  logic             write_overdue;

  ilp_mot_write u_write (
    .clk               (clk),
    .rst               (rst),
    .cfg_held          (cfg_held),
    .bmv_valid         (bmv_valid),
    .bmv_ready         (bmv_ready),
    .bmv_first         (bmv_first),
    .bmv_data          (bmv_data),
    .picture_start     (picture_start),
    .picture_num       (picture_num),
    .claim_valid       (claim_valid),
    .claim_parity      (claim_parity),
    .claim_pic         (claim_pic),
    .claim_row         (claim_row),
    .claim_grant       (claim_grant),
    .done_valid        (done_valid),
    .done_parity       (done_parity),
    .done_pic          (done_pic),
    .done_row          (done_row),
    .done_column       (done_column),
    .read              (read),
    .write             (write),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .write_overdue     (write_overdue)
  );

  ilp_mot_slots u_slots (
    .clk            (clk),
    .rst            (rst),
    .cfg_load       (cfg_load),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .picture_start  (picture_start),
    .picture_num    (picture_num),
    .claim_valid    (claim_valid),
    .claim_parity   (claim_parity),
    .claim_pic      (claim_pic),
    .claim_row      (claim_row),
    .claim_grant    (claim_grant),
    .done_valid     (done_valid),
    .done_parity    (done_parity),
    .done_pic       (done_pic),
    .done_row       (done_row),
    .done_column    (done_column),
    .request_valid  (request_valid),
    .request_column (request_column),
    .request_row    (request_row),
    .request_pic    (request_pic),
    .status         (status)
  );

  ilp_mot_lookup u_lookup (
    .clk            (clk),
    .rst            (rst),
    .cfg_held       (cfg_held),
    .mreq_valid     (mreq_valid),
    .mreq_ready     (mreq_ready),
    .mreq_data      (mreq_data),
    .mrsp_valid     (mrsp_valid),
    .mrsp_data      (mrsp_data),
    .request_valid  (request_valid),
    .request_column (request_column),
    .request_row    (request_row),
    .request_pic    (request_pic),
    .status         (status),
    .write_overdue  (write_overdue),
    .read           (read),
    .read_addr      (read_addr),
    .read_data      (read_data)
  );

  // MOTION MEMORIES
  // Memories 0 and 1 hold even base rows and 2 and 3 odd rows, with the top
  // quadrants in the first memory of each pair.
  for (genvar m = 0; m < 4; m++) begin : g_memory
    ilp_ram_256x128 u_ram (
      .clk   (clk),
      .ce    (read[m] | write[m]),
      .we    (write[m]),
      .addr  (read[m] ? read_addr : write_addr[m % 2]),
      .wdata (write_data[m % 2]),
      .rdata (read_data[m])
    );
  end

endmodule
