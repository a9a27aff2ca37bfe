// Horizontal pass of the upsampler, from window rows to transpose-memory words.
module ilp_ups_hpass (
  input  logic             clk,
  input  logic             rst,

  // WINDOW STREAM
  input  logic             win_valid,
  output logic             win_ready,
  input  logic             win_first,
  input  logic [159:0]     win_data,

  // READER POSITION
  input  logic [1:0]       read_tag,      // window the reader is on
  input  logic [4:0]       read_row,      // its oldest row not yet read

  // WRITER POSITION
  output logic             header_load,
  output logic [1:0]       header_tag,
  output logic [1:0]       done_tag,      // window being completed
  output logic [4:0]       done_rows,     // its rows complete in the memories

  // TRANSPOSE MEMORY WRITES
  output logic [2:0]       mem_we,
  output logic [2:0][6:0]  mem_waddr,
  output logic [2:0][63:0] mem_wdata
);

  logic         accept;
  logic         room;
  logic [1:0]   tag_q;
  logic [4:0]   row_index_q;
  logic [1:0]   ahead;
  logic [6:0]   write_span;
  logic         busy_q;
  logic [1:0]   phase_q;
  logic         row_luma_q;
  logic [159:0] row_q;
  logic [6:0]   line_q;
  logic [1:0]   bank_q;
  logic [2:0]   bank_sum;
  logic         sum_valid_q;
  logic         sum_pair_q;
  logic         sum_last_q;
  logic [6:0]   sum_line_q;
  logic [1:0]   sum_bank_q;
  logic         write_last_q;
  logic [7:0]   sample [24];
  logic [2:0][59:0] unit_word;

  // ROOM IN THE TRANSPOSE MEMORIES
  // The memories hold 48 rows in a ring and every window takes 30. A row may
  // be written once the row 48 places before it has been read, which holds
  // while its distance from the reader's oldest unread row is below 48.
  assign ahead      = tag_q - read_tag;
  assign write_span = 7'(30 * ahead) + 7'(row_index_q);
  assign room       = write_span < 7'(read_row) + 7'd48;

  assign win_ready   = (!busy_q || phase_q == 2'd2) && room;
  assign accept      = win_valid && win_ready;
  assign header_load = accept && win_first;
  assign header_tag  = tag_q;

  // ROW POSITION
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_q       <= 2'd0;
      row_index_q <= 5'd0;
    end else if (accept) begin
      if (row_index_q == 5'd29) begin
        tag_q       <= tag_q + 2'd1;
        row_index_q <= 5'd0;
      end else begin
        row_index_q <= row_index_q + 5'd1;
      end
    end
  end

  // ROW REGISTER AND PHASES
  // A row is filtered in three phases of three, three and two words.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q  <= 1'b0;
      phase_q <= 2'd0;
    end else if (accept) begin
      busy_q  <= 1'b1;
      phase_q <= 2'd0;
    end else if (busy_q) begin
      busy_q  <= phase_q != 2'd2;
      phase_q <= phase_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      row_q      <= win_data;
      row_luma_q <= row_index_q < 5'd20;
    end
  end

  // WORD POSITION
  // Words are numbered continuously over windows. Word n sits in memory n mod 3
  // at line n / 3, modulo 128.
  assign bank_sum = 3'(bank_q) + (phase_q == 2'd2 ? 3'd2 : 3'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      line_q <= 7'd0;
      bank_q <= 2'd0;
    end else if (busy_q) begin
      if (bank_sum >= 3'd3) begin
        line_q <= line_q + 7'd1;
        bank_q <= 2'(bank_sum - 3'd3);
      end else begin
        bank_q <= 2'(bank_sum);
      end
    end
  end

  // SAMPLES
  // Sample k of the row is sample[k+1]. The zero padding around it keeps every
  // selected index in range and only reaches masked taps or unwritten values.
  assign sample[0] = 8'd0;

  for (genvar k = 0; k < 20; k++) begin : g_sample
    assign sample[k+1] = row_q[8*k +: 8];
  end

  for (genvar k = 21; k < 24; k++) begin : g_pad
    assign sample[k] = 8'd0;
  end

  // WORD UNITS
  // In phase p unit u makes word w = 3p + u. Luma word w needs samples 2w to
  // 2w+5. Chroma word w needs Cb samples 2w to 2w+3 (w below 4) or Cr samples
  // 2w-8 to 2w-5, which sit at 2w+2 in the row, as taps 1 to 4.
  for (genvar u = 0; u < 3; u++) begin : g_unit
    logic [47:0] samples;

    for (genvar j = 0; j < 6; j++) begin : g_tap
      localparam int LUMA0   = 2 * u + j + 1;
      localparam int LUMA1   = 2 * (u + 3) + j + 1;
      localparam int LUMA2   = 2 * (u + 6) + j + 1;
      localparam int CHROMA0 = 2 * u + j + ((u < 4) ? 0 : 2);
      localparam int CHROMA1 = 2 * (u + 3) + j + ((u + 3 < 4) ? 0 : 2);
      localparam int CHROMA2 = 2 * (u + 6) + j + 2;

      always_comb begin
        case ({row_luma_q, phase_q})
          3'b100:  samples[8*j +: 8] = sample[LUMA0];
          3'b101:  samples[8*j +: 8] = sample[LUMA1];
          3'b110:  samples[8*j +: 8] = sample[LUMA2];
          3'b000:  samples[8*j +: 8] = sample[CHROMA0];
          3'b001:  samples[8*j +: 8] = sample[CHROMA1];
          default: samples[8*j +: 8] = sample[CHROMA2];
        endcase
      end
    end

    ilp_ups_hfilter u_filter (
      .clk     (clk),
      .load    (busy_q),
      .luma    (row_luma_q),
      .samples (samples),
      .word    (unit_word[u])
    );
  end

  // SUM STAGE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= busy_q;
    end
  end

  always_ff @(posedge clk) begin
    if (busy_q) begin
      sum_pair_q <= phase_q == 2'd2;
      sum_last_q <= phase_q == 2'd2;
      sum_line_q <= line_q;
      sum_bank_q <= bank_q;
    end
  end

  // MEMORY WRITE REGISTERS
  // Memory m takes unit (m - bank) mod 3, and its line steps on for the
  // memories below the first word's bank.
  for (genvar m = 0; m < 3; m++) begin : g_port
    logic [1:0] unit_index;

    always_comb begin
      case (sum_bank_q)
        2'd0:    unit_index = 2'(m);
        2'd1:    unit_index = 2'((m + 2) % 3);
        default: unit_index = 2'((m + 1) % 3);
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        mem_we[m] <= 1'b0;
      end else begin
        mem_we[m] <= sum_valid_q && !(sum_pair_q && unit_index == 2'd2);
      end
    end

    always_ff @(posedge clk) begin
      if (sum_valid_q) begin
        mem_waddr[m] <= sum_line_q + 7'(m < int'(sum_bank_q));
        mem_wdata[m] <= {4'b0000, unit_word[unit_index]};
      end
    end
  end

  // COMPLETED ROWS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_last_q <= 1'b0;
    end else begin
      write_last_q <= sum_valid_q && sum_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_tag  <= 2'd0;
      done_rows <= 5'd0;
    end else if (write_last_q) begin
      if (done_rows == 5'd29) begin
        done_tag  <= done_tag + 2'd1;
        done_rows <= 5'd0;
      end else begin
        done_rows <= done_rows + 5'd1;
      end
    end
  end

endmodule
