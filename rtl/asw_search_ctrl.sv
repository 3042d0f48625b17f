// ============================================================================
// asw_search_ctrl.sv -- round scheduler and window bank read addresses
// ============================================================================

module asw_search_ctrl #(
  parameter int SAD_ELEMENTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        motion_start,
  input  logic        job_flush,
  input  logic [12:0] job_frame_width,
  input  logic [12:0] job_frame_height,
  input  logic        stall,

  // Phase sequence
  output logic [1:0]  upcoming_level,
  output logic        phase_ending,
  output logic        phase_started,
  output logic [1:0]  phase_started_level,
  output logic        reads_done,
  output logic [1:0]  reads_done_level,

  // Window bank reads
  output logic [7:0]  bank_read_enable,
  output logic [55:0] bank_read_address,

  // Round tag beside the bank read data
  output logic        data_valid,
  output logic [2:0]  data_rotation,
  output logic [1:0]  data_mode,
  output logic        data_column_phase,
  output logic        data_first,
  output logic        data_last,
  output logic [1:0]  data_level,
  output logic [5:0]  data_round,
  output logic        data_phase_first,
  output logic        data_phase_last,
  output logic        data_parity,
  output logic        data_final,

  // A frame without blocks ends at its start, and the full phase of the
  // last block needs no further read
  output logic        empty_frame,
  output logic        final_phase_started,

  // Full window rows that the next cycle of a full phase reads
  output logic        full_row_check,
  output logic [4:0]  full_rows_needed
);

  // ==========================================================================
  // Schedule constants
  // ==========================================================================

  localparam int GROUPS         = SAD_ELEMENTS / 5;
  localparam int SEGMENTS       = GROUPS + ((SAD_ELEMENTS % 5 > 0) ? 1 : 0);
  localparam int ROWS_PER_ROUND = (GROUPS < 3) ? GROUPS : 3;
  localparam int LEVEL_ROUNDS   = (5 + ROWS_PER_ROUND - 1) / ROWS_PER_ROUND;
  localparam int MAIN_COLUMNS   = (SAD_ELEMENTS < 17) ? SAD_ELEMENTS : 17;
  localparam int TAIL_ROUNDS    = (MAIN_COLUMNS == 17) ? 0 :
                                  (MAIN_COLUMNS == 16) ? (17 + SEGMENTS - 1) / SEGMENTS : 17;
  localparam int QUARTER_ROUNDS = 17 + TAIL_ROUNDS;

  localparam logic [1:0] LEVEL_NONE    = 2'd0;
  localparam logic [1:0] LEVEL_QUARTER = 2'd1;
  localparam logic [1:0] LEVEL_HALF    = 2'd2;
  localparam logic [1:0] LEVEL_FULL    = 2'd3;

  localparam logic [1:0] MODE_LEVEL  = 2'd0;
  localparam logic [1:0] MODE_MAIN   = 2'd1;
  localparam logic [1:0] MODE_WIDE   = 2'd2;
  localparam logic [1:0] MODE_COLUMN = 2'd3;
  localparam logic [1:0] TAIL_MODE   = (MAIN_COLUMNS == 16) ? MODE_COLUMN : MODE_WIDE;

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

  // Residue modulo 7. Folding octal digits works because 8 mod 7 is 1.
  function automatic logic [2:0] modulo7(input logic [6:0] value);
    logic [4:0] sum;
    sum = 5'(value[2:0]) + 5'(value[5:3]) + 5'(value[6]);
    sum = 5'(sum[2:0]) + 5'(sum[4:3]);
    return (sum >= 5'd7) ? 3'(sum - 5'd7) : sum[2:0];
  endfunction

  // ==========================================================================
  // Scheduler state
  // ==========================================================================

  logic       active;
  logic [1:0] level;
  logic       pending;
  logic [5:0] round;
  logic [4:0] cycle;
  logic [8:0] last_column;
  logic [8:0] last_row;

  // Block of the quarter phase and its window position
  logic [8:0] quarter_column;
  logic [8:0] quarter_row;
  logic [2:0] quarter_ring;
  logic [1:0] quarter_mod4;
  logic [1:0] quarter_mod3;
  logic       quarter_exists;
  logic       quarter_final;

  // First window row of the round and its bank rotation, and those of the
  // next round of the level
  logic [4:0] row_base;
  logic [2:0] rotation_base;
  logic [4:0] next_row_base;
  logic [2:0] next_rotation_base;

  // Blocks of the half and full phases
  logic       half_exists;
  logic       half_final;
  logic       half_parity;
  logic [1:0] half_mod3;
  logic       full_exists;
  logic       full_final;
  logic       full_parity;
  logic [1:0] full_mod3;

  // ==========================================================================
  // Phase sequence
  // ==========================================================================

  logic [4:0] round_cycles;
  logic [5:0] level_rounds;
  logic       last_cycle;
  logic       last_round;
  logic [1:0] slot_level;
  logic [1:0] next_slot_level;
  logic [1:0] following_level;
  logic       issue;

  logic       column_wrap;
  logic [8:0] next_column;
  logic [8:0] next_row;
  logic [2:0] next_ring;
  logic       next_exists;
  logic       next_final;

  always_comb begin
    case (level)
      LEVEL_QUARTER: round_cycles = 5'd1;
      LEVEL_HALF:    round_cycles = 5'd7;
      default:       round_cycles = 5'd31;
    endcase
    level_rounds = (level == LEVEL_QUARTER) ? 6'(QUARTER_ROUNDS - 1) : 6'(LEVEL_ROUNDS - 1);
    last_cycle   = (cycle == round_cycles);
    last_round   = (round == level_rounds);
  end

  // Next phase of the same slot
  always_comb begin
    slot_level = LEVEL_NONE;
    if (level == LEVEL_QUARTER) begin
      if (half_exists) begin
        slot_level = LEVEL_HALF;
      end else if (full_exists) begin
        slot_level = LEVEL_FULL;
      end
    end else if (level == LEVEL_HALF) begin
      if (full_exists) begin
        slot_level = LEVEL_FULL;
      end
    end
  end

  // Quarter block of the next slot
  always_comb begin
    column_wrap = (quarter_column == last_column);
    next_column = column_wrap ? 9'd0 : quarter_column + 9'd1;
    next_row    = column_wrap ? quarter_row + 9'd1 : quarter_row;
    if (column_wrap) begin
      next_ring = 3'd6;
    end else if (!next_column[0]) begin
      next_ring = (quarter_ring == 3'd6) ? 3'd0 : quarter_ring + 3'd1;
    end else begin
      next_ring = quarter_ring;
    end
    next_exists = quarter_exists & ~quarter_final;
    next_final  = (next_column == last_column) && (next_row == last_row);
  end

  // First phase of the next slot
  always_comb begin
    if (next_exists) begin
      next_slot_level = LEVEL_QUARTER;
    end else if (quarter_exists) begin
      next_slot_level = LEVEL_HALF;
    end else if (half_exists) begin
      next_slot_level = LEVEL_FULL;
    end else begin
      next_slot_level = LEVEL_NONE;
    end
    following_level = (slot_level != LEVEL_NONE) ? slot_level : next_slot_level;
  end

  // A width under 16 or a height of 0 leaves no block to search, and a
  // frame of one block is final from its start.
  logic frame_empty;
  logic frame_single;

  assign frame_empty  = (job_frame_width[12:4] == 9'd0) || (job_frame_height == 13'd0);
  assign frame_single = (job_frame_width[12:4] == 9'd1) && (job_frame_height <= 13'd16);

  // A frame of one block has no phase between a level and the next level of
  // the same block, whose window needs the winner still in the pipeline.
  // The search therefore lets the pipeline drain before each such level
  // and checks the level's data only at the end of the wait.
  logic       single_frame;
  logic       drain_start;
  logic       drain_hold;
  logic [5:0] drain_count;

  assign drain_start = single_frame & issue & last_cycle & last_round
                     & (slot_level == LEVEL_NONE) & (next_slot_level != LEVEL_NONE);

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      single_frame <= 1'b0;
      drain_hold   <= 1'b0;
      drain_count  <= '0;
    end else if (motion_start) begin
      single_frame <= frame_single;
      drain_hold   <= 1'b0;
      drain_count  <= '0;
    end else if (drain_start) begin
      drain_hold   <= 1'b1;
      drain_count  <= '1;
    end else if (drain_hold) begin
      drain_hold   <= (drain_count != 6'd1);
      drain_count  <= drain_count - 6'd1;
    end
  end

  assign issue          = active & ~stall & ~drain_hold;
  assign upcoming_level = !active ? LEVEL_NONE : pending ? level : single_frame ? LEVEL_NONE : following_level;
  assign phase_ending   = active & ((last_cycle & last_round & ~single_frame) | (drain_hold & (drain_count == 6'd1)));

  // ==========================================================================
  // Scheduler registers
  // ==========================================================================

  logic schedule_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_frame <= 1'b0;
    end else begin
      empty_frame <= motion_start & frame_empty;
    end
  end

  asw_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (motion_start | job_flush | issue),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    if (!rst_n || job_flush) begin
      active         <= 1'b0;
      level          <= LEVEL_NONE;
      pending        <= 1'b0;
      round          <= '0;
      cycle          <= '0;
      quarter_exists <= 1'b0;
      half_exists    <= 1'b0;
      full_exists    <= 1'b0;
    end else if (motion_start) begin
      active         <= ~frame_empty;
      level          <= frame_empty ? LEVEL_NONE : LEVEL_QUARTER;
      pending        <= ~frame_empty;
      round          <= '0;
      cycle          <= '0;
      row_base       <= '0;
      rotation_base  <= 3'd6;
      last_column    <= job_frame_width[12:4] - 9'd1;
      last_row       <= 9'((job_frame_height - 13'd1) >> 4);
      quarter_column <= '0;
      quarter_row    <= '0;
      quarter_ring   <= 3'd6;
      quarter_mod4   <= '0;
      quarter_mod3   <= '0;
      quarter_exists <= ~frame_empty;
      quarter_final  <= frame_single;
      half_exists    <= 1'b0;
      half_final     <= 1'b0;
      full_exists    <= 1'b0;
      full_final     <= 1'b0;
    end else begin
      pending <= 1'b0;

      if (!last_cycle) begin
        cycle <= cycle + 5'd1;
      end else begin
        cycle <= '0;
        if (!last_round) begin
          round         <= round + 6'd1;
          row_base      <= next_row_base;
          rotation_base <= next_rotation_base;
        end else begin
          round    <= '0;
          row_base <= '0;
          if (slot_level != LEVEL_NONE) begin
            level         <= slot_level;
            pending       <= 1'b1;
            rotation_base <= '0;
          end else begin
            rotation_base  <= next_exists ? next_ring : 3'd0;
            // Slot turn
            full_exists    <= half_exists;
            full_final     <= half_final;
            full_parity    <= half_parity;
            full_mod3      <= half_mod3;
            half_exists    <= quarter_exists;
            half_final     <= quarter_final;
            half_parity    <= quarter_mod4[0];
            half_mod3      <= quarter_mod3;
            quarter_column <= next_column;
            quarter_row    <= next_row;
            quarter_ring   <= next_ring;
            quarter_mod4   <= quarter_mod4 + 2'd1;
            quarter_mod3   <= (quarter_mod3 == 2'd2) ? 2'd0 : quarter_mod3 + 2'd1;
            quarter_exists <= next_exists;
            quarter_final  <= next_final;
            if (next_slot_level != LEVEL_NONE) begin
              level   <= next_slot_level;
              pending <= 1'b1;
            end else begin
              active <= 1'b0;
              level  <= LEVEL_NONE;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Round geometry
  // ==========================================================================

  // The first window row of a round and its bank rotation are kept in
  // registers and stepped from round to round, so the descriptor adds only
  // the offset of the cycle. The rotation is (ring + 3 row) mod 7 at the
  // quarter level, 2 row mod 7 at the half level and (2 row + cycle bit 0)
  // mod 7 at the full level.
  localparam int TAIL_STEP = (TAIL_MODE == MODE_COLUMN) ? SEGMENTS : 1;

  function automatic logic [2:0] add_modulo7(input logic [2:0] left, input logic [2:0] right);
    logic [3:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return (sum >= 4'd7) ? 3'(sum - 4'd7) : sum[2:0];
  endfunction

  logic [4:0] window_row;
  logic [2:0] rotation;
  logic [1:0] mode;
  logic [6:0] region;
  logic [6:0] current_address;
  logic       parity;
  logic       final_block;

  // Bases of the next round of the same level
  always_comb begin
    next_row_base      = row_base;
    next_rotation_base = rotation_base;
    case (level)
      LEVEL_QUARTER: begin
        if (round == 6'd16) begin
          next_row_base      = '0;
          next_rotation_base = quarter_ring;
        end else if (round < 6'd16) begin
          next_row_base      = row_base + 5'd1;
          next_rotation_base = add_modulo7(rotation_base, 3'd3);
        end else begin
          next_row_base      = row_base + 5'(TAIL_STEP);
          next_rotation_base = add_modulo7(rotation_base, 3'((3 * TAIL_STEP) % 7));
        end
      end
      default: begin
        next_row_base      = row_base + 5'(ROWS_PER_ROUND);
        next_rotation_base = add_modulo7(rotation_base, 3'((2 * ROWS_PER_ROUND) % 7));
      end
    endcase
  end

  always_comb begin
    mode            = MODE_LEVEL;
    window_row      = '0;
    rotation        = '0;
    region          = '0;
    current_address = '0;
    parity          = 1'b0;
    final_block     = 1'b0;
    case (level)
      LEVEL_QUARTER: begin
        if (round < 6'd17) begin
          mode = MODE_MAIN;
        end else begin
          mode = TAIL_MODE;
        end
        window_row      = row_base + {3'd0, cycle[0], 1'b0};
        rotation        = cycle[0] ? add_modulo7(rotation_base, 3'd6) : rotation_base;
        region          = STRIP_REGION + (quarter_row[0] ? STRIP_SIZE : 7'd0);
        current_address = CURRENT_QUARTER + {4'd0, quarter_mod4, cycle[0]};
        parity          = quarter_mod4[0];
      end
      LEVEL_HALF: begin
        window_row      = row_base + cycle;
        rotation        = add_modulo7(rotation_base, modulo7({1'b0, cycle, 1'b0}));
        region          = HALF_REGION + (half_parity ? HALF_SIZE : 7'd0);
        current_address = CURRENT_HALF + {2'd0, half_mod3, 3'd0} + {2'd0, cycle};
        parity          = half_parity;
      end
      LEVEL_FULL: begin
        window_row      = row_base + {1'b0, cycle[4:1]};
        rotation        = add_modulo7(rotation_base, modulo7({2'd0, cycle}));
        region          = FULL_REGION + (full_parity ? FULL_SIZE : 7'd0);
        current_address = CURRENT_FULL + {full_mod3, 5'd0} + {2'd0, cycle};
        parity          = full_parity;
        final_block     = full_final;
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Full window rows in use
  // ==========================================================================

  // Above 16 elements a full phase reads its window rows as they land, and
  // the fetch unit checks each cycle against the rows it reads, because the
  // window of a block has no cycle to spare between its half winner and its
  // full phase. Cycle c of a round reads rows row_base + c / 2 to
  // row_base + c / 2 + ROWS_PER_ROUND - 1.
  localparam bit FULL_BY_ROW = (SAD_ELEMENTS > 16);

  if (FULL_BY_ROW) begin : g_full_rows
    logic [4:0] next_cycle;
    logic [4:0] next_base;
    logic [5:0] rows;

    always_comb begin
      if (stall) begin
        next_cycle     = cycle;
        next_base      = row_base;
        full_row_check = active & (level == LEVEL_FULL) & ~pending & ~drain_hold;
      end else begin
        next_cycle     = last_cycle ? 5'd0 : cycle + 5'd1;
        next_base      = last_cycle ? next_row_base : row_base;
        full_row_check = active & (level == LEVEL_FULL) & ~(last_cycle & last_round) & ~drain_hold;
      end
      rows             = 6'(next_base) + 6'(next_cycle[4:1]) + 6'(ROWS_PER_ROUND);
      full_rows_needed = (rows > 6'(FULL_SIZE)) ? 5'(FULL_SIZE) : rows[4:0];
    end
  end else begin : g_full_phase
    assign full_row_check   = 1'b0;
    assign full_rows_needed = '0;
  end

  // ==========================================================================
  // Round descriptor stage
  // ==========================================================================

  logic       descriptor_clk;
  logic       descriptor_valid;
  logic [4:0] descriptor_row;
  logic [2:0] descriptor_rotation;
  logic [1:0] descriptor_mode;
  logic [6:0] descriptor_region;
  logic [6:0] descriptor_current;
  logic       descriptor_column_phase;
  logic       descriptor_first;
  logic       descriptor_last;
  logic [1:0] descriptor_level;
  logic [5:0] descriptor_round;
  logic       descriptor_phase_first;
  logic       descriptor_phase_last;
  logic       descriptor_parity;
  logic       descriptor_final;

  asw_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (issue | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor_row          <= window_row;
    descriptor_rotation     <= rotation;
    descriptor_mode         <= mode;
    descriptor_region       <= region;
    descriptor_current      <= current_address;
    descriptor_column_phase <= quarter_column[0];
    descriptor_first        <= (cycle == 5'd0);
    descriptor_last         <= last_cycle;
    descriptor_level        <= level;
    descriptor_round        <= round;
    descriptor_phase_first  <= (round == 6'd0);
    descriptor_phase_last   <= last_round;
    descriptor_parity       <= parity;
    descriptor_final        <= final_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      descriptor_valid <= 1'b0;
    end else if (!stall) begin
      descriptor_valid <= active & ~drain_hold;
    end
  end

  // Row offset and use of each reference bank
  logic [6:0] bank_used;
  logic [6:0] address [8];

  always_comb begin
    for (int bank = 0; bank < 7; bank++) begin
      logic [2:0] word;
      logic [2:0] offset;
      word   = modulo7(7'(bank + 7) - {4'd0, descriptor_rotation});
      offset = '0;
      case (descriptor_mode)
        MODE_LEVEL: begin
          bank_used[bank] = (word < 3'(2 * ROWS_PER_ROUND));
          offset          = {1'b0, word[2:1]};
        end
        MODE_MAIN, MODE_WIDE: begin
          bank_used[bank] = (word < 3'd6);
          offset          = (word >= 3'd3) ? 3'd1 : 3'd0;
        end
        default: begin
          // Rows r to r+4 sit at words 2, 5, 1, 4 and 0
          bank_used[bank] = (word != 3'd3) && (word != 3'd6);
          case (word)
            3'd2:    offset = 3'd0;
            3'd5:    offset = 3'd1;
            3'd1:    offset = 3'd2;
            3'd4:    offset = 3'd3;
            default: offset = 3'd4;
          endcase
        end
      endcase
      address[bank] = descriptor_region + {2'd0, descriptor_row} + {4'd0, offset};
    end
    address[7] = descriptor_current;
  end

  // ==========================================================================
  // Address stage
  // ==========================================================================

  logic       address_clk;
  logic       address_valid;
  logic [7:0] address_used;
  logic [6:0] address_bank [8];
  logic [2:0] address_rotation;
  logic [1:0] address_mode;
  logic       address_column_phase;
  logic       address_first;
  logic       address_last;
  logic [1:0] address_level;
  logic [5:0] address_round;
  logic       address_phase_first;
  logic       address_phase_last;
  logic       address_parity;
  logic       address_final;

  asw_clock_gate u_address_gate (
    .clk         (clk),
    .enable      ((descriptor_valid & ~stall) | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_used         <= {1'b1, bank_used};
    for (int bank = 0; bank < 8; bank++) begin
      address_bank[bank] <= address[bank];
    end
    address_rotation     <= descriptor_rotation;
    address_mode         <= descriptor_mode;
    address_column_phase <= descriptor_column_phase;
    address_first        <= descriptor_first;
    address_last         <= descriptor_last;
    address_level        <= descriptor_level;
    address_round        <= descriptor_round;
    address_phase_first  <= descriptor_phase_first;
    address_phase_last   <= descriptor_phase_last;
    address_parity       <= descriptor_parity;
    address_final        <= descriptor_final;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      address_valid <= 1'b0;
    end else if (!stall) begin
      address_valid <= descriptor_valid;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_read_address[7*bank +: 7] = address_bank[bank];
    end
  end

  // A stalled bank keeps its read enable low, so its output holds.
  assign bank_read_enable = {8{address_valid & ~stall}} & address_used;

  // ==========================================================================
  // Read stage tag
  // ==========================================================================

  logic read_clk;

  asw_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((address_valid & ~stall) | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    data_rotation     <= address_rotation;
    data_mode         <= address_mode;
    data_column_phase <= address_column_phase;
    data_first        <= address_first;
    data_last         <= address_last;
    data_level        <= address_level;
    data_round        <= address_round;
    data_phase_first  <= address_phase_first;
    data_phase_last   <= address_phase_last;
    data_parity       <= address_parity;
    data_final        <= address_final;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      data_valid <= 1'b0;
    end else if (!stall) begin
      data_valid <= address_valid;
    end
  end

  // ==========================================================================
  // Progress pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      phase_started       <= 1'b0;
      phase_started_level <= LEVEL_NONE;
      final_phase_started <= 1'b0;
      reads_done          <= 1'b0;
      reads_done_level    <= LEVEL_NONE;
    end else begin
      phase_started       <= issue & pending;
      phase_started_level <= level;
      final_phase_started <= issue & pending & (level == LEVEL_FULL) & full_final;
      reads_done          <= address_valid & ~stall & address_phase_last & address_last;
      reads_done_level    <= address_level;
    end
  end

endmodule
