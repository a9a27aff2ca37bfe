// Step sequencer of the vertical pass: transpose-memory reads, window loads and lane steps.
module ilp_ups_vseq #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst,

  // WRITER POSITION
  input  logic [1:0]       done_tag,
  input  logic [4:0]       done_rows,

  // OUTPUT CREDIT
  input  logic             beat_taken,

  // READER POSITION
  output logic [1:0]       read_tag,
  output logic [4:0]       read_row,

  // TRANSPOSE MEMORY READS
  output logic [2:0]       mem_re,
  output logic [2:0][6:0]  mem_raddr,

  // WINDOW LOADS, AT THE END OF A STEP
  output logic [7:0]       luma_shift,
  output logic [7:0]       chroma_shift,
  output logic [7:0]       chroma_load,
  output logic [7:0][1:0]  slice_bank,

  // LANE STEP
  output logic             lane_capture,
  output logic [LANES-1:0] lane_luma,
  output logic [LANES-1:0] lane_odd,
  output logic [LANES-1:0] lane_group,
  output logic             lane_first,
  output logic [1:0]       lane_tag
);

  // Word n of the ring sits at line n / 3 of memory (bank) n mod 3. Its slice
  // is n mod 8, the word's place in its row.
  typedef struct packed {
    logic [6:0] line;
    logic [1:0] bank;
    logic [2:0] slice;
    logic [4:0] row;
  } position_t;

  typedef enum logic [1:0] {
    SOURCE_LUMA,
    SOURCE_CHROMA,
    SOURCE_PREFILL
  } source_t;

  typedef enum logic [1:0] {
    KIND_LUMA,          // shift a luma slice
    KIND_CHROMA_FILL,   // shift a chroma slice and load its staging slot
    KIND_CHROMA         // load a chroma staging slot
  } kind_t;

  function automatic position_t advance(input position_t from, input logic pair);
    logic [2:0] size;
    logic [2:0] bank_sum;
    logic [3:0] slice_sum;
    position_t  to;
    size      = pair ? 3'd2 : 3'd3;
    bank_sum  = 3'(from.bank) + size;
    slice_sum = 4'(from.slice) + 4'(size);
    to.line   = from.line + 7'(bank_sum >= 3'd3);
    to.bank   = (bank_sum >= 3'd3) ? 2'(bank_sum - 3'd3) : 2'(bank_sum);
    to.slice  = slice_sum[2:0];
    to.row    = from.row + 5'(slice_sum[3]);
    return to;
  endfunction

  function automatic logic [4:0] last_row(input logic [2:0] slice, input logic [4:0] row, input logic pair);
    return row + 5'(4'(slice) + (pair ? 4'd2 : 4'd3) > 4'd8);
  endfunction

  function automatic logic written(input logic [1:0] lead, input logic [4:0] rows, input logic [4:0] row);
    return lead == 2'd1 || lead == 2'd2 || (lead == 2'd0 && rows > row);
  endfunction

  // NEXT STEP TO REQUEST
  // Every request registered runs in the following cycle, so the state moves
  // on when a request is made.
  logic       run_q;      // a macroblock step, else a prefill chunk between macroblocks
  logic [6:0] step_q;
  logic [3:0] chunk_q;    // next chunk of the next window's first rows
  logic [1:0] tag_q;
  logic [6:0] base_q;     // line of the macroblock's word 0
  logic [2:0] credit_q;   // half beats requested and not yet taken
  position_t  luma_q;
  position_t  chroma_q;
  position_t  prefill_q;

  // STEP TABLE
  // Luma pair p (steps 4p to 4p+3) shifts row p+4 into the luma window. Its
  // words are read at step 4p-1 (slices 0-2), 4p (3-5) and 4p+1 (6-7), and
  // land one step later. Steps 4p+2 of pairs 7 to 14 fill the chroma window
  // with rows 20 to 22. Chroma pair p reads row p+23 into the staging slots
  // in its first three steps. The free steps from 62 on carry chunks of the
  // next window's rows 0 to 3, and step 95 its row 4, slices 0-2.
  logic       luma_step;
  logic [3:0] pair;
  logic [1:0] quarter;
  logic       main_valid;
  source_t    main_source;
  kind_t      main_kind;
  logic       main_pair;
  logic       offered;

  assign luma_step = !step_q[6];
  assign pair      = luma_step ? step_q[5:2] : {1'b0, step_q[4:2]};
  assign quarter   = step_q[1:0];

  always_comb begin
    main_valid  = 1'b0;
    main_source = SOURCE_LUMA;
    main_kind   = KIND_LUMA;
    main_pair   = 1'b0;
    offered     = 1'b0;
    if (!run_q) begin
      offered = 1'b1;
    end else if (luma_step) begin
      case (quarter)
        2'd0: main_valid = 1'b1;
        2'd1: begin
          main_valid = 1'b1;
          main_pair  = 1'b1;
        end
        2'd2: begin
          main_valid  = pair >= 4'd7 && pair != 4'd15;
          main_source = SOURCE_CHROMA;
          main_kind   = KIND_CHROMA_FILL;
          offered     = pair == 4'd15;
        end
        default: begin
          main_valid = pair != 4'd15;
          offered    = pair == 4'd15;
        end
      endcase
    end else begin
      main_valid  = pair != 4'd7 && quarter != 2'd3;
      main_source = SOURCE_CHROMA;
      main_kind   = KIND_CHROMA;
      main_pair   = quarter == 2'd2;
      offered     = !main_valid;
    end
  end

  // DATA AND CREDIT CHECKS
  // Chunk 11 must be the last read before step 0. It is only taken at step 95
  // or between macroblocks, and no other chunk is taken at step 95.
  position_t main_position;
  logic      main_ok;
  logic      prefill_pair;
  logic      prefill_ok;
  logic      credit_ok;
  logic      go_next;
  logic      start;

  assign main_position = main_source == SOURCE_CHROMA ? chroma_q : luma_q;
  assign main_ok       = written(done_tag - tag_q, done_rows, last_row(main_position.slice, main_position.row, main_pair));
  assign prefill_pair  = chunk_q == 4'd10;
  assign prefill_ok    = offered
                      && (!run_q || ((chunk_q == 4'd11) == (step_q == 7'd95)))
                      && written(done_tag - tag_q - 2'd1, done_rows,
                                 last_row(prefill_q.slice, prefill_q.row, prefill_pair));
  assign credit_ok     = credit_q - (beat_taken ? 3'd2 : 3'd0) < 3'd4;

  assign go_next = run_q ? credit_ok && (!main_valid || main_ok) : prefill_ok;
  assign start   = go_next && !main_valid && prefill_ok && chunk_q == 4'd11;

  // REQUEST
  logic       request_valid;
  source_t    request_source;
  kind_t      request_kind;
  logic       request_pair;
  logic [6:0] request_line;
  logic [1:0] request_bank;
  logic [2:0] request_slice;

  assign request_valid = main_valid || prefill_ok;
  assign request_pair  = main_valid ? main_pair : prefill_pair;
  assign request_line  = main_valid ? main_position.line : prefill_q.line;
  assign request_bank  = main_valid ? main_position.bank : prefill_q.bank;
  assign request_slice = main_valid ? main_position.slice : prefill_q.slice;

  always_comb begin
    if (main_valid) begin
      request_source = main_source;
      request_kind   = main_kind;
    end else begin
      request_source = SOURCE_PREFILL;
      request_kind   = KIND_LUMA;
    end
  end

  // STATE REGISTERS
  // The luma stream resumes at word 35 (row 4, slice 3) after the prefill,
  // chroma starts at word 160 (row 20) and the next prefill at word 240.
  // With the new base 80 lines on, these are lines 91, 133 and 160 past the
  // old base, modulo 128.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_q     <= 1'b0;
      chunk_q   <= 4'd0;
      tag_q     <= 2'd3;
      base_q    <= 7'd48;
      prefill_q <= '0;
    end else if (go_next) begin
      if (start) begin
        run_q     <= 1'b1;
        chunk_q   <= 4'd0;
        tag_q     <= tag_q + 2'd1;
        base_q    <= base_q + 7'd80;
        prefill_q <= {base_q + 7'd32, 2'd0, 3'd0, 5'd0};
      end else begin
        if (run_q) begin
          run_q <= step_q != 7'd95;
        end
        if (request_valid && request_source == SOURCE_PREFILL) begin
          prefill_q <= advance(prefill_q, request_pair);
          chunk_q   <= chunk_q + 4'd1;
        end
      end
    end
  end

  // The step and the luma and chroma positions are set when a macroblock
  // starts, so they need no reset.
  always_ff @(posedge clk) begin
    if (go_next) begin
      if (start) begin
        step_q   <= 7'd0;
        luma_q   <= {base_q + 7'd91, 2'd2, 3'd3, 5'd4};
        chroma_q <= {base_q + 7'd5, 2'd1, 3'd0, 5'd20};
      end else begin
        if (run_q) begin
          step_q <= step_q + 7'd1;
        end
        if (request_valid && request_source == SOURCE_LUMA) begin
          luma_q <= advance(luma_q, request_pair);
        end
        if (request_valid && request_source == SOURCE_CHROMA) begin
          chroma_q <= advance(chroma_q, request_pair);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 3'd0;
    end else begin
      credit_q <= credit_q + 3'(go_next && run_q) - (beat_taken ? 3'd2 : 3'd0);
    end
  end

  // RUNNING STEP AND MEMORY READS
  // The request is kept while no step runs, so the memories read the same
  // words again and the data is there whenever the next step comes. A pair
  // of words leaves out the bank before the first one.
  logic       go_q;
  logic       active_run_q;
  logic [6:0] active_step_q;
  logic [1:0] active_tag_q;
  logic       request_valid_q;
  kind_t      request_kind_q;
  logic       request_pair_q;
  logic [2:0] request_slice_q;
  logic [1:0] request_bank_q;
  logic [1:0] skip_bank;

  assign skip_bank = request_bank == 2'd0 ? 2'd2 : request_bank - 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      go_q            <= 1'b0;
      active_run_q    <= 1'b0;
      request_valid_q <= 1'b0;
      mem_re          <= 3'b000;
    end else begin
      go_q <= go_next;
      if (go_next) begin
        active_run_q    <= run_q;
        request_valid_q <= request_valid;
        for (int m = 0; m < 3; m++) begin
          mem_re[m] <= request_valid && !(request_pair && 2'(m) == skip_bank);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go_next) begin
      active_step_q   <= step_q;
      active_tag_q    <= tag_q;
      request_kind_q  <= request_kind;
      request_pair_q  <= request_pair;
      request_slice_q <= request_slice;
      request_bank_q  <= request_bank;
      for (int m = 0; m < 3; m++) begin
        mem_raddr[m] <= request_line + 7'(2'(m) < request_bank);
      end
    end
  end

  // LANDING
  // The reads of a step land at the end of the next step.
  logic       land_valid_q;
  kind_t      land_kind_q;
  logic       land_pair_q;
  logic [2:0] land_slice_q;
  logic [1:0] land_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid_q <= 1'b0;
    end else if (go_q) begin
      land_valid_q <= request_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (go_q) begin
      land_kind_q  <= request_kind_q;
      land_pair_q  <= request_pair_q;
      land_slice_q <= request_slice_q;
      land_bank_q  <= request_bank_q;
    end
  end

  // WINDOW LOADS
  // Word i of the landing read goes to slice (slice + i) mod 8 from bank
  // (bank + i) mod 3. Chroma pairs shift at the end of their second step.
  logic pair_shift;

  assign pair_shift = go_q && active_run_q && active_step_q[6] && active_step_q[1:0] == 2'd1;

  for (genvar w = 0; w < 8; w++) begin : g_slice
    logic [2:0] offset;
    logic [2:0] bank_sum;
    logic       hit;

    assign offset   = 3'(w) - land_slice_q;
    assign bank_sum = 3'(land_bank_q) + offset;
    assign hit      = go_q && land_valid_q && (offset < (land_pair_q ? 3'd2 : 3'd3));

    assign luma_shift[w]   = hit && land_kind_q == KIND_LUMA;
    assign chroma_shift[w] = (hit && land_kind_q == KIND_CHROMA_FILL) || pair_shift;
    assign chroma_load[w]  = hit && land_kind_q != KIND_LUMA;
    assign slice_bank[w]   = (bank_sum >= 3'd3) ? 2'(bank_sum - 3'd3) : 2'(bank_sum);
  end

  // READER POSITION FOR THE WRITER
  // The oldest row not yet read is p+4 in luma pair p and p+23 in chroma
  // pair p. Between macroblocks every row of the last one has been read.
  always_comb begin
    if (!run_q) begin
      read_row = 5'd30;
    end else if (!step_q[6]) begin
      read_row = 5'(step_q[5:2]) + 5'd4;
    end else begin
      read_row = 5'(step_q[4:2]) + 5'd23;
    end
  end

  assign read_tag = tag_q;

  // LANE STEP
  assign lane_capture = go_q && active_run_q;
  assign lane_first   = active_step_q[6:1] == 6'd0;
  assign lane_tag     = active_tag_q;

  // Every lane has its own copy of the tap controls, loaded with the running
  // step, so that no register drives the multiplexers of all lanes. The keep
  // attribute is on the process, which passes it to the flops, because
  // synthesis merges equal flops even when their variables are marked keep.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic step_luma_q;
    logic step_odd_q;
    logic step_group_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (go_next) begin
        step_luma_q  <= !step_q[6];
        step_odd_q   <= step_q[1];
        step_group_q <= step_q[0];
      end
    end

    assign lane_luma[l]  = step_luma_q;
    assign lane_odd[l]   = step_odd_q;
    assign lane_group[l] = step_group_q;
  end

endmodule
