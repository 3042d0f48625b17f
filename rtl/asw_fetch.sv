// ============================================================================
// asw_fetch.sv -- window fetch unit and search stall
// ============================================================================

module asw_fetch (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               motion_start,
  input  logic               job_flush,

  // Job configuration
  input  logic [12:0]        job_frame_width,
  input  logic [12:0]        job_frame_height,
  input  logic [26:0]        job_cur_full_base,
  input  logic [26:0]        job_cur_half_base,
  input  logic [26:0]        job_cur_quarter_base,
  input  logic [26:0]        job_ref_full_base,
  input  logic [26:0]        job_ref_half_base,
  input  logic [26:0]        job_ref_quarter_base,
  input  logic [10:0]        job_full_stride,
  input  logic [10:0]        job_half_stride,
  input  logic [10:0]        job_quarter_stride,

  // Read requester port
  output logic               fetch_rd_req_valid,
  input  logic               fetch_rd_req_ready,
  output logic [26:0]        fetch_rd_req_addr,
  output logic [3:0]         fetch_rd_req_len,
  input  logic               fetch_rd_rsp_valid,
  input  logic [255:0]       fetch_rd_rsp_data,
  input  logic               fetch_rd_rsp_last,

  // Window bank writes
  output logic [7:0]         bank_write_enable,
  output logic [55:0]        bank_write_address,
  output logic [511:0]       bank_write_data,

  // Search progress
  input  logic [1:0]         upcoming_level,
  input  logic               phase_ending,
  input  logic               phase_started,
  input  logic [1:0]         phase_started_level,
  input  logic               reads_done,
  input  logic [1:0]         reads_done_level,

  // Winners that centre the half and full windows
  input  logic               quarter_winner_valid,
  input  logic signed [4:0]  quarter_winner_x,
  input  logic signed [4:0]  quarter_winner_y,
  input  logic               half_winner_valid,
  input  logic signed [5:0]  half_winner_x,
  input  logic signed [5:0]  half_winner_y,

  // Stall
  input  logic               vec_space,
  output logic [3:0]         stall,
  output logic [31:0]        stall_cycles,
  output logic [31:0]        stall_events
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] LEVEL_NONE    = 2'd0;
  localparam logic [1:0] LEVEL_QUARTER = 2'd1;
  localparam logic [1:0] LEVEL_HALF    = 2'd2;
  localparam logic [1:0] LEVEL_FULL    = 2'd3;

  // Planes by level index
  localparam int FULL    = 0;
  localparam int HALF    = 1;
  localparam int QUARTER = 2;

  // Read streams
  localparam logic [1:0] STREAM_STRIP   = 2'd0;
  localparam logic [1:0] STREAM_WINDOW  = 2'd1;
  localparam logic [1:0] STREAM_CURRENT = 2'd2;

  // Current block jobs
  localparam logic [1:0] CURRENT_QUARTER_JOB = 2'd1;
  localparam logic [1:0] CURRENT_HALF_JOB    = 2'd2;
  localparam logic [1:0] CURRENT_FULL_JOB    = 2'd3;

  // Context states
  localparam logic [1:0] CONTEXT_IDLE     = 2'd0;
  localparam logic [1:0] CONTEXT_MULTIPLY = 2'd1;
  localparam logic [1:0] CONTEXT_WAIT     = 2'd2;
  localparam logic [1:0] CONTEXT_RUN      = 2'd3;

  // Window regions in banks 0 to 6 and current blocks in bank 7
  localparam logic [6:0] STRIP_REGION    = 7'd0;
  localparam logic [6:0] STRIP_SIZE      = 7'd20;
  localparam logic [6:0] HALF_REGION     = 7'd40;
  localparam logic [6:0] HALF_SIZE       = 7'd12;
  localparam logic [6:0] FULL_REGION     = 7'd64;
  localparam logic [6:0] FULL_SIZE       = 7'd20;
  localparam logic [6:0] CURRENT_FULL    = 7'd0;
  localparam logic [6:0] CURRENT_HALF    = 7'd96;
  localparam logic [6:0] CURRENT_QUARTER = 7'd120;

  // Bursts in flight, queued jobs per stream, and words queued for bank 7
  localparam int TAG_DEPTH   = 64;
  localparam int TAG_BITS    = $clog2(TAG_DEPTH);
  localparam int JOB_DEPTH   = 4;
  localparam int QUEUE_WORDS = 8;
  localparam int COUNT_BITS  = $clog2(QUEUE_WORDS + 3);

  // Residue modulo 7. Folding octal digits works because 8 mod 7 is 1.
  function automatic logic [2:0] modulo7(input logic [5:0] value);
    logic [4:0] sum;
    sum = 5'(value[2:0]) + 5'(value[5:3]);
    sum = 5'(sum[2:0]) + 5'(sum[4:3]);
    return (sum >= 5'd7) ? 3'(sum - 5'd7) : sum[2:0];
  endfunction

  function automatic logic [1:0] modulo3_increment(input logic [1:0] value, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, value} + {1'b0, step};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Block, pair and job counts are kept modulo 64. Every pair of counts
  // compared here stays within 31 of each other, so the sign of the
  // difference gives the order.
  function automatic logic reached(input logic [5:0] count, input logic [5:0] mark);
    logic [5:0] gap;
    gap = count - mark;
    return ~gap[5];
  endfunction

  function automatic logic passed(input logic [5:0] count, input logic [5:0] mark);
    logic [5:0] gap;
    gap = count - mark;
    return ~gap[5] && (gap != 6'd0);
  endfunction

  // Clamp to the plane
  function automatic logic [12:0] clamp_plane(input logic signed [14:0] value, input logic [12:0] limit);
    if (value < 0) begin
      return '0;
    end else if (value >= $signed({2'b00, limit})) begin
      return limit - 13'd1;
    end
    return value[12:0];
  endfunction

  // Beat rotated down by a byte amount
  function automatic logic [191:0] rotate_beat(input logic [255:0] data, input logic [4:0] amount);
    logic [511:0] twice;
    twice = {data, data} >> {amount, 3'b000};
    return twice[191:0];
  endfunction

  // ==========================================================================
  // Geometry
  // ==========================================================================

  logic        geometry_clk;
  logic [8:0]  blocks_across;
  logic [8:0]  blocks_down;
  logic [12:0] plane_width  [3];
  logic [12:0] plane_height [3];
  logic [6:0]  last_beat    [3];
  logic [1:0]  last_group   [3];
  logic [5:0]  strip_beats;

  asw_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (motion_start),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  // The last pixel of a row sits at the end of 8-pixel group last_group of
  // its final beat.
  always_ff @(posedge geometry_clk) begin
    blocks_across         <= job_frame_width[12:4];
    blocks_down           <= 9'((job_frame_height + 13'd15) >> 4);
    plane_width[FULL]     <= job_frame_width;
    plane_width[HALF]     <= job_frame_width >> 1;
    plane_width[QUARTER]  <= job_frame_width >> 2;
    plane_height[FULL]    <= job_frame_height;
    plane_height[HALF]    <= (job_frame_height + 13'd1) >> 1;
    plane_height[QUARTER] <= (job_frame_height + 13'd3) >> 2;
    last_beat[FULL]       <= 7'((job_frame_width >> 5) - 13'd1);
    last_beat[HALF]       <= 7'((((job_frame_width >> 1) + 13'd31) >> 5) - 13'd1);
    last_beat[QUARTER]    <= 7'((((job_frame_width >> 2) + 13'd31) >> 5) - 13'd1);
    last_group[FULL]      <= 2'd3;
    last_group[HALF]      <= job_frame_width[5] ? 2'd1 : 2'd3;
    last_group[QUARTER]   <= 2'(job_frame_width[6:5] - 2'd1);
    strip_beats           <= 6'(job_frame_width[12:7]);
  end

  // ==========================================================================
  // Search progress
  // ==========================================================================

  // Blocks whose reads of each level are done
  logic [5:0] quarter_done;
  logic [5:0] half_done;
  logic [5:0] full_done;

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      quarter_done <= '0;
      half_done    <= '0;
      full_done    <= '0;
    end else if (reads_done) begin
      if (reads_done_level == LEVEL_QUARTER) begin
        quarter_done <= quarter_done + 6'd1;
      end
      if (reads_done_level == LEVEL_HALF) begin
        half_done <= half_done + 6'd1;
      end
      if (reads_done_level == LEVEL_FULL) begin
        full_done <= full_done + 6'd1;
      end
    end
  end

  // Blocks of the next phase of each level. The quarter phase of column bx
  // needs the strip up to virtual beat ((bx / 2) + 1) / 4 of its row.
  logic [6:0] need_quarter_block;
  logic [8:0] need_quarter_column;
  logic [5:0] need_quarter_row_jobs;
  logic [5:0] need_quarter_strip;
  logic [6:0] need_half_block;
  logic [5:0] need_full_block;
  logic       need_column_wrap;
  logic [8:0] need_next_column;
  logic [5:0] need_next_row_jobs;

  assign need_column_wrap   = (need_quarter_column == blocks_across - 9'd1);
  assign need_next_column   = need_column_wrap ? 9'd0 : need_quarter_column + 9'd1;
  assign need_next_row_jobs = need_quarter_row_jobs + (need_column_wrap ? strip_beats + 6'd1 : 6'd0);
  assign need_quarter_strip = need_quarter_row_jobs + 6'(({1'b0, need_quarter_column[8:1]} + 9'd1) >> 2);

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      need_quarter_block    <= '0;
      need_quarter_column   <= '0;
      need_quarter_row_jobs <= '0;
      need_half_block       <= '0;
      need_full_block       <= '0;
    end else if (phase_started) begin
      if (phase_started_level == LEVEL_QUARTER) begin
        need_quarter_block    <= need_quarter_block + 7'd1;
        need_quarter_column   <= need_next_column;
        need_quarter_row_jobs <= need_next_row_jobs;
      end
      if (phase_started_level == LEVEL_HALF) begin
        need_half_block <= need_half_block + 7'd1;
      end
      if (phase_started_level == LEVEL_FULL) begin
        need_full_block <= need_full_block + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Landed data and stall
  // ==========================================================================

  logic [5:0] strip_landed;
  logic [5:0] half_landed;
  logic [5:0] full_landed;
  logic [5:0] current_quarter_landed;
  logic [5:0] current_half_landed;
  logic [5:0] current_full_landed;
  logic       ready_quarter;
  logic       ready_half;
  logic       ready_full;
  logic       stall_next;

  logic [3:0] stall_copy;

  // Quarter and half current blocks land in pairs
  assign ready_quarter = passed(strip_landed, need_quarter_strip) &&
                         passed(current_quarter_landed, need_quarter_block[6:1]);
  assign ready_half    = passed(half_landed, need_half_block[5:0]) &&
                         passed(current_half_landed, need_half_block[6:1]);
  assign ready_full    = passed(full_landed, need_full_block) &&
                         passed(current_full_landed, need_full_block) && vec_space;

  // A phase is checked while the search waits at its start, or in the last
  // cycle of the phase before it.
  always_comb begin
    stall_next = 1'b0;
    if (stall_copy[0] || phase_ending) begin
      case (upcoming_level)
        LEVEL_QUARTER: stall_next = ~ready_quarter;
        LEVEL_HALF:    stall_next = ~ready_half;
        LEVEL_FULL:    stall_next = ~ready_full;
        default:       stall_next = 1'b0;
      endcase
    end
  end

  // Four equal copies, one for each quarter of the array. The keep
  // attribute stops synthesis from merging them. The first round of a job
  // always waits for its check.
  for (genvar copy = 0; copy < 4; copy++) begin : g_stall
    logic stall_register;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n || job_flush) begin
        stall_register <= 1'b0;
      end else if (motion_start) begin
        stall_register <= 1'b1;
      end else begin
        stall_register <= stall_next;
      end
    end

    assign stall_copy[copy] = stall_register;
  end

  assign stall = stall_copy;

  logic stall_previous;

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      stall_previous <= 1'b0;
      stall_cycles   <= '0;
      stall_events   <= '0;
    end else begin
      stall_previous <= stall_copy[0];
      if (stall_copy[0]) begin
        stall_cycles <= stall_cycles + 32'd1;
      end
      if (stall_copy[0] && !stall_previous) begin
        stall_events <= stall_events + 32'd1;
      end
    end
  end


  // ==========================================================================
  // Window jobs
  // ==========================================================================

  // Blocks of the next half and full windows
  logic [8:0] window_half_column;
  logic [8:0] window_half_row;
  logic       window_half_parity;
  logic [8:0] window_full_column;
  logic [8:0] window_full_row;
  logic       window_full_parity;

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      window_half_column <= '0;
      window_half_row    <= '0;
      window_half_parity <= 1'b0;
      window_full_column <= '0;
      window_full_row    <= '0;
      window_full_parity <= 1'b0;
    end else begin
      if (quarter_winner_valid) begin
        window_half_parity <= ~window_half_parity;
        if (window_half_column == blocks_across - 9'd1) begin
          window_half_column <= '0;
          window_half_row    <= window_half_row + 9'd1;
        end else begin
          window_half_column <= window_half_column + 9'd1;
        end
      end
      if (half_winner_valid) begin
        window_full_parity <= ~window_full_parity;
        if (window_full_column == blocks_across - 9'd1) begin
          window_full_column <= '0;
          window_full_row    <= window_full_row + 9'd1;
        end else begin
          window_full_column <= window_full_column + 9'd1;
        end
      end
    end
  end

  // Window origin, registered from the winner
  logic               origin_clk;
  logic               origin_valid;
  logic               origin_full;
  logic               origin_parity;
  logic signed [14:0] origin_x;
  logic signed [14:0] origin_y;

  asw_clock_gate u_origin_gate (
    .clk         (clk),
    .enable      (quarter_winner_valid | half_winner_valid),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (origin_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      origin_valid <= 1'b0;
    end else begin
      origin_valid <= quarter_winner_valid | half_winner_valid;
    end
  end

  // Half and full winners never arrive in one cycle.
  always_ff @(posedge origin_clk) begin
    origin_full <= half_winner_valid;
    if (half_winner_valid) begin
      origin_parity <= window_full_parity;
      origin_x      <= $signed({2'd0, window_full_column, 4'd0}) + 15'(half_winner_x <<< 1) - 15'sd2;
      origin_y      <= $signed({2'd0, window_full_row, 4'd0}) + 15'(half_winner_y <<< 1) - 15'sd2;
    end else begin
      origin_parity <= window_half_parity;
      origin_x      <= $signed({3'd0, window_half_column, 3'd0}) + 15'(quarter_winner_x <<< 1) - 15'sd2;
      origin_y      <= $signed({3'd0, window_half_row, 3'd0}) + 15'(quarter_winner_y <<< 1) - 15'sd2;
    end
  end

  // Beats, alignment and clamping of the window rows. A row needs a second
  // beat when it runs past its first one and the plane has a next beat.
  logic [12:0]        origin_width;
  logic [6:0]         origin_last;
  logic signed [14:0] origin_beat;
  logic [6:0]         origin_start;
  logic               origin_two;
  logic signed [14:0] origin_left;
  logic signed [14:0] origin_right;

  always_comb begin
    origin_width = origin_full ? plane_width[FULL] : plane_width[HALF];
    origin_last  = origin_full ? last_beat[FULL] : last_beat[HALF];
    origin_beat  = origin_x >>> 5;
    origin_start = (origin_x < 0) ? 7'd0 : (origin_beat > $signed({8'd0, origin_last})) ? origin_last : origin_beat[6:0];
    origin_two   = (origin_x >= 0) && ({1'b0, origin_x[4:0]} >= (origin_full ? 6'd13 : 6'd21)) &&
                   (origin_beat < $signed({8'd0, origin_last}));
    origin_left  = -origin_x;
    origin_right = $signed({2'b00, origin_width}) - origin_x;
  end

  logic               window_entry_full   [JOB_DEPTH];
  logic               window_entry_parity [JOB_DEPTH];
  logic signed [14:0] window_entry_y      [JOB_DEPTH];
  logic [6:0]         window_entry_beat   [JOB_DEPTH];
  logic               window_entry_two    [JOB_DEPTH];
  logic [4:0]         window_entry_shift  [JOB_DEPTH];
  logic [4:0]         window_entry_left   [JOB_DEPTH];
  logic [4:0]         window_entry_right  [JOB_DEPTH];
  logic [2:0]         window_write_pointer;
  logic [2:0]         window_request_pointer;
  logic [2:0]         window_response_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      window_write_pointer <= '0;
    end else if (origin_valid) begin
      window_write_pointer <= window_write_pointer + 3'd1;
    end
  end

  // At most three windows are in flight, so four entries never overflow.
  for (genvar entry = 0; entry < JOB_DEPTH; entry++) begin : g_window_entry
    logic               entry_clk;
    logic               full;
    logic               parity;
    logic signed [14:0] y;
    logic [6:0]         beat;
    logic               two;
    logic [4:0]         shift;
    logic [4:0]         left;
    logic [4:0]         right;

    asw_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (origin_valid && (window_write_pointer[1:0] == 2'(entry))),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      full   <= origin_full;
      parity <= origin_parity;
      y      <= origin_y;
      beat   <= origin_start;
      two    <= origin_two;
      shift  <= origin_x[4:0];
      left   <= (origin_left <= 0) ? 5'd0 : (origin_left >= 24) ? 5'd24 : origin_left[4:0];
      right  <= (origin_right <= 0) ? 5'd0 : (origin_right >= 24) ? 5'd24 : origin_right[4:0];
    end

    assign window_entry_full[entry]   = full;
    assign window_entry_parity[entry] = parity;
    assign window_entry_y[entry]      = y;
    assign window_entry_beat[entry]   = beat;
    assign window_entry_two[entry]    = two;
    assign window_entry_shift[entry]  = shift;
    assign window_entry_left[entry]   = left;
    assign window_entry_right[entry]  = right;
  end

  // ==========================================================================
  // Quarter strip sequence
  // ==========================================================================

  // Strip row by of the quarter plane holds window rows 4 by - 8 to 4 by + 11
  // in a ring of seven column groups. Virtual beat n brings groups 4n to
  // 4n+3 and may load once the quarter reads of column 8n - 5 are done.
  logic               strip_sequence_active;
  logic [8:0]         strip_row;
  logic [5:0]         strip_beat;
  logic [5:0]         strip_row_start;
  logic [2:0]         strip_ring;
  logic signed [13:0] strip_remaining;
  logic               strip_allowed;
  logic               strip_start;

  logic               strip_entry_buffer [JOB_DEPTH];
  logic [2:0]         strip_entry_ring   [JOB_DEPTH];
  logic [5:0]         strip_entry_right  [JOB_DEPTH];
  logic               strip_entry_first  [JOB_DEPTH];
  logic [2:0]         strip_write_pointer;
  logic [2:0]         strip_read_pointer;
  logic               strip_queue_full;

  assign strip_queue_full = (strip_write_pointer - strip_read_pointer) == 3'(JOB_DEPTH);

  // Beat 0 of row by reuses the buffer of row by - 2. With a second beat in
  // every row the order of the sequence already guarantees that.
  always_comb begin
    if (strip_beat == 6'd0) begin
      strip_allowed = (strip_beats != 6'd0) || reached(quarter_done + 6'(blocks_across), strip_row_start);
    end else begin
      strip_allowed = reached(quarter_done + 6'd4, strip_row_start + {strip_beat[2:0], 3'd0});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      strip_sequence_active <= 1'b0;
    end else if (motion_start) begin
      strip_sequence_active <= 1'b1;
      strip_row             <= '0;
      strip_beat            <= '0;
      strip_row_start       <= '0;
      strip_ring            <= '0;
      strip_remaining       <= $signed({3'd0, job_frame_width[12:2]});
    end else if (strip_start) begin
      if (strip_beat == strip_beats) begin
        strip_beat            <= '0;
        strip_row             <= strip_row + 9'd1;
        strip_row_start       <= strip_row_start + 6'(blocks_across);
        strip_ring            <= '0;
        strip_remaining       <= $signed({1'b0, plane_width[QUARTER]});
        strip_sequence_active <= (strip_row + 9'd1 != blocks_down);
      end else begin
        strip_beat      <= strip_beat + 6'd1;
        strip_ring      <= (strip_ring >= 3'd3) ? strip_ring - 3'd3 : strip_ring + 3'd4;
        strip_remaining <= strip_remaining - 14'sd32;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      strip_write_pointer <= '0;
    end else if (strip_start) begin
      strip_write_pointer <= strip_write_pointer + 3'd1;
    end
  end

  for (genvar entry = 0; entry < JOB_DEPTH; entry++) begin : g_strip_entry
    logic       entry_clk;
    logic       buffer;
    logic [2:0] ring;
    logic [5:0] right;
    logic       first;

    asw_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (strip_start && (strip_write_pointer[1:0] == 2'(entry))),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      buffer <= strip_row[0];
      ring   <= strip_ring;
      right  <= (strip_remaining <= 0) ? 6'd0 : (strip_remaining >= 32) ? 6'd32 : strip_remaining[5:0];
      first  <= (strip_beat == 6'd0);
    end

    assign strip_entry_buffer[entry] = buffer;
    assign strip_entry_ring[entry]   = ring;
    assign strip_entry_right[entry]  = right;
    assign strip_entry_first[entry]  = first;
  end

  // ==========================================================================
  // Current block sequence
  // ==========================================================================

  // Slot t needs the quarter pair of block t (t even), the half pair of
  // block t - 1 (t odd) and the full block t - 2.
  logic        slot_odd;
  logic        slot_step;
  logic [1:0]  slot_count;

  logic [5:0]  pair_quarter_block;
  logic [8:0]  pair_quarter_column;
  logic [8:0]  pair_quarter_row;
  logic [1:0]  pair_quarter_mod4;
  logic        pair_quarter_exists;
  logic [5:0]  pair_half_block;
  logic [8:0]  pair_half_column;
  logic [8:0]  pair_half_row;
  logic [1:0]  pair_half_mod3;
  logic        pair_half_exists;
  logic [5:0]  single_full_block;
  logic [8:0]  single_full_column;
  logic [8:0]  single_full_row;
  logic [1:0]  single_full_mod3;
  logic        single_full_exists;

  logic        current_candidate;
  logic        current_allowed;
  logic        current_skip;
  logic        current_start;
  logic [1:0]  current_job;

  logic [1:0]  current_entry_job    [JOB_DEPTH];
  logic [6:0]  current_entry_first  [JOB_DEPTH];
  logic [6:0]  current_entry_second [JOB_DEPTH];
  logic [4:0]  current_entry_shift  [JOB_DEPTH];
  logic [2:0]  current_write_pointer;
  logic [2:0]  current_read_pointer;
  logic        current_queue_full;

  assign current_queue_full = (current_write_pointer - current_read_pointer) == 3'(JOB_DEPTH);

  // Four quarter buffers and three half and full buffers in bank 7
  always_comb begin
    current_job       = CURRENT_FULL_JOB;
    current_candidate = 1'b0;
    current_allowed   = 1'b0;
    if (!slot_step) begin
      if (!slot_odd) begin
        current_job       = CURRENT_QUARTER_JOB;
        current_candidate = pair_quarter_exists;
        current_allowed   = reached(quarter_done + 6'd2, pair_quarter_block);
      end else begin
        current_job       = CURRENT_HALF_JOB;
        current_candidate = pair_half_exists;
        current_allowed   = reached(half_done + 6'd1, pair_half_block);
      end
    end else begin
      current_candidate = single_full_exists && (slot_count == 2'd2);
      current_allowed   = reached(full_done + 6'd2, single_full_block);
    end
    current_skip = ~current_candidate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      slot_odd            <= 1'b0;
      slot_step           <= 1'b0;
      slot_count          <= '0;
      pair_quarter_exists <= 1'b0;
      pair_half_exists    <= 1'b0;
      single_full_exists  <= 1'b0;
    end else if (motion_start) begin
      slot_odd            <= 1'b0;
      slot_step           <= 1'b0;
      slot_count          <= '0;
      pair_quarter_block  <= '0;
      pair_quarter_column <= '0;
      pair_quarter_row    <= '0;
      pair_quarter_mod4   <= '0;
      pair_quarter_exists <= 1'b1;
      pair_half_block     <= '0;
      pair_half_column    <= '0;
      pair_half_row       <= '0;
      pair_half_mod3      <= '0;
      pair_half_exists    <= 1'b1;
      single_full_block   <= '0;
      single_full_column  <= '0;
      single_full_row     <= '0;
      single_full_mod3    <= '0;
      single_full_exists  <= 1'b1;
    end else if (current_skip || current_start) begin
      slot_step <= ~slot_step;
      if (slot_step) begin
        slot_odd <= ~slot_odd;
        if (slot_count != 2'd2) begin
          slot_count <= slot_count + 2'd1;
        end
      end
      if (current_start) begin
        case (current_job)
          CURRENT_QUARTER_JOB: begin
            pair_quarter_block <= pair_quarter_block + 6'd2;
            pair_quarter_mod4  <= pair_quarter_mod4 + 2'd2;
            if (pair_quarter_column + 9'd2 == blocks_across) begin
              pair_quarter_column <= '0;
              pair_quarter_row    <= pair_quarter_row + 9'd1;
              pair_quarter_exists <= (pair_quarter_row + 9'd1 != blocks_down);
            end else begin
              pair_quarter_column <= pair_quarter_column + 9'd2;
            end
          end
          CURRENT_HALF_JOB: begin
            pair_half_block <= pair_half_block + 6'd2;
            pair_half_mod3  <= modulo3_increment(pair_half_mod3, 2'd2);
            if (pair_half_column + 9'd2 == blocks_across) begin
              pair_half_column <= '0;
              pair_half_row    <= pair_half_row + 9'd1;
              pair_half_exists <= (pair_half_row + 9'd1 != blocks_down);
            end else begin
              pair_half_column <= pair_half_column + 9'd2;
            end
          end
          default: begin
            single_full_block <= single_full_block + 6'd1;
            single_full_mod3  <= modulo3_increment(single_full_mod3, 2'd1);
            if (single_full_column + 9'd1 == blocks_across) begin
              single_full_column <= '0;
              single_full_row    <= single_full_row + 9'd1;
              single_full_exists <= (single_full_row + 9'd1 != blocks_down);
            end else begin
              single_full_column <= single_full_column + 9'd1;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      current_write_pointer <= '0;
    end else if (current_start) begin
      current_write_pointer <= current_write_pointer + 3'd1;
    end
  end

  // Bank 7 words of the job and the byte of its first pixel in the beat
  for (genvar entry = 0; entry < JOB_DEPTH; entry++) begin : g_current_entry
    logic       entry_clk;
    logic [1:0] job;
    logic [6:0] first;
    logic [6:0] second;
    logic [4:0] shift;

    asw_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (current_start && (current_write_pointer[1:0] == 2'(entry))),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      job <= current_job;
      case (current_job)
        CURRENT_QUARTER_JOB: begin
          first  <= CURRENT_QUARTER + {4'd0, pair_quarter_mod4, 1'b0};
          second <= CURRENT_QUARTER + {4'd0, pair_quarter_mod4 + 2'd1, 1'b0};
          shift  <= {pair_quarter_column[2:0], 2'd0};
        end
        CURRENT_HALF_JOB: begin
          first  <= CURRENT_HALF + {2'd0, pair_half_mod3, 3'd0};
          second <= CURRENT_HALF + {2'd0, modulo3_increment(pair_half_mod3, 2'd1), 3'd0};
          shift  <= {pair_half_column[1:0], 3'd0};
        end
        default: begin
          first  <= CURRENT_FULL + {single_full_mod3, 5'd0};
          second <= CURRENT_FULL + {single_full_mod3, 5'd1};
          shift  <= {single_full_column[0], 4'd0};
        end
      endcase
    end

    assign current_entry_job[entry]    = job;
    assign current_entry_first[entry]  = first;
    assign current_entry_second[entry] = second;
    assign current_entry_shift[entry]  = shift;
  end

  // ==========================================================================
  // Request contexts
  // ==========================================================================

  // Each context walks the rows of one job. A row below the plane repeats
  // the last row and a row above it repeats the first.
  logic [1:0]         strip_state;
  logic [26:0]        strip_address;
  logic signed [14:0] strip_y;
  logic [4:0]         strip_rows;
  logic [12:0]        strip_start_row;
  logic [6:0]         strip_column;

  logic [1:0]         window_state;
  logic [26:0]        window_address;
  logic signed [14:0] window_y;
  logic [4:0]         window_rows;
  logic               window_full;
  logic               window_two;
  logic               window_second;
  logic [12:0]        window_start_row;
  logic [6:0]         window_column;

  logic [1:0]         current_state;
  logic [26:0]        current_address;
  logic signed [14:0] current_y;
  logic [4:0]         current_rows;
  logic [4:0]         current_row;
  logic [1:0]         current_type;
  logic [12:0]        current_start_row;
  logic [6:0]         current_column;
  logic [10:0]        current_stride;
  logic [12:0]        current_height;

  logic               window_start;

  assign window_start  = (window_state == CONTEXT_IDLE) && (window_write_pointer != window_request_pointer);
  assign strip_start   = (strip_state == CONTEXT_IDLE) && strip_sequence_active && strip_allowed && !strip_queue_full;
  assign current_start = (current_state == CONTEXT_IDLE) && current_candidate && current_allowed && !current_queue_full;

  // Row pitch and height of the plane of each context
  logic [10:0] window_stride;
  logic [12:0] window_height;

  assign window_stride  = window_full ? job_full_stride : job_half_stride;
  assign window_height  = window_full ? plane_height[FULL] : plane_height[HALF];

  function automatic logic row_steps(input logic signed [14:0] row, input logic [12:0] height);
    return (row >= 0) && (row < $signed({2'b00, height}) - 15'sd1);
  endfunction

  // ==========================================================================
  // Row address multiplier
  // ==========================================================================

  // base + column + row x stride, in two stages. The column is added in
  // the partial product of the low row bits.
  logic        multiply_valid;
  logic [1:0]  multiply_stream;
  logic [12:0] multiply_row;
  logic [10:0] multiply_stride;
  logic [26:0] multiply_base;
  logic [6:0]  multiply_column;
  logic        product_valid;
  logic [1:0]  product_stream;
  logic [17:0] product_low;
  logic [17:0] product_high;
  logic [26:0] product_base;
  logic [26:0] row_address;
  logic        multiply_free;
  logic        multiply_window;
  logic        multiply_current;
  logic        multiply_strip;
  logic        multiply_clk;
  logic        product_clk;

  assign multiply_free    = ~multiply_valid & ~product_valid;
  assign multiply_window  = multiply_free && (window_state == CONTEXT_MULTIPLY);
  assign multiply_current = multiply_free && !multiply_window && (current_state == CONTEXT_MULTIPLY);
  assign multiply_strip   = multiply_free && !multiply_window && !multiply_current && (strip_state == CONTEXT_MULTIPLY);
  assign row_address      = product_base + {9'd0, product_low} + {3'd0, product_high, 6'd0};

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      multiply_valid <= 1'b0;
      product_valid  <= 1'b0;
    end else begin
      multiply_valid <= multiply_window | multiply_current | multiply_strip;
      product_valid  <= multiply_valid;
    end
  end

  asw_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_window | multiply_current | multiply_strip),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (multiply_window) begin
      multiply_stream <= STREAM_WINDOW;
      multiply_row    <= window_start_row;
      multiply_stride <= window_stride;
      multiply_base   <= window_full ? job_ref_full_base : job_ref_half_base;
      multiply_column <= window_column;
    end else if (multiply_current) begin
      multiply_stream <= STREAM_CURRENT;
      multiply_row    <= current_start_row;
      multiply_stride <= current_stride;
      multiply_column <= current_column;
      case (current_type)
        CURRENT_QUARTER_JOB: multiply_base <= job_cur_quarter_base;
        CURRENT_HALF_JOB:    multiply_base <= job_cur_half_base;
        default:             multiply_base <= job_cur_full_base;
      endcase
    end else begin
      multiply_stream <= STREAM_STRIP;
      multiply_row    <= strip_start_row;
      multiply_stride <= job_quarter_stride;
      multiply_base   <= job_ref_quarter_base;
      multiply_column <= strip_column;
    end
  end

  asw_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_stream <= multiply_stream;
    product_low    <= {12'd0, multiply_row[5:0]} * {7'd0, multiply_stride} + {11'd0, multiply_column};
    product_high   <= {11'd0, multiply_row[12:6]} * {7'd0, multiply_stride};
    product_base   <= multiply_base;
  end

  // ==========================================================================
  // Request arbiter
  // ==========================================================================

  logic                  request_load;
  logic                  grant_window;
  logic                  grant_strip;
  logic                  grant_current;
  logic                  grant_any;
  logic                  prefer_current;
  logic                  window_cross;
  logic [26:0]           window_burst_address;
  logic [3:0]            window_burst_length;
  logic                  window_row_end;
  logic                  current_words;
  logic [COUNT_BITS-1:0] credit;
  logic [COUNT_BITS-1:0] credit_base;
  logic [COUNT_BITS-1:0] credit_after;
  logic                  current_ready;
  logic [6:0]            current_outstanding;
  logic                  current_settled;
  logic [COUNT_BITS-1:0] queue_count;
  logic [TAG_BITS:0]     tag_count;
  logic [1:0]            tags [TAG_DEPTH];
  logic [TAG_BITS-1:0]   tag_write_pointer;
  logic [TAG_BITS-1:0]   tag_read_pointer;
  logic                  tag_push;
  logic [1:0]            request_stream;
  logic                  tag_pop;
  logic                  tag_empty_next;
  logic [TAG_BITS-1:0]   tag_read_next;
  logic [1:0]            tag_head;
  logic                  response_current;

  // A row that crosses a 4 KB boundary goes out as two single beats.
  assign window_cross         = window_two && (window_address[6:0] == 7'h7F);
  assign window_burst_address = window_address + (window_second ? 27'd1 : 27'd0);
  assign window_burst_length  = (window_two && !window_cross) ? 4'd1 : 4'd0;
  assign window_row_end       = !window_cross || window_second;

  // Bank 7 takes one word a cycle and a current beat brings two, so the
  // credit replays the queue as if every issued beat arrived back to back.
  // Reference beats drain it. With no current beat in flight
  // (current_settled) the queue itself is the bound.
  assign current_words = !((current_type == CURRENT_QUARTER_JOB) && !current_row[0]);
  assign credit_base   = current_settled ? queue_count : credit;
  assign credit_after  = credit_base + (current_words ? COUNT_BITS'(2) : '0) - ((credit_base != '0) ? COUNT_BITS'(1) : '0);
  assign current_ready = (current_state == CONTEXT_RUN) && (credit_after <= COUNT_BITS'(QUEUE_WORDS));

  // The full window is the longest dependency of a slot, so it goes first.
  // Other reference bursts alternate with current ones.
  always_comb begin
    request_load  = !fetch_rd_req_valid || fetch_rd_req_ready;
    grant_window  = 1'b0;
    grant_strip   = 1'b0;
    grant_current = 1'b0;
    if (request_load && (tag_count < (TAG_BITS+1)'(TAG_DEPTH - 1))) begin
      if (window_state == CONTEXT_RUN && (window_full || window_second || !(prefer_current && current_ready))) begin
        grant_window = 1'b1;
      end else if (prefer_current && current_ready) begin
        grant_current = 1'b1;
      end else if (strip_state == CONTEXT_RUN) begin
        grant_strip = 1'b1;
      end else if (current_ready) begin
        grant_current = 1'b1;
      end
    end
    grant_any = grant_window | grant_strip | grant_current;
  end

  logic [1:0] grant_stream;

  assign grant_stream = grant_window ? STREAM_WINDOW : grant_strip ? STREAM_STRIP : STREAM_CURRENT;

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      fetch_rd_req_valid <= 1'b0;
      prefer_current     <= 1'b0;
    end else if (request_load) begin
      fetch_rd_req_valid <= grant_any;
      if (grant_window | grant_strip) begin
        prefer_current <= 1'b1;
      end else if (grant_current) begin
        prefer_current <= 1'b0;
      end
    end
  end

  logic request_clk;

  asw_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (grant_any),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_stream <= grant_stream;
    if (grant_window) begin
      fetch_rd_req_addr <= window_burst_address;
      fetch_rd_req_len  <= window_burst_length;
    end else if (grant_strip) begin
      fetch_rd_req_addr <= strip_address;
      fetch_rd_req_len  <= 4'd0;
    end else begin
      fetch_rd_req_addr <= current_address;
      fetch_rd_req_len  <= 4'd0;
    end
  end

  // Credit and outstanding current beats
  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      credit              <= '0;
      current_outstanding <= '0;
      current_settled     <= 1'b1;
    end else begin
      if (grant_current) begin
        credit <= credit_after;
      end else if (grant_window) begin
        credit <= (credit_base > COUNT_BITS'(window_burst_length) + COUNT_BITS'(1)) ?
                  credit_base - COUNT_BITS'(window_burst_length) - COUNT_BITS'(1) : '0;
      end else if (grant_strip) begin
        credit <= (credit_base != '0) ? credit_base - COUNT_BITS'(1) : '0;
      end else begin
        credit <= credit_base;
      end
      current_outstanding <= current_outstanding + (grant_current ? 7'd1 : 7'd0) - (response_current ? 7'd1 : 7'd0);
      current_settled     <= !grant_current && ((current_outstanding == 7'd0) ||
                                                (current_outstanding == 7'd1 && response_current));
    end
  end

  // Stream of every burst in flight, written as its request is presented.
  // Its first beat can only return cycles later.
  assign tag_pop = fetch_rd_rsp_valid && fetch_rd_rsp_last && (tag_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      tag_push          <= 1'b0;
      tag_write_pointer <= '0;
      tag_read_pointer  <= '0;
      tag_count         <= '0;
    end else begin
      tag_push <= grant_any;
      if (tag_push) begin
        tag_write_pointer <= tag_write_pointer + 1'b1;
      end
      if (tag_pop) begin
        tag_read_pointer <= tag_read_pointer + 1'b1;
      end
      tag_count <= tag_count + (tag_push ? (TAG_BITS+1)'(1) : '0) - (tag_pop ? (TAG_BITS+1)'(1) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tags[tag_write_pointer] <= request_stream;
    end
  end

  // The stream of the head burst is kept in a register, so the rotation of
  // an arriving beat starts from a flip-flop. A tag written into an empty
  // FIFO becomes the head at once.
  assign tag_read_next  = tag_read_pointer + TAG_BITS'(tag_pop);
  assign tag_empty_next = (tag_count == (tag_pop ? (TAG_BITS+1)'(1) : '0));

  always_ff @(posedge clk) begin
    if (tag_empty_next) begin
      tag_head <= request_stream;
    end else begin
      tag_head <= tags[tag_read_next];
    end
  end

  // ==========================================================================
  // Context sequencing
  // ==========================================================================

  // Strip context
  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      strip_state <= CONTEXT_IDLE;
    end else begin
      case (strip_state)
        CONTEXT_IDLE: begin
          if (strip_start) begin
            strip_state     <= CONTEXT_MULTIPLY;
            strip_y         <= $signed({4'd0, strip_row, 2'd0}) - 15'sd8;
            strip_rows      <= 5'd19;
            strip_start_row <= clamp_plane($signed({4'd0, strip_row, 2'd0}) - 15'sd8, plane_height[QUARTER]);
            strip_column    <= (strip_beat > 6'(last_beat[QUARTER])) ? last_beat[QUARTER] : 7'(strip_beat);
          end
        end
        CONTEXT_MULTIPLY: begin
          if (multiply_strip) begin
            strip_state <= CONTEXT_WAIT;
          end
        end
        CONTEXT_WAIT: begin
          if (product_valid && product_stream == STREAM_STRIP) begin
            strip_state   <= CONTEXT_RUN;
            strip_address <= row_address;
          end
        end
        default: begin
          if (grant_strip) begin
            strip_y <= strip_y + 15'sd1;
            if (row_steps(strip_y, plane_height[QUARTER])) begin
              strip_address <= strip_address + 27'(job_quarter_stride);
            end
            strip_rows <= strip_rows - 5'd1;
            if (strip_rows == 5'd0) begin
              strip_state <= CONTEXT_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Window context
  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      window_state           <= CONTEXT_IDLE;
      window_request_pointer <= '0;
      window_second          <= 1'b0;
    end else begin
      case (window_state)
        CONTEXT_IDLE: begin
          if (window_start) begin
            window_state           <= CONTEXT_MULTIPLY;
            window_full            <= window_entry_full[window_request_pointer[1:0]];
            window_two             <= window_entry_two[window_request_pointer[1:0]];
            window_y               <= window_entry_y[window_request_pointer[1:0]];
            window_rows            <= window_entry_full[window_request_pointer[1:0]] ? 5'd19 : 5'd11;
            window_start_row       <= clamp_plane(window_entry_y[window_request_pointer[1:0]],
                                                  window_entry_full[window_request_pointer[1:0]] ? plane_height[FULL]
                                                                                                 : plane_height[HALF]);
            window_column          <= window_entry_beat[window_request_pointer[1:0]];
            window_request_pointer <= window_request_pointer + 3'd1;
          end
        end
        CONTEXT_MULTIPLY: begin
          if (multiply_window) begin
            window_state <= CONTEXT_WAIT;
          end
        end
        CONTEXT_WAIT: begin
          if (product_valid && product_stream == STREAM_WINDOW) begin
            window_state   <= CONTEXT_RUN;
            window_address <= row_address;
          end
        end
        default: begin
          if (grant_window) begin
            if (!window_row_end) begin
              window_second <= 1'b1;
            end else begin
              window_second <= 1'b0;
              window_y      <= window_y + 15'sd1;
              if (row_steps(window_y, window_height)) begin
                window_address <= window_address + 27'(window_stride);
              end
              window_rows <= window_rows - 5'd1;
              if (window_rows == 5'd0) begin
                window_state <= CONTEXT_IDLE;
              end
            end
          end
        end
      endcase
    end
  end

  // Current context
  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      current_state <= CONTEXT_IDLE;
    end else begin
      case (current_state)
        CONTEXT_IDLE: begin
          if (current_start) begin
            current_state <= CONTEXT_MULTIPLY;
            current_type  <= current_job;
            current_row   <= '0;
            case (current_job)
              CURRENT_QUARTER_JOB: begin
                current_stride    <= job_quarter_stride;
                current_height    <= plane_height[QUARTER];
                current_y         <= $signed({4'd0, pair_quarter_row, 2'd0});
                current_rows      <= 5'd3;
                current_start_row <= {2'd0, pair_quarter_row, 2'd0};
                current_column    <= {1'd0, pair_quarter_column[8:3]};
              end
              CURRENT_HALF_JOB: begin
                current_stride    <= job_half_stride;
                current_height    <= plane_height[HALF];
                current_y         <= $signed({3'd0, pair_half_row, 3'd0});
                current_rows      <= 5'd7;
                current_start_row <= {1'd0, pair_half_row, 3'd0};
                current_column    <= pair_half_column[8:2];
              end
              default: begin
                current_stride    <= job_full_stride;
                current_height    <= plane_height[FULL];
                current_y         <= $signed({2'd0, single_full_row, 4'd0});
                current_rows      <= 5'd15;
                current_start_row <= {single_full_row, 4'd0};
                current_column    <= single_full_column[7:1];
              end
            endcase
          end
        end
        CONTEXT_MULTIPLY: begin
          if (multiply_current) begin
            current_state <= CONTEXT_WAIT;
          end
        end
        CONTEXT_WAIT: begin
          if (product_valid && product_stream == STREAM_CURRENT) begin
            current_state   <= CONTEXT_RUN;
            current_address <= row_address;
          end
        end
        default: begin
          if (grant_current) begin
            current_y   <= current_y + 15'sd1;
            current_row <= current_row + 5'd1;
            if (row_steps(current_y, current_height)) begin
              current_address <= current_address + 27'(current_stride);
            end
            current_rows <= current_rows - 5'd1;
            if (current_rows == 5'd0) begin
              current_state <= CONTEXT_IDLE;
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Response streams
  // ==========================================================================

  logic [1:0]   response_stream;
  logic         response_strip;
  logic         response_window;
  logic [4:0]   response_shift;
  logic [1:0]   response_last_group;
  logic [191:0] response_rotated;

  // Strip, window and current job at the head of each stream
  logic         head_strip_buffer;
  logic [2:0]   head_strip_ring;
  logic [5:0]   head_strip_right;
  logic         head_strip_first;
  logic         head_window_full;
  logic         head_window_parity;
  logic         head_window_two;
  logic [4:0]   head_window_shift;
  logic [4:0]   head_window_left;
  logic [4:0]   head_window_right;
  logic [1:0]   head_current_job;
  logic [6:0]   head_current_first;
  logic [6:0]   head_current_second;
  logic [4:0]   head_current_shift;

  assign head_strip_buffer   = strip_entry_buffer[strip_read_pointer[1:0]];
  assign head_strip_ring     = strip_entry_ring[strip_read_pointer[1:0]];
  assign head_strip_right    = strip_entry_right[strip_read_pointer[1:0]];
  assign head_strip_first    = strip_entry_first[strip_read_pointer[1:0]];
  assign head_window_full    = window_entry_full[window_response_pointer[1:0]];
  assign head_window_parity  = window_entry_parity[window_response_pointer[1:0]];
  assign head_window_two     = window_entry_two[window_response_pointer[1:0]];
  assign head_window_shift   = window_entry_shift[window_response_pointer[1:0]];
  assign head_window_left    = window_entry_left[window_response_pointer[1:0]];
  assign head_window_right   = window_entry_right[window_response_pointer[1:0]];
  assign head_current_job    = current_entry_job[current_read_pointer[1:0]];
  assign head_current_first  = current_entry_first[current_read_pointer[1:0]];
  assign head_current_second = current_entry_second[current_read_pointer[1:0]];
  assign head_current_shift  = current_entry_shift[current_read_pointer[1:0]];

  assign response_stream  = tag_head;
  assign response_strip   = fetch_rd_rsp_valid && (tag_count != '0) && (response_stream == STREAM_STRIP);
  assign response_window  = fetch_rd_rsp_valid && (tag_count != '0) && (response_stream == STREAM_WINDOW);
  assign response_current = fetch_rd_rsp_valid && (tag_count != '0) && (response_stream == STREAM_CURRENT);

  always_comb begin
    case (response_stream)
      STREAM_WINDOW: begin
        response_shift      = head_window_shift;
        response_last_group = head_window_full ? last_group[FULL] : last_group[HALF];
      end
      STREAM_CURRENT: begin
        response_shift      = head_current_shift;
        response_last_group = last_group[QUARTER];
      end
      default: begin
        response_shift      = '0;
        response_last_group = last_group[QUARTER];
      end
    endcase
  end

  assign response_rotated = rotate_beat(fetch_rd_rsp_data, response_shift);

  // Row positions inside the job at each stream head
  logic [4:0] strip_response_row;
  logic [2:0] strip_response_rotation;
  logic [4:0] window_response_row;
  logic [2:0] window_response_rotation;
  logic       window_response_second;
  logic [4:0] current_response_row;
  logic       strip_response_end;
  logic       window_response_write;
  logic       window_response_end;
  logic       current_response_end;

  assign strip_response_end    = response_strip && (strip_response_row == 5'd19);
  assign window_response_write = response_window && (!head_window_two || window_response_second);
  assign window_response_end   = window_response_write &&
                                 (window_response_row == (head_window_full ? 5'd19 : 5'd11));
  assign current_response_end  = response_current &&
                                 (current_response_row == ((head_current_job == CURRENT_QUARTER_JOB) ? 5'd3 :
                                                           (head_current_job == CURRENT_HALF_JOB) ? 5'd7 : 5'd15));

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      strip_read_pointer       <= '0;
      strip_response_row       <= '0;
      strip_response_rotation  <= '0;
      window_response_pointer  <= '0;
      window_response_row      <= '0;
      window_response_rotation <= '0;
      window_response_second   <= 1'b0;
      current_read_pointer     <= '0;
      current_response_row     <= '0;
    end else begin
      if (response_strip) begin
        strip_response_row      <= strip_response_end ? 5'd0 : strip_response_row + 5'd1;
        strip_response_rotation <= (strip_response_rotation >= 3'd4) ? strip_response_rotation - 3'd4
                                                                     : strip_response_rotation + 3'd3;
        if (strip_response_end) begin
          strip_read_pointer      <= strip_read_pointer + 3'd1;
          strip_response_rotation <= '0;
        end
      end
      if (response_window) begin
        window_response_second <= head_window_two && !window_response_second;
        if (window_response_write) begin
          window_response_row      <= window_response_end ? 5'd0 : window_response_row + 5'd1;
          window_response_rotation <= (window_response_rotation >= 3'd5) ? window_response_rotation - 3'd5
                                                                         : window_response_rotation + 3'd2;
          if (window_response_end) begin
            window_response_pointer  <= window_response_pointer + 3'd1;
            window_response_rotation <= '0;
          end
        end
      end
      if (response_current) begin
        current_response_row <= current_response_end ? 5'd0 : current_response_row + 5'd1;
        if (current_response_end) begin
          current_read_pointer <= current_read_pointer + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Reference beat stage
  // ==========================================================================

  logic         beat_clk;
  logic         beat_write;
  logic [255:0] beat_data;
  logic [7:0]   beat_first_pixel;
  logic [7:0]   beat_last_pixel;
  logic [23:0]  beat_left_mask;
  logic [31:0]  beat_right_mask;
  logic [23:0]  beat_held_mask;
  logic [6:0]   beat_address;
  logic [2:0]   beat_rotation;
  logic [6:0]   beat_words;
  logic [1:0]   beat_landed;
  logic         held_clk;
  logic [191:0] held_row;

  asw_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (response_strip | window_response_write),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      beat_write  <= 1'b0;
      beat_landed <= LEVEL_NONE;
    end else begin
      beat_write  <= response_strip | window_response_write;
      beat_landed <= strip_response_end ? LEVEL_QUARTER :
                     !window_response_end ? LEVEL_NONE : head_window_full ? LEVEL_FULL : LEVEL_HALF;
    end
  end

  // Strip groups past the right edge repeat the last pixel of the row, and
  // the group left of the plane (ring position 6) repeats its first pixel.
  always_ff @(posedge beat_clk) begin
    beat_data        <= {fetch_rd_rsp_data[255:192], response_rotated};
    beat_first_pixel <= fetch_rd_rsp_data[7:0];
    beat_last_pixel  <= fetch_rd_rsp_data[64*response_last_group + 56 +: 8];
    if (response_strip) begin
      beat_left_mask  <= '0;
      beat_held_mask  <= '0;
      beat_right_mask <= 32'(~((33'd1 << head_strip_right) - 33'd1));
      beat_address    <= STRIP_REGION + (head_strip_buffer ? STRIP_SIZE : 7'd0) + {2'd0, strip_response_row};
      beat_rotation   <= modulo7({3'd0, head_strip_ring} + {3'd0, strip_response_rotation});
      beat_words      <= {head_strip_first, 6'b001111};
    end else begin
      beat_left_mask  <= (24'd1 << head_window_left) - 24'd1;
      beat_held_mask  <= head_window_two ? 24'((33'd1 << (6'd32 - {1'b0, head_window_shift})) - 33'd1) : 24'd0;
      beat_right_mask <= 32'(~((33'd1 << head_window_right) - 33'd1));
      beat_address    <= (head_window_full ? (FULL_REGION + (head_window_parity ? FULL_SIZE : 7'd0))
                                           : (HALF_REGION + (head_window_parity ? HALF_SIZE : 7'd0))) +
                         {2'd0, window_response_row};
      beat_rotation   <= window_response_rotation;
      beat_words      <= head_window_full ? 7'b0000111 : 7'b0000011;
    end
  end

  // First beat of a row that spans two beats
  asw_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (response_window & head_window_two & ~window_response_second),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_row <= response_rotated;
  end

  // ==========================================================================
  // Reference bank writes
  // ==========================================================================

  logic [63:0] logical_word [7];
  logic [63:0] write_word   [7];
  logic [6:0]  write_used;

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      logic [7:0] value;
      value = beat_data[8*position +: 8];
      if (position < 24 && beat_held_mask[position]) begin
        value = held_row[8*position +: 8];
      end
      if (beat_right_mask[position]) begin
        value = beat_last_pixel;
      end
      if (position < 24 && beat_left_mask[position]) begin
        value = beat_first_pixel;
      end
      logical_word[position/8][8*(position%8) +: 8] = value;
    end
    logical_word[4] = '0;
    logical_word[5] = '0;
    logical_word[6] = {8{beat_first_pixel}};
  end

  // Bank b takes logical word (b - rotation) mod 7
  always_comb begin
    logic [2:0]  amount;
    logic [63:0] stage_one [7];
    logic [63:0] stage_two [7];
    logic [6:0]  used_one;
    logic [6:0]  used_two;
    amount = (beat_rotation == 3'd0) ? 3'd0 : 3'd7 - beat_rotation;
    for (int bank = 0; bank < 7; bank++) begin
      stage_one[bank] = amount[0] ? logical_word[(bank + 1) % 7] : logical_word[bank];
      used_one[bank]  = amount[0] ? beat_words[(bank + 1) % 7] : beat_words[bank];
    end
    for (int bank = 0; bank < 7; bank++) begin
      stage_two[bank] = amount[1] ? stage_one[(bank + 2) % 7] : stage_one[bank];
      used_two[bank]  = amount[1] ? used_one[(bank + 2) % 7] : used_one[bank];
    end
    for (int bank = 0; bank < 7; bank++) begin
      write_word[bank] = amount[2] ? stage_two[(bank + 4) % 7] : stage_two[bank];
      write_used[bank] = amount[2] ? used_two[(bank + 4) % 7] : used_two[bank];
    end
  end

  // ==========================================================================
  // Current word queue
  // ==========================================================================

  // Each entry holds the two words of one beat. A quarter block word packs
  // two 4-pixel rows, so the beat of an even row waits in current_held.
  localparam int ENTRIES      = QUEUE_WORDS / 2;
  localparam int ENTRY_BITS   = $clog2(ENTRIES);

  logic [63:0]           queue_first_data     [ENTRIES];
  logic [63:0]           queue_second_data    [ENTRIES];
  logic [6:0]            queue_first_address  [ENTRIES];
  logic [6:0]            queue_second_address [ENTRIES];
  logic [1:0]            queue_landed         [ENTRIES];
  logic [ENTRY_BITS-1:0] queue_write_pointer;
  logic [ENTRY_BITS-1:0] queue_read_pointer;
  logic                  queue_read_second;
  logic                  queue_push;
  logic                  queue_pop;
  logic                  current_words_arriving;
  logic [63:0]           push_first_data;
  logic [63:0]           push_second_data;
  logic [6:0]            push_first_address;
  logic [6:0]            push_second_address;
  logic                  current_held_clk;
  logic [63:0]           current_held;
  logic                  current_write;
  logic [1:0]            current_landed;

  assign current_words_arriving = !((head_current_job == CURRENT_QUARTER_JOB) && !current_response_row[0]);
  assign queue_push             = response_current && current_words_arriving;
  assign queue_pop              = (queue_count != '0);

  always_comb begin
    case (head_current_job)
      CURRENT_QUARTER_JOB: begin
        push_first_data     = {response_rotated[31:0], current_held[31:0]};
        push_second_data    = {response_rotated[63:32], current_held[63:32]};
        push_first_address  = head_current_first + {6'd0, current_response_row[1]};
        push_second_address = head_current_second + {6'd0, current_response_row[1]};
      end
      CURRENT_HALF_JOB: begin
        push_first_data     = response_rotated[63:0];
        push_second_data    = response_rotated[127:64];
        push_first_address  = head_current_first + {2'd0, current_response_row};
        push_second_address = head_current_second + {2'd0, current_response_row};
      end
      default: begin
        push_first_data     = response_rotated[63:0];
        push_second_data    = response_rotated[127:64];
        push_first_address  = head_current_first + {1'd0, current_response_row, 1'b0};
        push_second_address = head_current_second + {1'd0, current_response_row, 1'b0};
      end
    endcase
  end

  asw_clock_gate u_current_held_gate (
    .clk         (clk),
    .enable      (response_current & ~current_words_arriving),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (current_held_clk)
  );

  always_ff @(posedge current_held_clk) begin
    current_held <= response_rotated[63:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_read_second   <= 1'b0;
      queue_count         <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (queue_pop) begin
        queue_read_second <= ~queue_read_second;
        if (queue_read_second) begin
          queue_read_pointer <= queue_read_pointer + 1'b1;
        end
      end
      queue_count <= queue_count + (queue_push ? COUNT_BITS'(2) : '0) - (queue_pop ? COUNT_BITS'(1) : '0);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_queue
    logic        entry_clk;
    logic [63:0] first_data;
    logic [63:0] second_data;
    logic [6:0]  first_address;
    logic [6:0]  second_address;
    logic [1:0]  landed;

    asw_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push && (queue_write_pointer == ENTRY_BITS'(entry))),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      first_data     <= push_first_data;
      second_data    <= push_second_data;
      first_address  <= push_first_address;
      second_address <= push_second_address;
      landed         <= current_response_end ? head_current_job : LEVEL_NONE;
    end

    assign queue_first_data[entry]     = first_data;
    assign queue_second_data[entry]    = second_data;
    assign queue_first_address[entry]  = first_address;
    assign queue_second_address[entry] = second_address;
    assign queue_landed[entry]         = landed;
  end

  assign current_write  = queue_pop;
  assign current_landed = (queue_pop && queue_read_second) ? queue_landed[queue_read_pointer] : LEVEL_NONE;

  // ==========================================================================
  // Bank write ports and landed jobs
  // ==========================================================================

  always_comb begin
    for (int bank = 0; bank < 7; bank++) begin
      bank_write_data[64*bank +: 64]  = write_word[bank];
      bank_write_address[7*bank +: 7] = beat_address;
    end
    bank_write_data[448 +: 64]  = queue_read_second ? queue_second_data[queue_read_pointer]
                                                    : queue_first_data[queue_read_pointer];
    bank_write_address[49 +: 7] = queue_read_second ? queue_second_address[queue_read_pointer]
                                                    : queue_first_address[queue_read_pointer];
    bank_write_enable           = {current_write, {7{beat_write}} & write_used};
  end

  // Counted in the cycle of the bank write
  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      strip_landed           <= '0;
      half_landed            <= '0;
      full_landed            <= '0;
      current_quarter_landed <= '0;
      current_half_landed    <= '0;
      current_full_landed    <= '0;
    end else begin
      if (beat_write && beat_landed == LEVEL_QUARTER) begin
        strip_landed <= strip_landed + 6'd1;
      end
      if (beat_write && beat_landed == LEVEL_HALF) begin
        half_landed <= half_landed + 6'd1;
      end
      if (beat_write && beat_landed == LEVEL_FULL) begin
        full_landed <= full_landed + 6'd1;
      end
      if (current_landed == CURRENT_QUARTER_JOB) begin
        current_quarter_landed <= current_quarter_landed + 6'd1;
      end
      if (current_landed == CURRENT_HALF_JOB) begin
        current_half_landed <= current_half_landed + 6'd1;
      end
      if (current_landed == CURRENT_FULL_JOB) begin
        current_full_landed <= current_full_landed + 6'd1;
      end
    end
  end

endmodule
