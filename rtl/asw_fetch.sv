// ============================================================================
// asw_fetch.sv -- window fetch unit and search stall
// ============================================================================

module asw_fetch #(
  parameter int SAD_ELEMENTS = 16
) (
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
  input  logic               final_phase_started,
  input  logic               full_row_check,
  input  logic [4:0]         full_rows_needed,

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
  localparam int TAG_DEPTH    = 64;
  localparam int TAG_BITS     = $clog2(TAG_DEPTH);
  localparam int JOB_DEPTH    = 4;
  localparam bit WINDOW_FIRST = (SAD_ELEMENTS > 16);
  localparam bit FULL_BY_ROW  = (SAD_ELEMENTS > 16);
  localparam int ROWS_FIRST   = ((SAD_ELEMENTS / 5) < 3) ? (SAD_ELEMENTS / 5) : 3;
  localparam int QUEUE_WORDS  = WINDOW_FIRST ? 16 : 8;
  localparam int COUNT_BITS   = $clog2(QUEUE_WORDS + 3);

  // A window row that spans two beats starts at byte 13 (full) or 21
  // (half) of its first beat, so at most 19 bytes wait for the second.
  localparam int HELD_BYTES = 19;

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

  // Clamp a row to the plane
  function automatic logic [12:0] clamp_row(input logic signed [14:0] row, input logic [12:0] last_row);
    if (row < 0) begin
      return '0;
    end else if (row > $signed({2'b00, last_row})) begin
      return last_row;
    end
    return row[12:0];
  endfunction

  // ==========================================================================
  // Row addresses
  // ==========================================================================

  // A context address is kept as low, middle and top parts of 10, 10 and 7
  // bits with the carries out of the lower two parts still pending, so no
  // carry chain spans the address. Its value is
  // (top + upper) 2^20 + (middle + lower) 2^10 + low.
  typedef struct packed {
    logic [6:0] top;
    logic       upper;
    logic [9:0] middle;
    logic       lower;
    logic [9:0] low;
  } address_t;

  function automatic address_t address_step(input address_t value, input logic [10:0] amount);
    address_t   result;
    logic [10:0] low_sum;
    logic [10:0] middle_sum;
    low_sum       = 11'(value.low) + 11'(amount[9:0]);
    middle_sum    = 11'(value.middle) + 11'({value.lower & amount[10], value.lower ^ amount[10]});
    result.low    = low_sum[9:0];
    result.lower  = low_sum[10];
    result.middle = middle_sum[9:0];
    result.upper  = middle_sum[10];
    result.top    = value.top + 7'(value.upper);
    return result;
  endfunction

  function automatic logic [26:0] address_value(input address_t value);
    logic [9:0] middle_sum;
    logic       carry;
    middle_sum = value.middle + 10'(value.lower);
    carry      = value.lower & (&value.middle);
    return {value.top + 7'({value.upper & carry, value.upper ^ carry}), middle_sum, value.low};
  endfunction

  // ==========================================================================
  // Geometry
  // ==========================================================================

  logic        geometry_clk;
  logic [5:0]  blocks_across;
  logic [8:0]  last_column;
  logic [8:0]  last_pair_column;
  logic [8:0]  last_block_row;
  logic [12:0] plane_width  [3];
  logic [12:0] window_limit [2];
  logic [12:0] last_row     [3];
  logic [12:0] step_limit   [3];
  logic [6:0]  last_beat    [3];
  logic [1:0]  last_group   [3];
  logic [5:0]  strip_beats;
  logic [10:0] stride       [3];

  asw_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (motion_start),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  // The last pixel of a row sits at the end of 8-pixel group last_group of
  // its final beat. A row whose start lies at or below window_limit reaches
  // 24 pixels into the plane, and a row at or above step_limit does not
  // step to the next.
  always_ff @(posedge geometry_clk) begin
    blocks_across         <= 6'(job_frame_width[12:4]);
    last_column           <= job_frame_width[12:4] - 9'd1;
    last_pair_column      <= job_frame_width[12:4] - 9'd2;
    last_block_row        <= 9'((job_frame_height - 13'd1) >> 4);
    plane_width[FULL]     <= job_frame_width;
    plane_width[HALF]     <= job_frame_width >> 1;
    plane_width[QUARTER]  <= job_frame_width >> 2;
    window_limit[FULL]    <= job_frame_width - 13'd24;
    window_limit[HALF]    <= (job_frame_width >> 1) - 13'd24;
    last_row[FULL]        <= job_frame_height - 13'd1;
    last_row[HALF]        <= ((job_frame_height + 13'd1) >> 1) - 13'd1;
    last_row[QUARTER]     <= ((job_frame_height + 13'd3) >> 2) - 13'd1;
    step_limit[FULL]      <= job_frame_height - 13'd2;
    step_limit[HALF]      <= ((job_frame_height + 13'd1) >> 1) - 13'd2;
    step_limit[QUARTER]   <= ((job_frame_height + 13'd3) >> 2) - 13'd2;
    last_beat[FULL]       <= 7'((job_frame_width >> 5) - 13'd1);
    last_beat[HALF]       <= 7'((((job_frame_width >> 1) + 13'd31) >> 5) - 13'd1);
    last_beat[QUARTER]    <= 7'((((job_frame_width >> 2) + 13'd31) >> 5) - 13'd1);
    last_group[FULL]      <= 2'd3;
    last_group[HALF]      <= job_frame_width[5] ? 2'd1 : 2'd3;
    last_group[QUARTER]   <= 2'(job_frame_width[6:5] - 2'd1);
    strip_beats           <= 6'(job_frame_width[12:7]);
    stride[FULL]          <= job_full_stride;
    stride[HALF]          <= job_half_stride;
    stride[QUARTER]       <= job_quarter_stride;
  end

  // Step flag of a row
  function automatic logic row_steps(input logic signed [14:0] row, input logic [12:0] last);
    return (row >= 0) && (row < $signed({2'b00, last}));
  endfunction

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
  // needs the strip up to virtual beat ((bx / 2) + 1) / 4 of its row, or
  // the row's last beat where the row is shorter, as in a frame whose block
  // count is odd.
  logic [6:0] need_quarter_block;
  logic [8:0] need_quarter_column;
  logic [5:0] need_quarter_row_jobs;
  logic [5:0] need_quarter_beat;
  logic [5:0] need_quarter_strip;
  logic [6:0] need_half_block;
  logic [5:0] need_full_block;
  logic       need_column_wrap;
  logic [8:0] need_next_column;
  logic [8:0] need_next_beat;
  logic [5:0] need_next_row_jobs;

  assign need_column_wrap   = (need_quarter_column == last_column);
  assign need_next_column   = need_column_wrap ? 9'd0 : need_quarter_column + 9'd1;
  assign need_next_beat     = ({1'b0, need_next_column[8:1]} + 9'd1) >> 2;
  assign need_next_row_jobs = need_quarter_row_jobs + (need_column_wrap ? strip_beats + 6'd1 : 6'd0);
  assign need_quarter_strip = need_quarter_row_jobs + need_quarter_beat;

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      need_quarter_block    <= '0;
      need_quarter_column   <= '0;
      need_quarter_row_jobs <= '0;
      need_quarter_beat     <= '0;
      need_half_block       <= '0;
      need_full_block       <= '0;
    end else if (phase_started) begin
      if (phase_started_level == LEVEL_QUARTER) begin
        need_quarter_block    <= need_quarter_block + 7'd1;
        need_quarter_column   <= need_next_column;
        need_quarter_row_jobs <= need_next_row_jobs;
        need_quarter_beat     <= (need_next_beat > {3'd0, strip_beats}) ? strip_beats : need_next_beat[5:0];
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
  logic       full_window_ready;
  logic       full_rows_short;
  logic [4:0] full_rows;
  logic       stall_next;

  logic [3:0] stall_copy;

  // Quarter and half current blocks land in pairs
  assign ready_quarter = passed(strip_landed, need_quarter_strip) &&
                         passed(current_quarter_landed, need_quarter_block[6:1]);
  assign ready_half    = passed(half_landed, need_half_block[5:0]) &&
                         passed(current_half_landed, need_half_block[6:1]);
  assign ready_full    = full_window_ready &&
                         passed(current_full_landed, need_full_block) && vec_space;

  // Above 16 elements a full phase starts on the rows of its first three
  // cycles, and each later cycle waits for the rows it reads. Rows land in
  // order, and full_rows counts those of window full_landed. The block
  // count of a phase moves two cycles after its first cycle issues, so the
  // start covers the check made in that cycle, and the next check takes the
  // block from phase_started.
  if (FULL_BY_ROW) begin : g_full_rows
    logic [5:0] phase_block;

    assign phase_block       = (phase_started && (phase_started_level == LEVEL_FULL)) ? need_full_block
                                                                                      : need_full_block - 6'd1;
    assign full_window_ready = passed(full_landed, need_full_block) ||
                               ((full_landed == need_full_block) && (full_rows >= 5'(ROWS_FIRST + 1)));
    assign full_rows_short   = !passed(full_landed, phase_block) &&
                               ((full_landed != phase_block) || (full_rows < full_rows_needed));
  end else begin : g_full_window
    assign full_window_ready = passed(full_landed, need_full_block);
    assign full_rows_short   = 1'b0;
  end

  // A phase is checked while the search waits at its start, or in the last
  // cycle of the phase before it, and a full phase above 16 elements in
  // each of its cycles.
  always_comb begin
    stall_next = 1'b0;
    if (full_row_check) begin
      stall_next = full_rows_short;
    end else if (stall_copy[0] || phase_ending) begin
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

  // Stall counters. A flag register says that the lower half is all ones,
  // and the upper half counts on it, so no carry chain is longer than
  // sixteen bits. A stop leaves the counts of the job that it ends.
  logic stall_previous;
  logic stall_begins;
  logic cycles_low_full;
  logic events_low_full;

  assign stall_begins = stall_copy[0] & ~stall_previous;

  always_ff @(posedge clk) begin
    if (!rst_n || motion_start) begin
      stall_previous  <= 1'b0;
      stall_cycles    <= '0;
      stall_events    <= '0;
      cycles_low_full <= 1'b0;
      events_low_full <= 1'b0;
    end else begin
      stall_previous <= stall_copy[0];
      if (stall_copy[0]) begin
        stall_cycles[15:0] <= stall_cycles[15:0] + 16'd1;
        cycles_low_full    <= (stall_cycles[15:0] == 16'hFFFE);
        if (cycles_low_full) begin
          stall_cycles[31:16] <= stall_cycles[31:16] + 16'd1;
        end
      end
      if (stall_begins) begin
        stall_events[15:0] <= stall_events[15:0] + 16'd1;
        events_low_full    <= (stall_events[15:0] == 16'hFFFE);
        if (events_low_full) begin
          stall_events[31:16] <= stall_events[31:16] + 16'd1;
        end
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
        if (window_half_column == last_column) begin
          window_half_column <= '0;
          window_half_row    <= window_half_row + 9'd1;
        end else begin
          window_half_column <= window_half_column + 9'd1;
        end
      end
      if (half_winner_valid) begin
        window_full_parity <= ~window_full_parity;
        if (window_full_column == last_column) begin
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
  // Pixels left of the plane take its first pixel and pixels right of it
  // its last.
  logic signed [9:0]  origin_beat;
  logic [6:0]         origin_last;
  logic [6:0]         origin_start;
  logic               origin_two;
  logic [4:0]         origin_left;
  logic [4:0]         origin_right;
  logic               origin_outside;
  logic               origin_inside;
  logic [4:0]         origin_negative;
  logic [4:0]         origin_remaining;

  always_comb begin
    origin_last      = origin_full ? last_beat[FULL] : last_beat[HALF];
    origin_beat      = 10'(origin_x >>> 5);
    origin_start     = (origin_x < 0) ? 7'd0 : (origin_beat > $signed({3'd0, origin_last})) ? origin_last
                                                                                           : origin_beat[6:0];
    origin_two       = (origin_x >= 0) && ({1'b0, origin_x[4:0]} >= (origin_full ? 6'd13 : 6'd21)) &&
                       (origin_beat < $signed({3'd0, origin_last}));
    origin_negative  = 5'd0 - origin_x[4:0];
    origin_remaining = (origin_full ? plane_width[FULL][4:0] : plane_width[HALF][4:0]) - origin_x[4:0];
    origin_left      = (origin_x >= 0) ? 5'd0 : (origin_x <= -15'sd24) ? 5'd24 : origin_negative;
    origin_outside   = origin_full ? (origin_x >= $signed({2'b00, plane_width[FULL]}))
                                   : (origin_x >= $signed({2'b00, plane_width[HALF]}));
    origin_inside    = origin_full ? (origin_x <= $signed({2'b00, window_limit[FULL]}))
                                   : (origin_x <= $signed({2'b00, window_limit[HALF]}));
    origin_right     = origin_outside ? 5'd0 : origin_inside ? 5'd24 : origin_remaining;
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
      left   <= origin_left;
      right  <= origin_right;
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
  logic [5:0]         strip_mark;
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
  // every row the order of the sequence already guarantees that. The mark
  // is the quarter block whose reads must be done: the row start less the
  // blocks across for beat 0, and the row start plus 8 n - 4 for beat n.
  assign strip_allowed = ((strip_beat == 6'd0) && (strip_beats != 6'd0)) || reached(quarter_done, strip_mark);

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      strip_sequence_active <= 1'b0;
    end else if (motion_start) begin
      strip_sequence_active <= 1'b1;
      strip_row             <= '0;
      strip_beat            <= '0;
      strip_row_start       <= '0;
      strip_mark            <= 6'd0 - 6'(job_frame_width[12:4]);
      strip_ring            <= '0;
      strip_remaining       <= $signed({3'd0, job_frame_width[12:2]});
    end else if (strip_start) begin
      if (strip_beat == strip_beats) begin
        strip_beat            <= '0;
        strip_row             <= strip_row + 9'd1;
        strip_row_start       <= strip_row_start + blocks_across;
        strip_mark            <= strip_row_start;
        strip_ring            <= '0;
        strip_remaining       <= $signed({1'b0, plane_width[QUARTER]});
        strip_sequence_active <= (strip_row != last_block_row);
      end else begin
        strip_beat      <= strip_beat + 6'd1;
        strip_mark      <= (strip_beat == 6'd0) ? strip_row_start + 6'd4 : strip_mark + 6'd8;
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

  logic [5:0]  pair_quarter_mark;
  logic [8:0]  pair_quarter_column;
  logic [8:0]  pair_quarter_row;
  logic [1:0]  pair_quarter_mod4;
  logic        pair_quarter_exists;
  logic [5:0]  pair_half_mark;
  logic [8:0]  pair_half_column;
  logic [8:0]  pair_half_row;
  logic [1:0]  pair_half_mod3;
  logic        pair_half_exists;
  logic [5:0]  single_full_mark;
  logic [8:0]  single_full_column;
  logic [8:0]  single_full_row;
  logic [1:0]  single_full_mod3;
  logic        single_full_exists;

  logic        current_candidate;
  logic        current_allowed;
  logic        current_skip;
  logic        current_start;
  logic        current_ready_to_start;
  logic [1:0]  current_job;

  logic [1:0]  current_entry_job    [JOB_DEPTH];
  logic [6:0]  current_entry_first  [JOB_DEPTH];
  logic [6:0]  current_entry_second [JOB_DEPTH];
  logic [1:0]  current_entry_word   [JOB_DEPTH];
  logic [2:0]  current_write_pointer;
  logic [2:0]  current_read_pointer;
  logic        current_queue_full;

  assign current_queue_full = (current_write_pointer - current_read_pointer) == 3'(JOB_DEPTH);

  // Four quarter buffers and three half and full buffers in bank 7. A job
  // may start once the reads of a given block are done, and each mark
  // holds that block, counted modulo 64.
  always_comb begin
    current_job       = CURRENT_FULL_JOB;
    current_candidate = 1'b0;
    current_allowed   = 1'b0;
    if (!slot_step) begin
      if (!slot_odd) begin
        current_job       = CURRENT_QUARTER_JOB;
        current_candidate = pair_quarter_exists;
        current_allowed   = reached(quarter_done, pair_quarter_mark);
      end else begin
        current_job       = CURRENT_HALF_JOB;
        current_candidate = pair_half_exists;
        current_allowed   = reached(half_done, pair_half_mark);
      end
    end else begin
      current_candidate = single_full_exists && (slot_count == 2'd2);
      current_allowed   = reached(full_done, single_full_mark);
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
      pair_quarter_mark   <= -6'sd2;
      pair_quarter_column <= '0;
      pair_quarter_row    <= '0;
      pair_quarter_mod4   <= '0;
      pair_quarter_exists <= 1'b1;
      pair_half_mark      <= -6'sd1;
      pair_half_column    <= '0;
      pair_half_row       <= '0;
      pair_half_mod3      <= '0;
      pair_half_exists    <= 1'b1;
      single_full_mark    <= -6'sd2;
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
            pair_quarter_mark  <= pair_quarter_mark + 6'd2;
            pair_quarter_mod4  <= pair_quarter_mod4 + 2'd2;
            if (pair_quarter_column == last_pair_column || pair_quarter_column == last_column) begin
              pair_quarter_column <= '0;
              pair_quarter_row    <= pair_quarter_row + 9'd1;
              pair_quarter_exists <= (pair_quarter_row != last_block_row);
            end else begin
              pair_quarter_column <= pair_quarter_column + 9'd2;
            end
          end
          CURRENT_HALF_JOB: begin
            pair_half_mark  <= pair_half_mark + 6'd2;
            pair_half_mod3  <= modulo3_increment(pair_half_mod3, 2'd2);
            if (pair_half_column == last_pair_column || pair_half_column == last_column) begin
              pair_half_column <= '0;
              pair_half_row    <= pair_half_row + 9'd1;
              pair_half_exists <= (pair_half_row != last_block_row);
            end else begin
              pair_half_column <= pair_half_column + 9'd2;
            end
          end
          default: begin
            single_full_mark  <= single_full_mark + 6'd1;
            single_full_mod3  <= modulo3_increment(single_full_mod3, 2'd1);
            if (single_full_column == last_column) begin
              single_full_column <= '0;
              single_full_row    <= single_full_row + 9'd1;
              single_full_exists <= (single_full_row != last_block_row);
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

  // Bank 7 words of the job and the 8-byte word of its first pixel in the
  // beat. A pair of blocks and a full block both start on a word.
  for (genvar entry = 0; entry < JOB_DEPTH; entry++) begin : g_current_entry
    logic       entry_clk;
    logic [1:0] job;
    logic [6:0] first;
    logic [6:0] second;
    logic [1:0] word;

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
          word   <= pair_quarter_column[2:1];
        end
        CURRENT_HALF_JOB: begin
          first  <= CURRENT_HALF + {2'd0, pair_half_mod3, 3'd0};
          second <= CURRENT_HALF + {2'd0, modulo3_increment(pair_half_mod3, 2'd1), 3'd0};
          word   <= {pair_half_column[1], 1'b0};
        end
        default: begin
          first  <= CURRENT_FULL + {single_full_mod3, 5'd0};
          second <= CURRENT_FULL + {single_full_mod3, 5'd1};
          word   <= {single_full_column[0], 1'b0};
        end
      endcase
    end

    assign current_entry_job[entry]    = job;
    assign current_entry_first[entry]  = first;
    assign current_entry_second[entry] = second;
    assign current_entry_word[entry]   = word;
  end

  // ==========================================================================
  // Request contexts
  // ==========================================================================

  // Each context walks the rows of one job. A row below the plane repeats
  // the last row and a row above it repeats the first, so the step to the
  // next row is the stride or zero, and it is registered ahead.
  logic [1:0]         strip_state;
  address_t           strip_address;
  logic signed [14:0] strip_y;
  logic               strip_steps;
  logic [4:0]         strip_rows;
  logic [6:0]         strip_column;

  logic [1:0]         window_state;
  address_t           window_address;
  address_t           window_cross_address;
  logic signed [14:0] window_y;
  logic [10:0]        window_step;
  logic [4:0]         window_rows;
  logic               window_full;
  logic               window_two;
  logic               window_second;
  logic [6:0]         window_column;

  logic [1:0]         current_state;
  address_t           current_address;
  logic signed [14:0] current_y;
  logic [10:0]        current_step;
  logic [4:0]         current_rows;
  logic [4:0]         current_row;
  logic [1:0]         current_type;
  logic [6:0]         current_column;

  logic               window_start;

  assign window_start  = (window_state == CONTEXT_IDLE) && (window_write_pointer != window_request_pointer);
  assign strip_start   = (strip_state == CONTEXT_IDLE) && strip_sequence_active && strip_allowed && !strip_queue_full;
  // A current job starts one cycle after its checks pass, so the checks
  // do not reach the sequence counters in the same cycle.
  assign current_ready_to_start = (current_state == CONTEXT_IDLE) && !current_start && current_candidate &&
                                  current_allowed && !current_queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      current_start <= 1'b0;
    end else begin
      current_start <= current_ready_to_start;
    end
  end

  // Plane of each context
  logic [10:0] window_stride;
  logic [12:0] window_last_row;
  logic [12:0] window_step_limit;
  logic [10:0] current_stride;
  logic [12:0] current_last_row;
  logic [12:0] current_step_limit;
  logic [26:0] current_base;

  assign window_stride      = window_full ? stride[FULL] : stride[HALF];
  assign window_last_row    = window_full ? last_row[FULL] : last_row[HALF];
  assign window_step_limit  = window_full ? step_limit[FULL] : step_limit[HALF];

  always_comb begin
    case (current_type)
      CURRENT_QUARTER_JOB: begin
        current_stride     = stride[QUARTER];
        current_last_row   = last_row[QUARTER];
        current_step_limit = step_limit[QUARTER];
        current_base       = job_cur_quarter_base;
      end
      CURRENT_HALF_JOB: begin
        current_stride     = stride[HALF];
        current_last_row   = last_row[HALF];
        current_step_limit = step_limit[HALF];
        current_base       = job_cur_half_base;
      end
      default: begin
        current_stride     = stride[FULL];
        current_last_row   = last_row[FULL];
        current_step_limit = step_limit[FULL];
        current_base       = job_cur_full_base;
      end
    endcase
  end

  // Step flag of the row after the present one
  function automatic logic next_steps(input logic signed [14:0] row, input logic [12:0] limit);
    return (row >= -15'sd1) && (row < $signed({2'b00, limit}));
  endfunction

  // ==========================================================================
  // Row address multiplier
  // ==========================================================================

  // The operands take the first row clamped to the plane, the plane base
  // and the start column. row x stride follows in carry-save form beside
  // the column added to the base's low ten bits, and the context then adds
  // the base.
  logic        multiply_valid;
  logic [1:0]  multiply_stream;
  logic [12:0] multiply_row;
  logic [10:0] multiply_stride;
  logic [16:0] multiply_base;
  logic [9:0]  multiply_base_low;
  logic [6:0]  multiply_column;
  logic        product_valid;
  logic [1:0]  product_stream;
  logic [23:0] product_sum;
  logic [23:0] product_carry;
  logic [16:0] product_base;
  logic [10:0] product_base_low;
  logic        multiply_free;
  logic        multiply_window;
  logic        multiply_current;
  logic        multiply_strip;
  logic        multiply_clk;
  logic        product_clk;
  address_t    row_address;

  assign multiply_free    = ~multiply_valid & ~product_valid;
  assign multiply_window  = multiply_free && (window_state == CONTEXT_MULTIPLY);
  assign multiply_current = multiply_free && !multiply_window && (current_state == CONTEXT_MULTIPLY);
  assign multiply_strip   = multiply_free && !multiply_window && !multiply_current && (strip_state == CONTEXT_MULTIPLY);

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
    logic [12:0] row;
    logic [26:0] base;
    logic [6:0]  column;
    if (multiply_window) begin
      multiply_stream <= STREAM_WINDOW;
      multiply_stride <= window_stride;
      row             = clamp_row(window_y, window_last_row);
      base            = window_full ? job_ref_full_base : job_ref_half_base;
      column          = window_column;
    end else if (multiply_current) begin
      multiply_stream <= STREAM_CURRENT;
      multiply_stride <= current_stride;
      row             = clamp_row(current_y, current_last_row);
      base            = current_base;
      column          = current_column;
    end else begin
      multiply_stream <= STREAM_STRIP;
      multiply_stride <= stride[QUARTER];
      row             = clamp_row(strip_y, last_row[QUARTER]);
      base            = job_ref_quarter_base;
      column          = strip_column;
    end
    multiply_row      <= row;
    multiply_base     <= base[26:10];
    multiply_base_low <= base[9:0];
    multiply_column   <= column;
  end

  asw_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Thirteen partial products reduced to two in five carry-save levels
  always_ff @(posedge product_clk) begin
    logic [23:0] operand [13];
    int          count;
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      operand[bit_index] = multiply_row[bit_index] ? (24'(multiply_stride) << bit_index) : 24'd0;
    end
    count = 13;
    for (int level = 0; level < 5; level++) begin
      int next;
      next = 0;
      for (int group = 0; group < 4; group++) begin
        if (group < count / 3) begin
          logic [23:0] a;
          logic [23:0] b;
          logic [23:0] c;
          a = operand[3*group];
          b = operand[3*group + 1];
          c = operand[3*group + 2];
          operand[next]     = a ^ b ^ c;
          operand[next + 1] = {(a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]), 1'b0};
          next = next + 2;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (rest < count % 3) begin
          operand[next] = operand[3*(count/3) + rest];
          next = next + 1;
        end
      end
      count = next;
    end
    product_stream   <= multiply_stream;
    product_sum      <= operand[0];
    product_carry    <= operand[1];
    product_base     <= multiply_base;
    product_base_low <= 11'(multiply_base_low) + 11'(multiply_column);
  end

  // base + product in the split form: one carry-save layer, then the three
  // parts add in parallel and their carries stay pending.
  always_comb begin
    logic [26:0] base;
    logic [26:0] sum;
    logic [26:0] carry;
    logic [10:0] low_sum;
    logic [10:0] middle_sum;
    base  = {product_base, product_base_low[9:0]};
    sum   = base ^ 27'(product_sum) ^ 27'(product_carry);
    carry = {(base[25:0] & 26'(product_sum)) | (base[25:0] & 26'(product_carry)) |
             (26'(product_sum) & 26'(product_carry)), 1'b0};
    low_sum            = 11'(sum[9:0]) + 11'(carry[9:0]);
    middle_sum         = 11'(sum[19:10]) + 11'(carry[19:10]) + 11'(product_base_low[10]);
    row_address.low    = low_sum[9:0];
    row_address.lower  = low_sum[10];
    row_address.middle = middle_sum[9:0];
    row_address.upper  = middle_sum[10];
    row_address.top    = sum[26:20] + carry[26:20];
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
  logic [TAG_BITS-1:0]   tag_read_next;
  logic [1:0]            tag_head;
  logic                  read_current_valid;

  // A row that crosses a 4 KB boundary goes out as two single beats, the
  // second from an address of its own.
  assign window_cross        = window_two && (window_address.low[6:0] == 7'h7F);
  assign window_burst_length = (window_two && !window_cross) ? 4'd1 : 4'd0;
  assign window_row_end      = !window_cross || window_second;

  // Bank 7 takes one word a cycle and a current beat brings two, so the
  // credit replays the queue as if every issued beat arrived back to back.
  // Reference beats drain it. With no current beat in flight
  // (current_settled) the queue itself is the bound. A beat of two words
  // fits when the credit is at most one below the queue size.
  assign current_words = !((current_type == CURRENT_QUARTER_JOB) && !current_row[0]);
  assign credit_base   = current_settled ? queue_count : credit;
  assign credit_after  = credit_base + (current_words ? COUNT_BITS'(2) : '0) - ((credit_base != '0) ? COUNT_BITS'(1) : '0);
  assign current_ready = (current_state == CONTEXT_RUN) && (!current_words || (credit_base <= COUNT_BITS'(QUEUE_WORDS - 1)));

  // The full window is the longest dependency of a slot, so it goes first.
  // Half window bursts alternate with current ones. Above 16 elements every
  // window burst goes first, because the shorter slot leaves the full window
  // no cycle to spare, and the deeper queue takes the current beats between
  // windows. A frame without blocks reads nothing, and the reads close once
  // the full phase of the last block has started, so that no request of a
  // sequence that runs past the frame (an odd block count) outlives the job.
  logic reads_closed;
  logic reads_close;

  // Above 16 elements that phase can start before the later rows of its
  // window are requested, so the reads close only once the window context
  // has no row left to request.
  if (FULL_BY_ROW) begin : g_close_by_row
    logic final_started;

    always_ff @(posedge clk) begin
      if (!rst_n || job_flush || motion_start) begin
        final_started <= 1'b0;
      end else if (final_phase_started) begin
        final_started <= 1'b1;
      end
    end

    assign reads_close = (final_started || final_phase_started) &&
                         (window_state == CONTEXT_IDLE) && !window_start;
  end else begin : g_close_on_start
    assign reads_close = final_phase_started;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      reads_closed <= 1'b0;
    end else if (motion_start) begin
      reads_closed <= (job_frame_width[12:4] == 9'd0) || (job_frame_height == 13'd0);
    end else if (reads_close) begin
      reads_closed <= 1'b1;
    end
  end

  always_comb begin
    request_load  = !fetch_rd_req_valid || fetch_rd_req_ready;
    grant_window  = 1'b0;
    grant_strip   = 1'b0;
    grant_current = 1'b0;
    if (request_load && !reads_closed && (tag_count < (TAG_BITS+1)'(TAG_DEPTH - 1))) begin
      if (window_state == CONTEXT_RUN && (WINDOW_FIRST || window_full || window_second ||
                                          !(prefer_current && current_ready))) begin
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
      fetch_rd_req_addr <= address_value(window_second ? window_cross_address : window_address);
      fetch_rd_req_len  <= window_burst_length;
    end else if (grant_strip) begin
      fetch_rd_req_addr <= address_value(strip_address);
      fetch_rd_req_len  <= 4'd0;
    end else begin
      fetch_rd_req_addr <= address_value(current_address);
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
      current_outstanding <= current_outstanding + (grant_current ? 7'd1 : 7'd0) - (read_current_valid ? 7'd1 : 7'd0);
      current_settled     <= !grant_current && ((current_outstanding == 7'd0) ||
                                                (current_outstanding == 7'd1 && read_current_valid));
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

  // The streams of the two oldest bursts are kept in registers, so the last
  // beat of a burst only selects between registers. A tag pushed into a
  // FIFO too short to hold it yet is taken from the request register.
  logic [1:0] tag_next;

  assign tag_read_next = tag_read_pointer + TAG_BITS'(2);

  always_ff @(posedge clk) begin
    logic [1:0] later;
    later = tags[tag_read_next];
    if (tag_pop) begin
      tag_head <= (tag_count == (TAG_BITS+1)'(1)) ? request_stream : tag_next;
      if (tag_count == (TAG_BITS+1)'(2)) begin
        tag_next <= request_stream;
      end else begin
        tag_next <= later;
      end
    end else begin
      if (tag_count == '0) begin
        tag_head <= request_stream;
      end
      if (tag_count == (TAG_BITS+1)'(1)) begin
        tag_next <= request_stream;
      end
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
            logic signed [14:0] row;
            logic [6:0]         column;
            row             = $signed({4'd0, strip_row, 2'd0}) - 15'sd8;
            column          = (strip_beat > 6'(last_beat[QUARTER])) ? last_beat[QUARTER] : 7'(strip_beat);
            strip_state     <= CONTEXT_MULTIPLY;
            strip_y         <= row;
            strip_steps     <= row_steps(row, last_row[QUARTER]);
            strip_rows      <= 5'd19;
            strip_column    <= column;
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
            strip_y       <= strip_y + 15'sd1;
            strip_steps   <= next_steps(strip_y, step_limit[QUARTER]);
            strip_address <= address_step(strip_address, strip_steps ? stride[QUARTER] : 11'd0);
            strip_rows    <= strip_rows - 5'd1;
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
            logic               full;
            logic signed [14:0] row;
            logic [12:0]        last;
            full                   = window_entry_full[window_request_pointer[1:0]];
            row                    = window_entry_y[window_request_pointer[1:0]];
            last                   = full ? last_row[FULL] : last_row[HALF];
            window_state           <= CONTEXT_MULTIPLY;
            window_full            <= full;
            window_two             <= window_entry_two[window_request_pointer[1:0]];
            window_y               <= row;
            window_step            <= row_steps(row, last) ? (full ? stride[FULL] : stride[HALF]) : 11'd0;
            window_rows            <= full ? 5'd19 : 5'd11;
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
              window_second        <= 1'b1;
              window_cross_address <= address_step(window_address, 11'd1);
            end else begin
              window_second  <= 1'b0;
              window_y       <= window_y + 15'sd1;
              window_step    <= next_steps(window_y, window_step_limit) ? window_stride : 11'd0;
              window_address <= address_step(window_address, window_step);
              window_rows    <= window_rows - 5'd1;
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
                current_y         <= $signed({4'd0, pair_quarter_row, 2'd0});
                current_rows      <= 5'd3;
                current_column    <= {1'd0, pair_quarter_column[8:3]};
              end
              CURRENT_HALF_JOB: begin
                current_y         <= $signed({3'd0, pair_half_row, 3'd0});
                current_rows      <= 5'd7;
                current_column    <= pair_half_column[8:2];
              end
              default: begin
                current_y         <= $signed({2'd0, single_full_row, 4'd0});
                current_rows      <= 5'd15;
                current_column    <= single_full_column[7:1];
              end
            endcase
          end
        end
        CONTEXT_MULTIPLY: begin
          current_step <= row_steps(current_y, current_last_row) ? current_stride : 11'd0;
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
            current_y       <= current_y + 15'sd1;
            current_row     <= current_row + 5'd1;
            current_step    <= next_steps(current_y, current_step_limit) ? current_stride : 11'd0;
            current_address <= address_step(current_address, current_step);
            current_rows    <= current_rows - 5'd1;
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
  logic         response_current;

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
  logic [1:0]   head_current_word;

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
  assign head_current_word   = current_entry_word[current_read_pointer[1:0]];

  assign response_stream  = tag_head;
  assign response_strip   = fetch_rd_rsp_valid && (tag_count != '0) && (response_stream == STREAM_STRIP);
  assign response_window  = fetch_rd_rsp_valid && (tag_count != '0) && (response_stream == STREAM_WINDOW);
  assign response_current = fetch_rd_rsp_valid && (tag_count != '0) && (response_stream == STREAM_CURRENT);

  // Row positions inside the job at each stream head
  logic [4:0] strip_response_row;
  logic [2:0] strip_response_rotation;
  logic [4:0] window_response_row;
  logic [2:0] window_response_rotation;
  logic       window_response_second;
  logic [4:0] current_response_row;
  logic       strip_response_end;
  logic       window_response_write;
  logic       window_response_hold;
  logic       window_response_end;
  logic       current_response_end;
  logic       current_response_words;

  assign strip_response_end     = response_strip && (strip_response_row == 5'd19);
  assign window_response_write  = response_window && (!head_window_two || window_response_second);
  assign window_response_hold   = response_window && head_window_two && !window_response_second;
  assign window_response_end    = window_response_write &&
                                  (window_response_row == (head_window_full ? 5'd19 : 5'd11));
  assign current_response_end   = response_current &&
                                  (current_response_row == ((head_current_job == CURRENT_QUARTER_JOB) ? 5'd3 :
                                                            (head_current_job == CURRENT_HALF_JOB) ? 5'd7 : 5'd15));
  assign current_response_words = !((head_current_job == CURRENT_QUARTER_JOB) && !current_response_row[0]);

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
  // Read stage
  // ==========================================================================

  // Every beat is registered as it arrives, together with what the stream
  // heads say about it, and is aligned and written from these registers.
  logic         read_clk;
  logic         read_write;
  logic         read_hold;
  logic [255:0] read_data;
  logic [4:0]   read_shift;
  logic [4:0]   read_left;
  logic [5:0]   read_right;
  logic [4:0]   read_held;
  logic [1:0]   read_last_group;
  logic [6:0]   read_address;
  logic [2:0]   read_rotation;
  logic [6:0]   read_words;
  logic [1:0]   read_landed;
  logic         read_full;
  logic         read_push;
  logic         read_quarter;
  logic [6:0]   read_first_address;
  logic [6:0]   read_second_address;
  logic [1:0]   read_current_landed;

  asw_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (fetch_rd_rsp_valid),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      read_write         <= 1'b0;
      read_hold          <= 1'b0;
      read_current_valid <= 1'b0;
    end else begin
      read_write         <= response_strip | window_response_write;
      read_hold          <= window_response_hold;
      read_current_valid <= response_current;
    end
  end

  always_ff @(posedge read_clk) begin
    read_data <= fetch_rd_rsp_data;
    if (response_strip) begin
      read_shift      <= '0;
      read_left       <= '0;
      read_right      <= head_strip_right;
      read_held       <= '0;
      read_last_group <= last_group[QUARTER];
      read_address    <= STRIP_REGION + (head_strip_buffer ? STRIP_SIZE : 7'd0) + {2'd0, strip_response_row};
      read_rotation   <= modulo7({3'd0, head_strip_ring} + {3'd0, strip_response_rotation});
      read_words      <= {head_strip_first, 6'b001111};
      read_landed     <= strip_response_end ? LEVEL_QUARTER : LEVEL_NONE;
      read_full       <= 1'b0;
    end else if (response_window) begin
      read_shift      <= head_window_shift;
      read_left       <= head_window_left;
      read_right      <= {1'b0, head_window_right};
      read_held       <= head_window_two ? 5'd0 - head_window_shift : 5'd0;
      read_last_group <= head_window_full ? last_group[FULL] : last_group[HALF];
      read_address    <= (head_window_full ? (FULL_REGION + (head_window_parity ? FULL_SIZE : 7'd0))
                                           : (HALF_REGION + (head_window_parity ? HALF_SIZE : 7'd0))) +
                         {2'd0, window_response_row};
      read_rotation   <= window_response_rotation;
      read_words      <= head_window_full ? 7'b0000111 : 7'b0000011;
      read_landed     <= !window_response_end ? LEVEL_NONE : head_window_full ? LEVEL_FULL : LEVEL_HALF;
      read_full       <= head_window_full;
    end else begin
      read_shift      <= {head_current_word, 3'd0};
    end
    read_push           <= current_response_words;
    read_quarter        <= (head_current_job == CURRENT_QUARTER_JOB);
    read_current_landed <= current_response_end ? head_current_job : LEVEL_NONE;
    case (head_current_job)
      CURRENT_QUARTER_JOB: begin
        read_first_address  <= head_current_first + {6'd0, current_response_row[1]};
        read_second_address <= head_current_second + {6'd0, current_response_row[1]};
      end
      CURRENT_HALF_JOB: begin
        read_first_address  <= head_current_first + {2'd0, current_response_row};
        read_second_address <= head_current_second + {2'd0, current_response_row};
      end
      default: begin
        read_first_address  <= head_current_first + {1'd0, current_response_row, 1'b0};
        read_second_address <= head_current_second + {1'd0, current_response_row, 1'b0};
      end
    endcase
  end

  // ==========================================================================
  // Beat alignment
  // ==========================================================================

  // A window row is rotated so that its first pixel leads, and a current
  // beat so that its first block leads. The search reads no pixel past the
  // twentieth of a window row, so the rotation yields 20 bytes, and strip
  // beats, with a shift of zero, take the rest unrotated.
  localparam int ALIGNED_BYTES = 20;

  logic [8*ALIGNED_BYTES-1:0] aligned;
  logic [7:0]   first_pixel;
  logic [7:0]   last_pixel;
  logic [151:0] held_row;

  always_comb begin
    logic [255:0] stage;
    stage = read_data;
    for (int step = 4; step >= 0; step--) begin
      if (read_shift[step]) begin
        stage = 256'({stage, stage} >> (8 << step));
      end
    end
    aligned     = stage[8*ALIGNED_BYTES-1:0];
    first_pixel = read_data[7:0];
    last_pixel  = read_data[64*read_last_group + 56 +: 8];
  end

  // First beat of a row that spans two beats
  logic held_clk;

  asw_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (read_hold),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_row <= aligned[151:0];
  end

  // Logical words 0 to 3 of the row, and the strip's word 6, which repeats
  // the first pixel for the group left of the plane
  logic [63:0] logical_word [4];

  // Each byte takes one of four sources, selected from the registered
  // counts alone, so the selects settle while the rotation does.
  always_comb begin
    for (int position = 0; position < 32; position++) begin
      logic       take_first;
      logic       take_last;
      logic       take_held;
      logic       take_data;
      logic [7:0] data;
      logic [7:0] held;
      take_first = (position < ALIGNED_BYTES) && (position < read_left);
      take_last  = !take_first && (position >= read_right);
      take_held  = !take_first && !take_last && (position < HELD_BYTES) && (position < read_held);
      take_data  = !take_first && !take_last && !take_held;
      data       = (position < ALIGNED_BYTES) ? aligned[8*position +: 8] : read_data[8*position +: 8];
      held       = (position < HELD_BYTES) ? held_row[8*position +: 8] : 8'd0;
      logical_word[position/8][8*(position%8) +: 8] = ({8{take_data}} & data) | ({8{take_held}} & held) |
                                                      ({8{take_last}} & last_pixel) | ({8{take_first}} & first_pixel);
    end
  end

  // Bank b takes logical word (b - rotation) mod 7.
  logic [6:0]  bank_used;
  logic [63:0] bank_word [7];

  always_comb begin
    for (int bank = 0; bank < 7; bank++) begin
      logic [2:0] word;
      word            = modulo7(6'(bank + 7) - {3'd0, read_rotation});
      bank_used[bank] = read_words[word];
      bank_word[bank] = '0;
      for (int index = 0; index < 4; index++) begin
        bank_word[bank] = bank_word[bank] | ({64{word == 3'(index)}} & logical_word[index]);
      end
      bank_word[bank] = bank_word[bank] | ({64{word == 3'd6}} & {8{first_pixel}});
    end
  end

  // ==========================================================================
  // Current word queue
  // ==========================================================================

  // Each entry holds the two words of one beat, one for each block of a
  // pair or the two halves of a full block row. A quarter block word packs
  // two 4-pixel rows, so the word of an even row waits in current_held.
  localparam int ENTRIES    = QUEUE_WORDS / 2;
  localparam int ENTRY_BITS = $clog2(ENTRIES);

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
  logic [63:0]           current_first_word;
  logic [63:0]           current_second_word;
  logic [63:0]           push_first_data;
  logic [63:0]           push_second_data;
  logic                  current_held_clk;
  logic [63:0]           current_held;
  logic                  current_write;
  logic [1:0]            current_landed;

  assign queue_push          = read_current_valid & read_push;
  assign queue_pop           = (queue_count != '0);
  assign current_first_word  = aligned[63:0];
  assign current_second_word = aligned[127:64];
  assign push_first_data     = read_quarter ? {current_first_word[31:0], current_held[31:0]} : current_first_word;
  assign push_second_data    = read_quarter ? {current_first_word[63:32], current_held[63:32]} : current_second_word;

  asw_clock_gate u_current_held_gate (
    .clk         (clk),
    .enable      (read_current_valid & ~read_push),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (current_held_clk)
  );

  always_ff @(posedge current_held_clk) begin
    current_held <= current_first_word;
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
      first_address  <= read_first_address;
      second_address <= read_second_address;
      landed         <= read_current_landed;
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

  // The ports are registered so that the wires to the bank row start at a
  // register placed beside it. The landed counts move with the writes, so a
  // level is counted in the cycle that its last word reaches its bank.
  logic [7:0]   write_enable;
  logic [55:0]  write_address;
  logic [511:0] write_data;
  logic [1:0]   write_landed;
  logic [1:0]   write_current_landed;

  always_comb begin
    for (int bank = 0; bank < 7; bank++) begin
      write_data[64*bank +: 64]  = bank_word[bank];
      write_address[7*bank +: 7] = read_address;
    end
    write_data[448 +: 64]  = queue_read_second ? queue_second_data[queue_read_pointer]
                                               : queue_first_data[queue_read_pointer];
    write_address[49 +: 7] = queue_read_second ? queue_second_address[queue_read_pointer]
                                               : queue_first_address[queue_read_pointer];
    write_enable           = {current_write, {7{read_write}} & bank_used};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      bank_write_enable    <= '0;
      write_landed         <= LEVEL_NONE;
      write_current_landed <= LEVEL_NONE;
    end else begin
      bank_write_enable    <= write_enable;
      write_landed         <= read_write ? read_landed : LEVEL_NONE;
      write_current_landed <= current_landed;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_write_port
    logic port_clk;

    asw_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (write_enable[bank]),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      bank_write_data[64*bank +: 64]  <= write_data[64*bank +: 64];
      bank_write_address[7*bank +: 7] <= write_address[7*bank +: 7];
    end
  end

  // Landed levels
  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_start) begin
      strip_landed           <= '0;
      half_landed            <= '0;
      full_landed            <= '0;
      current_quarter_landed <= '0;
      current_half_landed    <= '0;
      current_full_landed    <= '0;
    end else begin
      if (write_landed == LEVEL_QUARTER) begin
        strip_landed <= strip_landed + 6'd1;
      end
      if (write_landed == LEVEL_HALF) begin
        half_landed <= half_landed + 6'd1;
      end
      if (write_landed == LEVEL_FULL) begin
        full_landed <= full_landed + 6'd1;
      end
      if (write_current_landed == CURRENT_QUARTER_JOB) begin
        current_quarter_landed <= current_quarter_landed + 6'd1;
      end
      if (write_current_landed == CURRENT_HALF_JOB) begin
        current_half_landed <= current_half_landed + 6'd1;
      end
      if (write_current_landed == CURRENT_FULL_JOB) begin
        current_full_landed <= current_full_landed + 6'd1;
      end
    end
  end

  // Landed rows of the next full window
  if (FULL_BY_ROW) begin : g_full_landed
    logic write_full_row;

    always_ff @(posedge clk) begin
      if (!rst_n || job_flush || motion_start) begin
        write_full_row <= 1'b0;
        full_rows      <= '0;
      end else begin
        write_full_row <= read_write & read_full;
        if (write_landed == LEVEL_FULL) begin
          full_rows <= '0;
        end else if (write_full_row) begin
          full_rows <= full_rows + 5'd1;
        end
      end
    end
  end else begin : g_full_unused
    assign full_rows = '0;
  end

endmodule
