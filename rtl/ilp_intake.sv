// Base intra sample intake: port registers, skid buffer, header decode and configuration sets.
module ilp_intake (
  input  logic         clk,
  input  logic         rst,

  // CONFIGURATION
  input  logic         cfg_held,
  input  logic [7:0]   cfg_width,
  input  logic [7:0]   cfg_height,
  input  logic [3:0]   cfg_crop_bottom,
  input  logic         cfg_deblock_en,
  input  logic         cfg_crop_en,

  // BASE INTRA SAMPLES
  input  logic         bpix_valid,
  output logic         bpix_ready,
  input  logic         bpix_first,
  input  logic [127:0] bpix_data,

  // MACROBLOCK TO THE DEBLOCKING FILTER
  output logic         mb_header_valid,
  output logic [63:0]  mb_header,
  output logic [7:0]   mb_width,
  output logic [7:0]   mb_height,
  output logic [3:0]   mb_crop_bottom,
  output logic         mb_deblock_en,
  output logic         mb_crop_en,
  input  logic         mb_slot_free,
  output logic         mb_word_valid,
  output logic [3:0]   mb_word_index,
  output logic [255:0] mb_word_data,
  input  logic         mb_word_ready,

  // COUNT
  output logic         mb_in_pulse
);

  // PORT REGISTERS
  logic         port_valid;
  logic         port_ready;
  logic         port_first;
  logic [127:0] port_data;
  logic         arrived;

  always_ff @(posedge clk) begin
    port_valid <= bpix_valid;
    port_ready <= bpix_ready;
    port_first <= bpix_first;
    port_data  <= bpix_data;
  end

  assign arrived = port_valid && port_ready;

  // SKID BUFFER
  // Ready is a register, so a beat may arrive in the cycle after ready
  // falls. Ready is raised only if the two entries hold every beat that can
  // arrive before the next decision. Each beat carries the set that was
  // loaded last when it was transferred, so a picture-start header keeps
  // that set however long it waits here.
  logic [21:0]  latest_set;
  logic         queue_valid [2];
  logic         queue_first [2];
  logic [127:0] queue_data  [2];
  logic [21:0]  queue_set   [2];
  logic         head_valid;
  logic         head_first;
  logic [127:0] head_data;
  logic [21:0]  head_set;
  logic         pop;
  logic [1:0]   queue_count;
  logic [1:0]   kept;

  assign head_valid  = queue_valid[0] || arrived;
  assign head_first  = queue_valid[0] ? queue_first[0] : port_first;
  assign head_data   = queue_valid[0] ? queue_data[0] : port_data;
  assign head_set    = queue_valid[0] ? queue_set[0] : latest_set;
  assign latest_set  = {cfg_crop_en, cfg_deblock_en, cfg_crop_bottom, cfg_height, cfg_width};
  assign queue_count = 2'(queue_valid[0]) + 2'(queue_valid[1]);
  assign kept        = queue_count + 2'(arrived) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else begin
      queue_valid[0] <= kept >= 2'd1;
      queue_valid[1] <= kept >= 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && queue_valid[0]) begin
      queue_first[0] <= queue_valid[1] ? queue_first[1] : port_first;
      queue_data[0]  <= queue_valid[1] ? queue_data[1] : port_data;
      queue_set[0]   <= queue_valid[1] ? queue_set[1] : latest_set;
    end else if (!queue_valid[0] && arrived && !pop) begin
      queue_first[0] <= port_first;
      queue_data[0]  <= port_data;
      queue_set[0]   <= latest_set;
    end
    if (arrived && kept == 2'd2) begin
      queue_first[1] <= port_first;
      queue_data[1]  <= port_data;
      queue_set[1]   <= latest_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bpix_ready <= 1'b0;
    end else begin
      bpix_ready <= cfg_held && 3'(kept) + 3'(bpix_ready) <= 3'd1;
    end
  end

  // CONFIGURATION SETS
  // A picture-start header takes the set that came with it, and the other
  // macroblocks of the picture take the same set.
  logic [21:0] active_set;
  logic [21:0] header_set;
  logic        header_accept;
  logic        picture_start;

  assign picture_start = head_data[24];
  assign header_set    = picture_start ? head_set : active_set;

  always_ff @(posedge clk) begin
    if (header_accept && picture_start)
      active_set <= head_set;
  end

  assign mb_width       = header_set[7:0];
  assign mb_height      = header_set[15:8];
  assign mb_crop_bottom = header_set[19:16];
  assign mb_deblock_en  = header_set[20];
  assign mb_crop_en     = header_set[21];

  // MACROBLOCK FRAMING
  // After a reset beats are dropped up to a header with pic_start. A header
  // that arrives before the 24 sample beats of the open macroblock drops
  // that macroblock, whose slot the new header reuses. Sample beats after
  // the 24th are dropped until the next header. A macroblock counts once
  // its last word is written.
  logic         synced;
  logic         open;
  logic [4:0]   count;
  logic [127:0] even_row;
  logic         sample;
  logic         word_beat;

  assign header_accept = head_valid && head_first && (synced || picture_start) && mb_slot_free;
  assign sample        = head_valid && !head_first && open;
  assign word_beat     = sample && count[0];

  always_comb begin
    pop = 1'b0;
    if (head_valid && head_first) begin
      pop = header_accept || (!synced && !picture_start);
    end else if (head_valid && !open) begin
      pop = 1'b1;
    end else if (sample) begin
      pop = !count[0] || mb_word_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      synced      <= 1'b0;
      open        <= 1'b0;
      count       <= 5'd0;
      mb_in_pulse <= 1'b0;
    end else begin
      mb_in_pulse <= 1'b0;
      if (header_accept) begin
        synced <= 1'b1;
        open   <= 1'b1;
        count  <= 5'd0;
      end else if (sample && pop) begin
        count <= count + 5'd1;
        if (count == 5'd23) begin
          open        <= 1'b0;
          mb_in_pulse <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample && !count[0]) begin
      even_row <= head_data;
    end
  end

  assign mb_header_valid = header_accept;
  assign mb_header       = head_data[63:0];
  assign mb_word_valid   = word_beat;
  assign mb_word_index   = count[4:1];
  assign mb_word_data    = {head_data, even_row};

endmodule
