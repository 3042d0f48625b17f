// ============================================================================
// asw_projector.sv -- source fetch, bilinear shift and write packing
// ============================================================================

module asw_projector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Job control
  input  logic         field_start,
  input  logic         job_flush,
  input  logic [12:0]  job_frame_width,
  input  logic [12:0]  job_frame_height,
  input  logic [26:0]  job_source_base,
  input  logic [26:0]  job_dest_base,
  input  logic [10:0]  job_channel_stride,

  // Scaled vectors
  input  logic         pvec_valid,
  output logic         pvec_ready,
  input  logic [15:0]  pvec_dx,
  input  logic [15:0]  pvec_dy,

  // Source reads
  output logic         proj_rd_req_valid,
  input  logic         proj_rd_req_ready,
  output logic [26:0]  proj_rd_req_addr,
  output logic [3:0]   proj_rd_req_len,
  input  logic         proj_rd_rsp_valid,
  input  logic [255:0] proj_rd_rsp_data,
  input  logic         proj_rd_rsp_last,

  // Field writes
  output logic         proj_wr_aw_valid,
  input  logic         proj_wr_aw_ready,
  output logic [26:0]  proj_wr_aw_addr,
  output logic [3:0]   proj_wr_aw_len,
  output logic         proj_wr_w_valid,
  input  logic         proj_wr_w_ready,
  output logic [255:0] proj_wr_w_data,
  output logic [31:0]  proj_wr_w_strb,
  output logic         proj_wr_w_last,

  output logic         field_blocks_done
);

  // The source buffer holds 36 window lines of 17 pixels, as nine chunks
  // of four lines. A chunk fills by shifting lines in at its bottom and is
  // read out at its top, so no line needs a write or read multiplexer
  // beyond the choice of chunk. The depth is set by the read latency. At
  // 60 cycles a block takes about 37 cycles, against 34 for the datapath.
  localparam int CHUNKS     = 9;
  localparam int CHUNK_ROWS = 4;
  localparam int LAST_LINE  = 16;

  // (4 - weight) near + weight far, for a weight of 0 to 3, as a sum of
  // three selected terms so that it needs one carry chain
  function automatic logic [11:0] weighted_sum(input logic [9:0] near, input logic [9:0] far,
                                               input logic [1:0] weight);
    logic [9:0] once;
    logic [9:0] twice;
    once  = weight[0] ? far : near;
    twice = weight[1] ? far : near;
    return {2'b00, once} + {1'b0, twice, 1'b0} + {2'b00, near};
  endfunction

  // Address plus a step below 4096. The carry out of the low twelve bits
  // selects the upper bits or their increment, to keep the chain short.
  function automatic logic [26:0] step_address(input logic [26:0] address, input logic [11:0] step);
    logic [12:0] low;
    low = {1'b0, address[11:0]} + {1'b0, step};
    return {low[12] ? address[26:12] + 15'd1 : address[26:12], low[11:0]};
  endfunction

  // ==========================================================================
  // Geometry and job state
  // ==========================================================================

  logic [8:0]  columns;
  logic [8:0]  rows;
  logic [7:0]  words;
  logic [12:0] height;

  assign columns = job_frame_width[12:4];
  assign rows    = job_frame_height[12:4] + {8'd0, (job_frame_height[3:0] != 4'd0)};
  assign words   = job_frame_width[12:5];
  assign height  = job_frame_height;

  // Sizes and the stride are registered at the job start, so no path runs
  // from the configuration into the counters and adders.
  logic [8:0]  last_column_q;
  logic [8:0]  last_row_q;
  logic [7:0]  words_q;
  logic [12:0] height_q;
  logic [10:0] stride_q;

  always_ff @(posedge clk) begin
    if (field_start) begin
      last_column_q <= columns - 9'd1;
      last_row_q    <= rows - 9'd1;
      words_q       <= words;
      height_q      <= height;
      stride_q      <= job_channel_stride;
    end
  end

  logic clear;
  logic running_q;
  logic finished;
  logic empty_frame;

  assign clear       = !rst_n || job_flush;
  assign empty_frame = (columns == 9'd0) || (rows == 9'd0);

  // A frame without blocks ends at once, so that every job ends.
  always_ff @(posedge clk) begin
    if (clear) begin
      running_q <= 1'b0;
    end else if (field_start) begin
      running_q <= !empty_frame;
    end else if (finished) begin
      running_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Source requests
  // ==========================================================================

  // One single-beat burst per window line, in raster order of blocks and
  // top to bottom within a block. Lines above and below the plane repeat
  // its first and last line.
  logic               request_valid_q;
  logic [26:0]        request_address_q;
  logic [8:0]         request_column_q;
  logic [8:0]         request_row_q;
  logic [4:0]         request_line_q;
  logic signed [13:0] source_line_q;
  logic [26:0]        line_address_q;
  logic [26:0]        window_top_q;
  logic               requests_done_q;
  logic [1:0]         request_chunk_row_q;
  logic [3:0]         chunks_reserved_q;

  logic               request_load;
  logic               request_room;
  logic signed [13:0] next_source_line;
  logic               next_line_inside;
  logic               chunk_released;

  assign request_room     = (request_chunk_row_q != 2'd0) || (chunks_reserved_q != 4'(CHUNKS));
  assign request_load     = running_q && !requests_done_q && request_room
                            && (!request_valid_q || proj_rd_req_ready);
  assign next_source_line = source_line_q + 14'sd1;
  assign next_line_inside = (next_source_line > 14'sd0)
                            && (next_source_line < signed'({1'b0, height_q}));

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_address_q <= step_address(line_address_q, {4'd0, request_column_q[8:1]});
    end
  end

  always_ff @(posedge clk) begin
    if (clear || field_start) begin
      request_valid_q     <= 1'b0;
      request_column_q    <= '0;
      request_row_q       <= '0;
      request_line_q      <= '0;
      source_line_q       <= -14'sd1;
      requests_done_q     <= 1'b0;
      request_chunk_row_q <= '0;
      chunks_reserved_q   <= '0;
    end else begin
      if (request_load) begin
        request_valid_q <= 1'b1;
      end else if (proj_rd_req_ready) begin
        request_valid_q <= 1'b0;
      end

      if (request_load) begin
        request_chunk_row_q <= request_chunk_row_q + 2'd1;
        if (request_line_q != 5'(LAST_LINE)) begin
          request_line_q <= request_line_q + 5'd1;
          source_line_q  <= next_source_line;
        end else begin
          request_line_q <= '0;
          if (request_column_q != last_column_q) begin
            request_column_q <= request_column_q + 9'd1;
            source_line_q    <= source_line_q - 14'sd16;
          end else begin
            request_column_q <= '0;
            request_row_q    <= request_row_q + 9'd1;
            if (request_row_q == last_row_q) begin
              requests_done_q <= 1'b1;
            end
          end
        end
      end

      if (request_load && (request_chunk_row_q == 2'd0) && !chunk_released) begin
        chunks_reserved_q <= chunks_reserved_q + 4'd1;
      end else if (chunk_released && !(request_load && (request_chunk_row_q == 2'd0))) begin
        chunks_reserved_q <= chunks_reserved_q - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (field_start) begin
      line_address_q <= job_source_base;
      window_top_q   <= job_source_base;
    end else if (request_load) begin
      if (request_line_q != 5'(LAST_LINE)) begin
        if (next_line_inside) begin
          line_address_q <= step_address(line_address_q, {1'b0, stride_q});
        end
      end else if (request_column_q != last_column_q) begin
        line_address_q <= window_top_q;
      end else begin
        window_top_q <= line_address_q;
      end
    end
  end

  assign proj_rd_req_valid = request_valid_q;
  assign proj_rd_req_addr  = request_address_q;
  assign proj_rd_req_len   = 4'd0;

  // ==========================================================================
  // Line arrival
  // ==========================================================================

  logic              arrival;
  logic [8:0]        arrival_column_q;
  logic [8:0]        arrival_row_q;
  logic [4:0]        arrival_line_q;
  logic              arrivals_done_q;
  logic              padding;
  logic              fill_event;
  logic [CHUNKS-1:0] fill_select_q;
  logic [1:0]        fill_count_q;

  assign arrival    = running_q && proj_rd_rsp_valid && proj_rd_rsp_last;
  assign padding    = arrivals_done_q && (fill_count_q != 2'd0);
  assign fill_event = arrival || padding;

  always_ff @(posedge clk) begin
    if (clear || field_start) begin
      arrival_column_q <= '0;
      arrival_row_q    <= '0;
      arrival_line_q   <= '0;
      arrivals_done_q  <= 1'b0;
      fill_select_q    <= CHUNKS'(1);
      fill_count_q     <= '0;
    end else begin
      if (arrival) begin
        if (arrival_line_q != 5'(LAST_LINE)) begin
          arrival_line_q <= arrival_line_q + 5'd1;
        end else begin
          arrival_line_q <= '0;
          if (arrival_column_q != last_column_q) begin
            arrival_column_q <= arrival_column_q + 9'd1;
          end else begin
            arrival_column_q <= '0;
            arrival_row_q    <= arrival_row_q + 9'd1;
            if (arrival_row_q == last_row_q) begin
              arrivals_done_q <= 1'b1;
            end
          end
        end
      end
      if (fill_event) begin
        fill_count_q <= fill_count_q + 2'd1;
        if (fill_count_q == 2'(CHUNK_ROWS - 1)) begin
          fill_select_q <= {fill_select_q[CHUNKS-2:0], fill_select_q[CHUNKS-1]};
        end
      end
    end
  end

  // Column 16 bx - 1 of an even block lies in the word of the block before,
  // which arrived exactly 17 lines earlier. Its last byte is kept here.
  logic [LAST_LINE:0][7:0] side_q;
  logic                    side_clk;

  asw_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (arrival),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_q <= {proj_rd_rsp_data[255:248], side_q[LAST_LINE:1]};
  end

  // Window line columns 0 to 16 hold x = 16 bx - 1 to 16 bx + 15
  logic [135:0] arrival_pixels;
  logic [7:0]   left_pixel;

  always_comb begin
    if (arrival_column_q == 9'd0) begin
      left_pixel = proj_rd_rsp_data[7:0];
    end else begin
      left_pixel = side_q[0];
    end
    if (arrival_column_q[0]) begin
      arrival_pixels = proj_rd_rsp_data[255:120];
    end else begin
      arrival_pixels = {proj_rd_rsp_data[127:0], left_pixel};
    end
  end

  // ==========================================================================
  // Source buffer
  // ==========================================================================

  logic [135:0]      chunk_head [CHUNKS];
  logic [CHUNKS-1:0] chunk_full_q;
  logic [CHUNKS-1:0] consume_select_q;
  logic              consume_shift;

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
    logic [CHUNK_ROWS-1:0][135:0] line_q;
    logic                         shift;
    logic                         chunk_clk;

    assign shift = (fill_event && fill_select_q[chunk])
                   || (consume_shift && consume_select_q[chunk]);

    asw_clock_gate u_chunk_gate (
      .clk         (clk),
      .enable      (shift),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      line_q <= {arrival_pixels, line_q[CHUNK_ROWS-1:1]};
    end

    assign chunk_head[chunk] = line_q[0];
  end

  // Head line of the chunk being consumed
  logic [135:0] head_line;

  always_comb begin
    head_line = '0;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      head_line = head_line | (chunk_head[chunk] & {136{consume_select_q[chunk]}});
    end
  end

  // ==========================================================================
  // Block vectors
  // ==========================================================================

  // The vector of the upcoming block is turned into the address of its first
  // destination word while the current block is computed. The word offset
  // and Y0 times the stride are added by shift and add, each addition split
  // into a low and a high half cycle, at most 24 cycles.
  typedef enum logic [1:0] {
    UPCOMING_EMPTY,
    UPCOMING_MULTIPLY,
    UPCOMING_READY,
    UPCOMING_CLAIMED
  } upcoming_state_t;

  upcoming_state_t    upcoming_state_q;
  upcoming_state_t    upcoming_state_d;
  logic [8:0]         vector_column_q;
  logic [8:0]         vector_row_q;
  logic               vectors_done_q;
  logic [1:0]         upcoming_fx_q;
  logic [1:0]         upcoming_fy_q;
  logic [4:0]         upcoming_offset_q;
  logic signed [10:0] upcoming_word_q;
  logic signed [15:0] upcoming_line_q;
  logic [4:0]         upcoming_rows_q;
  logic               upcoming_last_q;
  logic [26:0]        upcoming_address_q;
  logic [26:0]        multiplicand_q;
  logic [10:0]        multiplier_q;
  logic               word_pending_q;
  logic               high_half_q;
  logic               carry_q;

  logic               vector_take;
  logic               upcoming_copy;
  logic               block_claim;
  logic signed [15:0] origin_x;
  logic signed [15:0] origin_y;
  logic [12:0]        rows_below;

  assign vector_take = pvec_valid && pvec_ready;
  assign origin_x    = signed'({3'd0, vector_column_q, 4'd0}) + (signed'(pvec_dx) >>> 2);
  assign origin_y    = signed'({3'd0, vector_row_q, 4'd0}) + (signed'(pvec_dy) >>> 2);
  assign rows_below  = height_q - {vector_row_q, 4'd0};

  always_comb begin
    upcoming_state_d = upcoming_state_q;
    case (upcoming_state_q)
      UPCOMING_EMPTY: begin
        if (vector_take) begin
          upcoming_state_d = UPCOMING_MULTIPLY;
        end
      end
      UPCOMING_MULTIPLY: begin
        if (!word_pending_q && !high_half_q && (multiplier_q == 11'd0)) begin
          upcoming_state_d = UPCOMING_READY;
        end
      end
      UPCOMING_READY: begin
        if (block_claim) begin
          upcoming_state_d = UPCOMING_CLAIMED;
        end
      end
      default: begin
        if (upcoming_copy) begin
          upcoming_state_d = UPCOMING_EMPTY;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (clear || field_start) begin
      upcoming_state_q <= UPCOMING_EMPTY;
      vector_column_q  <= '0;
      vector_row_q     <= '0;
      vectors_done_q   <= 1'b0;
      pvec_ready       <= 1'b0;
    end else begin
      upcoming_state_q <= upcoming_state_d;
      pvec_ready       <= running_q && (upcoming_state_d == UPCOMING_EMPTY) && !vectors_done_q;
      if (vector_take) begin
        if (vector_column_q != last_column_q) begin
          vector_column_q <= vector_column_q + 9'd1;
        end else begin
          vector_column_q <= '0;
          vector_row_q    <= vector_row_q + 9'd1;
          if (vector_row_q == last_row_q) begin
            vectors_done_q <= 1'b1;
          end
        end
      end
    end
  end

  // Origin address from the base, the word offset and Y0 times the stride
  logic [26:0] addend;
  logic [14:0] low_sum;
  logic        skip_bit;

  assign addend   = word_pending_q ? 27'(upcoming_word_q) : (multiplier_q[0] ? multiplicand_q : 27'd0);
  assign low_sum  = {1'b0, upcoming_address_q[13:0]} + {1'b0, addend[13:0]};
  assign skip_bit = !word_pending_q && !multiplier_q[0];

  always_ff @(posedge clk) begin
    if (vector_take) begin
      upcoming_fx_q      <= pvec_dx[1:0];
      upcoming_fy_q      <= pvec_dy[1:0];
      upcoming_offset_q  <= origin_x[4:0];
      upcoming_word_q    <= origin_x[15:5];
      upcoming_line_q    <= origin_y;
      upcoming_rows_q    <= (rows_below > 13'd16) ? 5'd16 : rows_below[4:0];
      upcoming_last_q    <= (vector_column_q == last_column_q) && (vector_row_q == last_row_q);
      upcoming_address_q <= job_dest_base;
      multiplicand_q     <= 27'(origin_y);
      multiplier_q       <= stride_q;
      word_pending_q     <= 1'b1;
      high_half_q        <= 1'b0;
    end else if (upcoming_state_q == UPCOMING_MULTIPLY) begin
      if (!high_half_q && !skip_bit) begin
        upcoming_address_q[13:0] <= low_sum[13:0];
        carry_q                  <= low_sum[14];
        high_half_q              <= 1'b1;
      end else begin
        if (high_half_q) begin
          upcoming_address_q[26:14] <= upcoming_address_q[26:14] + addend[26:14] + {12'd0, carry_q};
          high_half_q               <= 1'b0;
        end
        if (word_pending_q) begin
          word_pending_q <= 1'b0;
        end else begin
          multiplicand_q <= {multiplicand_q[25:0], 1'b0};
          multiplier_q   <= {1'b0, multiplier_q[10:1]};
        end
      end
    end
  end

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic advance;

  // Every compute stage holds while a write port register is full and not
  // being taken.
  assign advance = !(proj_wr_w_valid && !proj_wr_w_ready)
                   && !(proj_wr_aw_valid && !proj_wr_aw_ready);

  // ==========================================================================
  // Line select
  // ==========================================================================

  logic       consume_half_q;
  logic [4:0] consume_line_q;
  logic [1:0] consume_count_q;
  logic [1:0] compute_fx_q;
  logic [1:0] compute_fy_q;
  logic       consume_ready;
  logic       block_start;
  logic       consume_fire;

  assign consume_ready = |(chunk_full_q & consume_select_q);
  assign block_start   = (consume_line_q == 5'd0) && !consume_half_q;
  assign consume_fire  = running_q && advance && consume_ready
                         && (!block_start || upcoming_state_q == UPCOMING_READY);
  assign block_claim   = consume_fire && block_start;
  assign consume_shift = consume_fire && consume_half_q;

  assign chunk_released = consume_shift && (consume_count_q == 2'(CHUNK_ROWS - 1));

  logic        stage1_valid_q;
  logic [4:0]  stage1_line_q;
  logic        stage1_half_q;
  logic [1:0]  stage1_fx_q;
  logic [1:0]  stage1_fy_q;
  logic [71:0] stage1_pixels_q;
  logic        stage1_clk;

  asw_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (consume_fire),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_pixels_q <= consume_half_q ? head_line[135:64] : head_line[71:0];
    stage1_line_q   <= consume_line_q;
    stage1_half_q   <= consume_half_q;
    stage1_fx_q     <= block_start ? upcoming_fx_q : compute_fx_q;
    stage1_fy_q     <= block_start ? upcoming_fy_q : compute_fy_q;
  end

  always_ff @(posedge clk) begin
    if (block_claim) begin
      compute_fx_q <= upcoming_fx_q;
      compute_fy_q <= upcoming_fy_q;
    end
  end

  always_ff @(posedge clk) begin
    if (clear || field_start) begin
      consume_select_q <= CHUNKS'(1);
      chunk_full_q     <= '0;
      consume_half_q   <= 1'b0;
      consume_line_q   <= '0;
      consume_count_q  <= '0;
      stage1_valid_q   <= 1'b0;
    end else begin
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        if (fill_event && fill_select_q[chunk] && fill_count_q == 2'(CHUNK_ROWS - 1)) begin
          chunk_full_q[chunk] <= 1'b1;
        end else if (chunk_released && consume_select_q[chunk]) begin
          chunk_full_q[chunk] <= 1'b0;
        end
      end
      if (advance) begin
        stage1_valid_q <= consume_fire;
      end
      if (consume_fire) begin
        consume_half_q <= !consume_half_q;
        if (consume_half_q) begin
          consume_count_q <= consume_count_q + 2'd1;
          if (chunk_released) begin
            consume_select_q <= {consume_select_q[CHUNKS-2:0], consume_select_q[CHUNKS-1]};
          end
          if (consume_line_q == 5'(LAST_LINE)) begin
            consume_line_q <= '0;
          end else begin
            consume_line_q <= consume_line_q + 5'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Horizontal interpolation
  // ==========================================================================

  // h = (4 - fx) S(x) + fx S(x - 1), kept as ten-bit sums
  logic [11:0] horizontal_sum [8];
  logic [79:0] horizontal;

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      horizontal_sum[pixel]      = weighted_sum({2'b00, stage1_pixels_q[8*pixel + 8 +: 8]},
                                                {2'b00, stage1_pixels_q[8*pixel +: 8]},
                                                stage1_fx_q);
      horizontal[10*pixel +: 10] = horizontal_sum[pixel][9:0];
    end
  end

  logic        stage2_valid_q;
  logic [4:0]  stage2_line_q;
  logic        stage2_half_q;
  logic [1:0]  stage2_fy_q;
  logic [79:0] stage2_horizontal_q;
  logic        stage2_clk;

  asw_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (advance && stage1_valid_q),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_horizontal_q <= horizontal;
    stage2_line_q       <= stage1_line_q;
    stage2_half_q       <= stage1_half_q;
    stage2_fy_q         <= stage1_fy_q;
  end

  // ==========================================================================
  // Vertical interpolation
  // ==========================================================================

  // The line above is the previous line of the same half, kept per half.
  logic [79:0] above_line [2];
  logic [79:0] above;
  logic [11:0] vertical_sum [8];
  logic [63:0] vertical;

  assign above = above_line[stage2_half_q];

  // v = ((4 - fy) h(y) + fy h(y - 1) + 8) >> 4
  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      vertical_sum[pixel]    = weighted_sum(stage2_horizontal_q[10*pixel +: 10],
                                            above[10*pixel +: 10], stage2_fy_q) + 12'd8;
      vertical[8*pixel +: 8] = vertical_sum[pixel][11:4];
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_above
    logic [79:0] line_q;
    logic        above_clk;

    asw_clock_gate u_above_gate (
      .clk         (clk),
      .enable      (advance && stage2_valid_q && (stage2_half_q == half[0])),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (above_clk)
    );

    always_ff @(posedge above_clk) begin
      line_q <= stage2_horizontal_q;
    end

    assign above_line[half] = line_q;
  end

  logic        stage3_valid_q;
  logic [4:0]  stage3_line_q;
  logic        stage3_half_q;
  logic [63:0] stage3_pixels_q;
  logic        stage3_clk;

  asw_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (advance && stage2_valid_q),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_pixels_q <= vertical;
    stage3_line_q   <= stage2_line_q;
    stage3_half_q   <= stage2_half_q;
  end

  always_ff @(posedge clk) begin
    if (clear || field_start) begin
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
    end else if (advance) begin
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
    end
  end

  // ==========================================================================
  // Write packing
  // ==========================================================================

  // Current block at the packing stage
  logic [4:0]         block_offset_q;
  logic signed [10:0] block_word_q;
  logic signed [15:0] block_line_q;
  logic [4:0]         block_rows_q;
  logic [26:0]        block_address_q;
  logic               block_last_q;

  logic pack_valid;
  logic pack_start;
  logic pack_first_half;
  logic pack_second_half;

  assign pack_valid       = advance && stage3_valid_q;
  assign pack_start       = pack_valid && (stage3_line_q == 5'd0) && !stage3_half_q;
  assign pack_first_half  = pack_valid && (stage3_line_q != 5'd0) && !stage3_half_q;
  assign pack_second_half = pack_valid && (stage3_line_q != 5'd0) && stage3_half_q;
  assign upcoming_copy    = pack_start;

  // Row placement
  logic               row_inside;
  logic signed [10:0] second_word;
  logic               first_word_inside;
  logic               second_word_inside;
  logic               two_words;
  logic               first_beat;
  logic               second_beat;
  logic               joined;

  assign row_inside         = !block_line_q[15] && (block_line_q[14:0] < {2'd0, height_q})
                              && (block_rows_q != 5'd0);
  assign second_word        = block_word_q + 11'sd1;
  assign first_word_inside  = !block_word_q[10] && (block_word_q[9:0] < {2'd0, words_q});
  assign second_word_inside = !second_word[10] && (second_word[9:0] < {2'd0, words_q});
  assign two_words          = (block_offset_q > 5'd16);
  assign first_beat         = row_inside && first_word_inside;
  assign second_beat        = row_inside && two_words && second_word_inside;
  assign joined             = first_beat && second_beat && (block_address_q[6:0] != 7'h7F);

  always_ff @(posedge clk) begin
    if (pack_start) begin
      block_offset_q  <= upcoming_offset_q;
      block_word_q    <= upcoming_word_q;
      block_line_q    <= upcoming_line_q;
      block_rows_q    <= upcoming_rows_q;
      block_address_q <= upcoming_address_q;
      block_last_q    <= upcoming_last_q;
    end else if (pack_second_half) begin
      block_line_q    <= block_line_q + 16'sd1;
      block_address_q <= step_address(block_address_q, {1'b0, stride_q});
      if (block_rows_q != 5'd0) begin
        block_rows_q <= block_rows_q - 5'd1;
      end
    end
  end

  // Row pixels, left half kept until the right half arrives
  logic [63:0] left_pixels_q;
  logic [63:0] right_pixels_q;
  logic        left_clk;
  logic        right_clk;

  asw_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (pack_first_half),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  asw_clock_gate u_right_gate (
    .clk         (clk),
    .enable      (pack_second_half),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (right_clk)
  );

  // The address of the second word is formed while the left half passes.
  logic [26:0] second_address_q;

  always_ff @(posedge left_clk) begin
    left_pixels_q    <= stage3_pixels_q;
    second_address_q <= block_address_q + 27'd1;
  end

  always_ff @(posedge right_clk) begin
    right_pixels_q <= stage3_pixels_q;
  end

  // Pixel i of a row lands in byte (offset + i) mod 32 of its word, so one
  // rotated copy serves both beats.
  logic         second_pending_q;
  logic         second_address_pending_q;
  logic [127:0] row_pixels;
  logic [127:0] rotate_one;
  logic [127:0] rotate_two;
  logic [127:0] rotate_four;
  logic [127:0] rotated;
  logic [47:0]  strobe_span;

  assign row_pixels  = {second_pending_q ? right_pixels_q : stage3_pixels_q, left_pixels_q};
  assign strobe_span = 48'hFFFF << block_offset_q;

  assign rotate_one  = block_offset_q[0] ? {row_pixels[119:0], row_pixels[127:120]} : row_pixels;
  assign rotate_two  = block_offset_q[1] ? {rotate_one[111:0], rotate_one[127:112]} : rotate_one;
  assign rotate_four = block_offset_q[2] ? {rotate_two[95:0], rotate_two[127:96]} : rotate_two;
  assign rotated     = block_offset_q[3] ? {rotate_four[63:0], rotate_four[127:64]} : rotate_four;

  // ==========================================================================
  // Write port registers
  // ==========================================================================

  logic w_load;
  logic aw_load;
  logic w_clk;
  logic aw_clk;

  assign w_load  = (pack_second_half && first_beat) || (advance && second_pending_q);
  assign aw_load = (pack_second_half && (first_beat || second_beat))
                   || (advance && second_address_pending_q);

  asw_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  asw_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_load),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge w_clk) begin
    proj_wr_w_data <= {rotated, rotated};
    if (second_pending_q) begin
      proj_wr_w_strb <= {16'd0, strobe_span[47:32]};
      proj_wr_w_last <= 1'b1;
    end else begin
      proj_wr_w_strb <= strobe_span[31:0];
      proj_wr_w_last <= !joined;
    end
  end

  always_ff @(posedge aw_clk) begin
    if (second_address_pending_q || !first_beat) begin
      proj_wr_aw_addr <= second_address_q;
      proj_wr_aw_len  <= 4'd0;
    end else begin
      proj_wr_aw_addr <= block_address_q;
      proj_wr_aw_len  <= {3'd0, joined};
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  logic pack_finished_q;

  assign finished = pack_finished_q && !second_pending_q && !proj_wr_w_valid
                    && !proj_wr_aw_valid;

  always_ff @(posedge clk) begin
    if (clear || field_start) begin
      proj_wr_w_valid          <= 1'b0;
      proj_wr_aw_valid         <= 1'b0;
      second_pending_q         <= 1'b0;
      second_address_pending_q <= 1'b0;
      pack_finished_q          <= 1'b0;
      field_blocks_done        <= !clear && empty_frame;
    end else begin
      if (w_load) begin
        proj_wr_w_valid <= 1'b1;
      end else if (proj_wr_w_ready) begin
        proj_wr_w_valid <= 1'b0;
      end
      if (aw_load) begin
        proj_wr_aw_valid <= 1'b1;
      end else if (proj_wr_aw_ready) begin
        proj_wr_aw_valid <= 1'b0;
      end
      if (pack_second_half) begin
        second_pending_q         <= second_beat;
        second_address_pending_q <= second_beat && first_beat && !joined;
      end else if (advance) begin
        second_pending_q         <= 1'b0;
        second_address_pending_q <= 1'b0;
      end
      if (pack_second_half && (stage3_line_q == 5'(LAST_LINE)) && block_last_q) begin
        pack_finished_q <= 1'b1;
      end
      field_blocks_done <= running_q && finished;
    end
  end

endmodule
