// Flop window of the vertical pass: four luma rows and three chroma rows of the 32 columns.
module ilp_ups_window (
  input  logic                  clk,

  // LOADS
  input  logic [7:0]            luma_shift,
  input  logic [7:0]            chroma_shift,
  input  logic [7:0]            chroma_load,
  input  logic [7:0][1:0]       slice_bank,
  input  logic [2:0][63:0]      mem_rdata,

  // ROWS SEEN BY THE LANES
  output logic [7:0][3:0][59:0] luma_rows,     // [slice][oldest row first]
  output logic [7:0][1:0][59:0] chroma_rows
);

  // Each slice is four columns, one memory word. Luma shifts a new row in at
  // the bottom. Chroma keeps two rows for the lanes and a staging row.
  for (genvar w = 0; w < 8; w++) begin : g_slice
    logic [59:0] data;
    logic [59:0] luma_q [4];
    logic [59:0] chroma_q [3];

    always_comb begin
      case (slice_bank[w])
        2'd0:    data = mem_rdata[0][59:0];
        2'd1:    data = mem_rdata[1][59:0];
        default: data = mem_rdata[2][59:0];
      endcase
    end

    always_ff @(posedge clk) begin
      if (luma_shift[w]) begin
        luma_q[0] <= luma_q[1];
        luma_q[1] <= luma_q[2];
        luma_q[2] <= luma_q[3];
        luma_q[3] <= data;
      end
    end

    always_ff @(posedge clk) begin
      if (chroma_shift[w]) begin
        chroma_q[0] <= chroma_q[1];
        chroma_q[1] <= chroma_q[2];
      end
      if (chroma_load[w]) begin
        chroma_q[2] <= data;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_luma
      assign luma_rows[w][k] = luma_q[k];
    end

    assign chroma_rows[w][0] = chroma_q[0];
    assign chroma_rows[w][1] = chroma_q[1];
  end

endmodule
