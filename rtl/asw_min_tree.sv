// ============================================================================
// asw_min_tree.sv -- winner selection, candidate statistics and vectors
// ============================================================================

module asw_min_tree #(
  parameter int SAD_ELEMENTS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       motion_start,
  input  logic                       job_flush,
  input  logic                       stall,

  // Round closing in the accumulators next cycle
  input  logic                       key_valid,
  input  logic [1:0]                 key_level,
  input  logic [5:0]                 key_round,

  // Round results
  input  logic                       result_valid,
  input  logic [1:0]                 result_level,
  input  logic                       result_phase_first,
  input  logic                       result_phase_last,
  input  logic                       result_parity,
  input  logic                       result_final,
  input  logic [SAD_ELEMENTS*16-1:0] result_sad,

  // Level winners that centre the next windows
  output logic                       quarter_winner_valid,
  output logic signed [4:0]          quarter_winner_x,
  output logic signed [4:0]          quarter_winner_y,
  output logic                       half_winner_valid,
  output logic signed [5:0]          half_winner_x,
  output logic signed [5:0]          half_winner_y,

  // Vectors and statistics
  output logic                       vec_valid,
  output logic [63:0]                vec_data,
  input  logic                       empty_frame,
  output logic                       motion_done,
  output logic [31:0]                candidate_count,
  output logic [31:0]                candidate_signature
);

  // ==========================================================================
  // Schedule constants
  // ==========================================================================

  localparam int GROUPS         = SAD_ELEMENTS / 5;
  localparam int SEGMENTS       = GROUPS + ((SAD_ELEMENTS % 5 > 0) ? 1 : 0);
  localparam int ROWS_PER_ROUND = (GROUPS < 3) ? GROUPS : 3;
  localparam int MAIN_COLUMNS   = (SAD_ELEMENTS < 17) ? SAD_ELEMENTS : 17;

  // Tree nodes: quads of elements, then pairs, then the last two or three
  localparam int FIRST_NODES  = (SAD_ELEMENTS + 3) / 4;
  localparam int SECOND_NODES = (FIRST_NODES + 1) / 2;

  localparam logic [1:0] LEVEL_QUARTER = 2'd1;
  localparam logic [1:0] LEVEL_HALF    = 2'd2;
  localparam logic [1:0] LEVEL_FULL    = 2'd3;

  // Key {invalid, cost, |ox|+|oy|, oy+8, ox+8}: the lower key wins, and the
  // last two fields order candidates as the raster index does.
  typedef logic [31:0] key_t;

  typedef struct packed {
    logic              valid;
    logic signed [6:0] x;
    logic signed [6:0] y;
  } candidate_t;

  // Pairs of a quad in the order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic int pair_index(input int left, input int right);
    return left * (7 - left) / 2 + right - left - 1;
  endfunction

  // Offset of an element's candidate in a round
  function automatic candidate_t candidate(input logic [1:0] level, input logic [5:0] round, input int element);
    int         segment;
    int         offset;
    candidate_t result;
    segment = (element < 5 * GROUPS) ? element / 5 : GROUPS;
    offset  = element - 5 * segment;
    if (level == LEVEL_QUARTER) begin
      if (round < 6'd17) begin
        result.y     = 7'(round) - 7'sd8;
        result.x     = 7'(element - 8);
        result.valid = (element <= 16);
      end else if (MAIN_COLUMNS == 16) begin
        result.y     = 7'(round - 6'd17) * 7'(SEGMENTS) - 7'sd8 + 7'(segment);
        result.x     = 7'sd8;
        result.valid = (offset == 0) && (result.y <= 7'sd8);
      end else begin
        result.y     = 7'(round - 6'd17) - 7'sd8;
        result.x     = 7'(MAIN_COLUMNS + offset - 8);
        result.valid = (segment == 0) && (MAIN_COLUMNS + offset <= 16);
      end
    end else begin
      result.y     = 7'(round) * 7'(ROWS_PER_ROUND) - 7'sd2 + 7'(segment);
      result.x     = 7'(offset - 2);
      result.valid = (segment < ROWS_PER_ROUND) && (segment < GROUPS) && (result.y <= 7'sd2);
    end
    return result;
  endfunction

  function automatic logic [4:0] distance_of(input candidate_t value);
    return 5'((value.x < 0) ? -value.x : value.x) + 5'((value.y < 0) ? -value.y : value.y);
  endfunction

  function automatic logic [9:0] position_of(input candidate_t value);
    logic [6:0] shifted_x;
    logic [6:0] shifted_y;
    shifted_x = 7'(value.x + 7'sd8);
    shifted_y = 7'(value.y + 7'sd8);
    return {shifted_y[4:0], shifted_x[4:0]};
  endfunction

  // Round modes: half and full rounds, main quarter rounds, tail rounds
  localparam logic [1:0] MODE_LEVEL = 2'd0;
  localparam logic [1:0] MODE_MAIN  = 2'd1;
  localparam logic [1:0] MODE_TAIL  = 2'd2;

  // {|ox|+|oy|, oy+8, ox+8} of an element from its segment's row
  function automatic logic [14:0] element_order(input logic [1:0] mode, input logic [5*SEGMENTS-1:0] row_position,
                                                input logic [4*SEGMENTS-1:0] row_distance, input int element);
    int         segment;
    candidate_t value;
    logic [6:0] shifted_x;
    logic [3:0] column_distance;
    segment = (element < 5 * GROUPS) ? element / 5 : GROUPS;
    case (mode)
      MODE_MAIN: value = candidate(LEVEL_QUARTER, 6'd0, element);
      MODE_TAIL: value = candidate(LEVEL_QUARTER, 6'd17, element);
      default:   value = candidate(LEVEL_HALF, 6'd0, element);
    endcase
    shifted_x       = 7'(value.x + 7'sd8);
    column_distance = 4'((value.x < 0) ? -value.x : value.x);
    return {5'(column_distance) + 5'(row_distance[4*segment +: 4]), row_position[5*segment +: 5], shifted_x[4:0]};
  endfunction

  // Full keys, compared in 8-bit slices
  function automatic logic key_less(input key_t left, input key_t right);
    logic [3:0] less;
    logic [3:0] equal;
    for (int slice = 0; slice < 4; slice++) begin
      less[slice]  = left[8*slice +: 8] < right[8*slice +: 8];
      equal[slice] = left[8*slice +: 8] == right[8*slice +: 8];
    end
    return less[3] | (equal[3] & (less[2] | (equal[2] & (less[1] | (equal[1] & less[0])))));
  endfunction

  // Cost with a tie bit below it, in two slices
  function automatic logic cost_less(input logic [17:0] left, input logic [17:0] right);
    return (left[17:9] < right[17:9]) | ((left[17:9] == right[17:9]) & (left[8:0] < right[8:0]));
  endfunction

  function automatic key_t better(input key_t left, input key_t right);
    return key_less(right, left) ? right : left;
  endfunction

  // Position terms and count of a round, summed over its valid candidates
  function automatic logic [16:0] round_sum(input logic [1:0] level, input logic [5:0] round);
    logic [11:0] term;
    logic [4:0]  count;
    term  = '0;
    count = '0;
    if (level != 2'd0) begin
      for (int element = 0; element < SAD_ELEMENTS; element++) begin
        logic [14:0] value;
        value = candidate(level, round, element);
        if (value[14]) begin
          term  = term + {level, position_of(value)};
          count = count + 5'd1;
        end
      end
    end
    return {count, term};
  endfunction

  // Validity of each element and, for every pair in a quad, whether the
  // later element wins a tie
  localparam int LEAF_BITS = SAD_ELEMENTS + 6 * FIRST_NODES;

  function automatic logic [LEAF_BITS-1:0] leaf_entry(input logic [1:0] level, input logic [5:0] round);
    logic [LEAF_BITS-1:0] entry;
    entry = '0;
    for (int element = 0; element < SAD_ELEMENTS; element++) begin
      logic [14:0] value;
      value          = candidate(level, round, element);
      entry[element] = value[14];
    end
    for (int node = 0; node < FIRST_NODES; node++) begin
      for (int left = 0; left < 4; left++) begin
        for (int right = 0; right < 4; right++) begin
          if ((right > left) && (4 * node + right < SAD_ELEMENTS)) begin
            logic [14:0] first;
            logic [14:0] second;
            first  = candidate(level, round, 4 * node + left);
            second = candidate(level, round, 4 * node + right);
            entry[SAD_ELEMENTS + 6 * node + pair_index(left, right)] = {distance_of(second), position_of(second)} <
                                                                       {distance_of(first), position_of(first)};
          end
        end
      end
    end
    return entry;
  endfunction

  // Both tables by level and round, constant after synthesis
  logic [17*256-1:0]        round_sums;
  logic [LEAF_BITS*256-1:0] leaf_entries;

  for (genvar level = 0; level < 4; level++) begin : g_table_level
    for (genvar round = 0; round < 64; round++) begin : g_table_round
      assign round_sums[17*(64*level + round) +: 17]               = round_sum(2'(level), 6'(round));
      assign leaf_entries[LEAF_BITS*(64*level + round) +: LEAF_BITS] = leaf_entry(2'(level), 6'(round));
    end
  end

  // ==========================================================================
  // Candidate stage
  // ==========================================================================

  // Registered a cycle ahead of the results: validity, and for every pair
  // of elements in a quad which of the two wins when their costs are equal.
  logic                     key_clk;
  logic [5:0]               leaf_round;
  logic [1:0]               leaf_mode;
  logic [5*SEGMENTS-1:0]    leaf_row_position;
  logic [4*SEGMENTS-1:0]    leaf_row_distance;
  logic [SAD_ELEMENTS-1:0]  leaf_valid;
  logic [5:0]               leaf_prefer [FIRST_NODES];
  logic [6*FIRST_NODES-1:0] leaf_prefer_bits;

  asw_clock_gate u_key_gate (
    .clk         (clk),
    .enable      ((key_valid & ~stall) | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  // Rows are held per segment. The column offset of an element depends
  // only on the mode, a level round, a main quarter round or a tail round.
  always_ff @(posedge key_clk) begin
    leaf_round <= key_round;
    leaf_mode  <= (key_level != LEVEL_QUARTER) ? MODE_LEVEL : (key_round < 6'd17) ? MODE_MAIN : MODE_TAIL;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      candidate_t value;
      logic [9:0] position;
      value                      = candidate(key_level, key_round, 5 * segment);
      position                   = position_of(value);
      leaf_row_position[5*segment +: 5] <= position[9:5];
      leaf_row_distance[4*segment +: 4] <= 4'((value.y < 0) ? -value.y : value.y);
    end
    {leaf_prefer_bits, leaf_valid} <= leaf_entries[LEAF_BITS*{key_level, key_round} +: LEAF_BITS];
  end

  for (genvar node = 0; node < FIRST_NODES; node++) begin : g_prefer
    assign leaf_prefer[node] = leaf_prefer_bits[6*node +: 6];
  end

  // ==========================================================================
  // First stage, beside the elements
  // ==========================================================================

  // Each quad compares all six pairs at once, so its winner takes one
  // compare and a select.
  logic        first_clk;
  logic        first_valid;
  key_t        first_key  [FIRST_NODES];
  logic [1:0]  first_level;
  logic [5:0]  first_round;
  logic        first_phase_first;
  logic        first_phase_last;
  logic        first_parity;
  logic        first_final;

  asw_clock_gate u_first_gate (
    .clk         (clk),
    .enable      ((result_valid & ~stall) | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  for (genvar node = 0; node < FIRST_NODES; node++) begin : g_first
    localparam int MEMBERS = (SAD_ELEMENTS - 4 * node < 4) ? SAD_ELEMENTS - 4 * node : 4;

    logic [16:0] cost  [4];
    logic [14:0] order [4];
    logic [3:0]  winner;
    key_t        key;

    always_comb begin
      logic [3:0] beats [4];
      for (int member = 0; member < 4; member++) begin
        if (member < MEMBERS) begin
          cost[member]  = {~leaf_valid[4*node + member], result_sad[16*(4*node + member) +: 16]};
          order[member] = element_order(leaf_mode, leaf_row_position, leaf_row_distance, 4 * node + member);
        end else begin
          cost[member]  = '1;
          order[member] = '1;
        end
        beats[member] = '0;
      end

      // beats[left][right]: right wins against left. The tie bit sits below
      // the cost, so one compare settles both.
      for (int left = 0; left < 4; left++) begin
        for (int right = 0; right < 4; right++) begin
          if (right > left) begin
            beats[left][right] = cost_less({cost[right], 1'b0}, {cost[left], leaf_prefer[node][pair_index(left, right)]});
          end
        end
      end
      for (int member = 0; member < 4; member++) begin
        winner[member] = 1'b1;
        for (int other = 0; other < 4; other++) begin
          if (other < member) begin
            winner[member] = winner[member] & beats[other][member];
          end else if (other > member) begin
            winner[member] = winner[member] & ~beats[member][other];
          end
        end
      end

      key = '0;
      for (int member = 0; member < 4; member++) begin
        key = key | ({32{winner[member]}} & {cost[member], order[member]});
      end
    end

    always_ff @(posedge first_clk) begin
      first_key[node] <= key;
    end
  end

  always_ff @(posedge first_clk) begin
    first_level       <= result_level;
    first_round       <= leaf_round;
    first_phase_first <= result_phase_first;
    first_phase_last  <= result_phase_last;
    first_parity      <= result_parity;
    first_final       <= result_final;
  end

  // ==========================================================================
  // Second stage
  // ==========================================================================

  logic        second_clk;
  logic        second_valid;
  key_t        second_key  [SECOND_NODES];
  logic [1:0]  second_level;
  logic [5:0]  second_round;
  logic        second_phase_first;
  logic        second_phase_last;
  logic        second_parity;
  logic        second_final;

  asw_clock_gate u_second_gate (
    .clk         (clk),
    .enable      ((first_valid & ~stall) | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    for (int node = 0; node < SECOND_NODES; node++) begin
      if (2 * node + 1 < FIRST_NODES) begin
        second_key[node] <= better(first_key[2*node], first_key[2*node + 1]);
      end else begin
        second_key[node] <= first_key[2*node];
      end
    end
    second_level       <= first_level;
    second_round       <= first_round;
    second_phase_first <= first_phase_first;
    second_phase_last  <= first_phase_last;
    second_parity      <= first_parity;
    second_final       <= first_final;
  end

  // ==========================================================================
  // Third stage
  // ==========================================================================

  logic        third_clk;
  logic        third_valid;
  key_t        third_key;
  logic [1:0]  third_level;
  logic        third_phase_first;
  logic        third_phase_last;
  logic        third_parity;
  logic        third_final;

  asw_clock_gate u_third_gate (
    .clk         (clk),
    .enable      ((second_valid & ~stall) | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  // Up to three keys meet here, all pairs compared at once.
  if (SECOND_NODES == 3) begin : g_third_of_three
    always_ff @(posedge third_clk) begin
      logic second_beats_first;
      logic third_beats_first;
      logic third_beats_second;
      second_beats_first = key_less(second_key[1], second_key[0]);
      third_beats_first  = key_less(second_key[2], second_key[0]);
      third_beats_second = key_less(second_key[2], second_key[1]);
      if (third_beats_first && third_beats_second) begin
        third_key <= second_key[2];
      end else if (second_beats_first) begin
        third_key <= second_key[1];
      end else begin
        third_key <= second_key[0];
      end
    end
  end else if (SECOND_NODES == 2) begin : g_third_of_two
    always_ff @(posedge third_clk) begin
      third_key <= better(second_key[0], second_key[1]);
    end
  end else begin : g_third_of_one
    always_ff @(posedge third_clk) begin
      third_key <= second_key[0];
    end
  end

  always_ff @(posedge third_clk) begin
    third_level       <= second_level;
    third_phase_first <= second_phase_first;
    third_phase_last  <= second_phase_last;
    third_parity      <= second_parity;
    third_final       <= second_final;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      third_valid  <= 1'b0;
    end else if (!stall) begin
      first_valid  <= result_valid;
      second_valid <= first_valid;
      third_valid  <= second_valid;
    end
  end

  // ==========================================================================
  // Running best
  // ==========================================================================

  logic  best_clk;
  key_t  best_key;
  key_t  round_best;
  logic  winner_load;

  assign round_best  = third_phase_first ? third_key : better(best_key, third_key);
  assign winner_load = third_valid & ~stall & third_phase_last;

  asw_clock_gate u_best_gate (
    .clk         (clk),
    .enable      ((third_valid & ~stall) | motion_start | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_key <= round_best;
  end

  // ==========================================================================
  // SAD sums of a round
  // ==========================================================================

  // The low and high bytes of the valid SADs are summed apart, two values
  // to an adder and one adder level to a stage, so no carry chain is longer
  // than thirteen bits. Levels up to the third move with the key stages and
  // later ones follow the running best.
  localparam int PAIRS = (SAD_ELEMENTS + 1) / 2;

  function automatic int sum_count(input int level);
    int count;
    count = PAIRS;
    for (int step = 0; step < level; step++) begin
      count = (count + 1) / 2;
    end
    return count;
  endfunction

  function automatic int sum_levels();
    int level;
    level = 0;
    while (sum_count(level) > 1) begin
      level = level + 1;
    end
    return level;
  endfunction

  localparam int LAST_LEVEL = sum_levels();

  logic [LAST_LEVEL+1:0] sum_valid;

  // A level counts as valid while it holds a round that the running best
  // has taken.
  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= {sum_valid[LAST_LEVEL:3], third_valid & ~stall, 3'b000};
    end
  end

  // Level 0 holds the pairs of elements. The round's position terms and
  // count join at level 2, beside the third stage.
  for (genvar level = 0; level <= LAST_LEVEL; level++) begin : g_sum_level
    localparam int COUNT = sum_count(level);

    logic                level_clk;
    logic [13*COUNT-1:0] low;
    logic [13*COUNT-1:0] high;
    logic [16:0]         terms;

    if (level == 0) begin : g_first
      assign level_clk = first_clk;
    end else if (level == 1) begin : g_second
      assign level_clk = second_clk;
    end else if (level == 2) begin : g_third
      assign level_clk = third_clk;
    end else if (level == 3) begin : g_best
      assign level_clk = best_clk;
    end else begin : g_later
      asw_clock_gate u_level_gate (
        .clk         (clk),
        .enable      (sum_valid[level-1] | job_flush),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .gated_clk   (level_clk)
      );
    end

    if (level == 0) begin : g_pairs
      always_ff @(posedge level_clk) begin
        for (int pair = 0; pair < PAIRS; pair++) begin
          logic [7:0] low_byte  [2];
          logic [7:0] high_byte [2];
          for (int side = 0; side < 2; side++) begin
            if ((2 * pair + side < SAD_ELEMENTS) && leaf_valid[2*pair + side]) begin
              low_byte[side]  = result_sad[16*(2*pair + side) +: 8];
              high_byte[side] = result_sad[16*(2*pair + side) + 8 +: 8];
            end else begin
              low_byte[side]  = '0;
              high_byte[side] = '0;
            end
          end
          low[13*pair +: 13]  <= 13'(low_byte[0]) + 13'(low_byte[1]);
          high[13*pair +: 13] <= 13'(high_byte[0]) + 13'(high_byte[1]);
        end
      end
      assign terms = '0;
    end else begin : g_nodes
      localparam int BELOW = sum_count(level - 1);

      always_ff @(posedge level_clk) begin
        for (int node = 0; node < COUNT; node++) begin
          if (2 * node + 1 < BELOW) begin
            low[13*node +: 13]  <= g_sum_level[level-1].low[13*(2*node) +: 13] +
                                   g_sum_level[level-1].low[13*(2*node + 1) +: 13];
            high[13*node +: 13] <= g_sum_level[level-1].high[13*(2*node) +: 13] +
                                   g_sum_level[level-1].high[13*(2*node + 1) +: 13];
          end else begin
            low[13*node +: 13]  <= g_sum_level[level-1].low[13*(2*node) +: 13];
            high[13*node +: 13] <= g_sum_level[level-1].high[13*(2*node) +: 13];
          end
        end
      end

      if (level == 1) begin : g_no_terms
        assign terms = '0;
      end else if (level == 2) begin : g_round_terms
        always_ff @(posedge level_clk) begin
          terms <= round_sums[17*{second_level, second_round} +: 17];
        end
      end else begin : g_carried_terms
        always_ff @(posedge level_clk) begin
          terms <= g_sum_level[level-1].terms;
        end
      end
    end
  end

  // Both byte sums joined, one stage after the last level
  logic        join_clk;
  logic [19:0] join_sad;
  logic [16:0] join_terms;

  asw_clock_gate u_join_gate (
    .clk         (clk),
    .enable      (sum_valid[LAST_LEVEL] | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (join_clk)
  );

  always_ff @(posedge join_clk) begin
    join_sad[7:0]  <= g_sum_level[LAST_LEVEL].low[7:0];
    join_sad[19:8] <= 12'(g_sum_level[LAST_LEVEL].low[12:8]) + 12'(g_sum_level[LAST_LEVEL].high[12:0]);
    join_terms     <= g_sum_level[LAST_LEVEL].terms;
  end

  // ==========================================================================
  // Candidate count and signature
  // ==========================================================================

  // The counters add in parts of at most twelve bits, and the carry out of
  // a part enters the next part one cycle later. Carries still pending keep
  // the counters clocked, and motion_done waits until they have settled.
  // The register file reads copies that load only settled totals, so a read
  // never sees a part that has wrapped before its carry has been added.
  logic        statistics_clk;
  logic        statistics_pending;
  logic        statistics_busy;
  logic        statistics_settle;
  logic [31:0] count_total;
  logic [31:0] signature_total;
  logic [10:0] signature_low;
  logic [10:0] signature_middle;
  logic [11:0] signature_high;
  logic [12:0] count_low;
  logic [19:0] count_high;
  logic        signature_low_carry;
  logic        signature_middle_carry;
  logic        count_carry;
  logic        addend_valid;
  logic [19:0] addend_sad;
  logic [11:0] addend_term;
  logic [4:0]  addend_count;

  assign addend_valid = sum_valid[LAST_LEVEL+1];
  assign addend_sad   = addend_valid ? join_sad : '0;
  assign addend_term  = addend_valid ? join_terms[11:0] : '0;
  assign addend_count = addend_valid ? join_terms[16:12] : '0;

  assign signature_low    = 11'(signature_total[9:0]) + 11'(addend_sad[9:0]);
  assign signature_middle = 11'(signature_total[19:10]) + 11'(addend_sad[19:10]) + 11'(signature_low_carry);
  assign signature_high   = signature_total[31:20] + addend_term + 12'(signature_middle_carry);
  assign count_low        = 13'(count_total[11:0]) + 13'(addend_count);
  assign count_high       = count_total[31:12] + 20'(count_carry);

  assign statistics_pending = signature_low_carry | signature_middle_carry | count_carry;
  assign statistics_busy    = statistics_pending | (|sum_valid);
  assign statistics_settle  = ~(signature_low[10] | signature_middle[10] | count_low[12]);

  asw_clock_gate u_statistics_gate (
    .clk         (clk),
    .enable      (addend_valid | statistics_pending | motion_start),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (statistics_clk)
  );

  // A stop leaves the totals of the job that it ends
  always_ff @(posedge statistics_clk) begin
    if (!rst_n || motion_start) begin
      count_total            <= '0;
      signature_total        <= '0;
      signature_low_carry    <= 1'b0;
      signature_middle_carry <= 1'b0;
      count_carry            <= 1'b0;
    end else begin
      count_total            <= {count_high, count_low[11:0]};
      signature_total        <= {signature_high, signature_middle[9:0], signature_low[9:0]};
      signature_low_carry    <= signature_low[10];
      signature_middle_carry <= signature_middle[10];
      count_carry            <= count_low[12];
    end
  end

  // Readable copies
  logic copy_clk;

  asw_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (motion_start | ((addend_valid | statistics_pending) & statistics_settle)),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n || motion_start) begin
      candidate_count     <= '0;
      candidate_signature <= '0;
    end else begin
      candidate_count     <= {count_high, count_low[11:0]};
      candidate_signature <= {signature_high, signature_middle[9:0], signature_low[9:0]};
    end
  end

  // ==========================================================================
  // Level winners
  // ==========================================================================

  logic        winner_valid;
  logic [1:0]  winner_level;
  logic [15:0] winner_cost;
  logic [9:0]  winner_position;
  logic        winner_parity;
  logic        winner_final;

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= winner_load;
    end
  end

  always_ff @(posedge best_clk) begin
    if (winner_load) begin
      winner_level    <= third_level;
      winner_cost     <= round_best[30:15];
      winner_position <= round_best[9:0];
      winner_parity   <= third_parity;
      winner_final    <= third_final;
    end
  end

  logic signed [5:0] winner_x;
  logic signed [5:0] winner_y;

  assign winner_x = $signed({1'b0, winner_position[4:0]}) - 6'sd8;
  assign winner_y = $signed({1'b0, winner_position[9:5]}) - 6'sd8;

  // Quarter and half winners of the two blocks in flight
  logic signed [4:0] quarter_store_x [2];
  logic signed [4:0] quarter_store_y [2];
  logic signed [5:0] half_store_x    [2];
  logic signed [5:0] half_store_y    [2];
  logic signed [5:0] half_x;
  logic signed [5:0] half_y;
  logic signed [6:0] full_x;
  logic signed [6:0] full_y;
  logic              store_clk;
  logic              final_vector;

  assign half_x = 6'(2 * quarter_store_x[winner_parity]) + winner_x;
  assign half_y = 6'(2 * quarter_store_y[winner_parity]) + winner_y;
  assign full_x = 7'(2 * half_store_x[winner_parity]) + 7'(winner_x);
  assign full_y = 7'(2 * half_store_y[winner_parity]) + 7'(winner_y);

  asw_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (winner_valid | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (winner_level == LEVEL_QUARTER) begin
      quarter_store_x[winner_parity] <= 5'(winner_x);
      quarter_store_y[winner_parity] <= 5'(winner_y);
    end
    if (winner_level == LEVEL_HALF) begin
      half_store_x[winner_parity] <= half_x;
      half_store_y[winner_parity] <= half_y;
    end
    quarter_winner_x <= 5'(winner_x);
    quarter_winner_y <= 5'(winner_y);
    half_winner_x    <= half_x;
    half_winner_y    <= half_y;
    vec_data[15:0]   <= 16'(-4 * full_x);
    vec_data[31:16]  <= 16'(-4 * full_y);
    vec_data[47:32]  <= winner_cost;
    vec_data[63:48]  <= '0;
  end

  // The job is done once the last vector has left and the statistics have
  // settled.
  logic final_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush || motion_done) begin
      final_seen <= 1'b0;
    end else if ((vec_valid && final_vector) || empty_frame) begin
      final_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      quarter_winner_valid <= 1'b0;
      half_winner_valid    <= 1'b0;
      vec_valid            <= 1'b0;
      motion_done          <= 1'b0;
    end else begin
      quarter_winner_valid <= winner_valid && (winner_level == LEVEL_QUARTER);
      half_winner_valid    <= winner_valid && (winner_level == LEVEL_HALF);
      vec_valid            <= winner_valid && (winner_level == LEVEL_FULL);
      motion_done          <= final_seen & ~statistics_busy & ~motion_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      final_vector <= 1'b0;
    end else if (winner_valid) begin
      final_vector <= (winner_level == LEVEL_FULL) && winner_final;
    end
  end

endmodule
