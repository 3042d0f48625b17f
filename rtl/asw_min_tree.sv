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

  localparam int FIRST_NODES  = (SAD_ELEMENTS + 3) / 4;
  localparam int SECOND_NODES = (FIRST_NODES + 1) / 2;

  localparam logic [1:0] LEVEL_QUARTER = 2'd1;
  localparam logic [1:0] LEVEL_HALF    = 2'd2;
  localparam logic [1:0] LEVEL_FULL    = 2'd3;

  // Key {invalid, cost, |ox|+|oy|, oy+8, ox+8}: the lower key wins, and the
  // last two fields order candidates as the raster index does.
  typedef logic [31:0] key_t;

  function automatic key_t better(input key_t left, input key_t right);
    return (right < left) ? right : left;
  endfunction

  // ==========================================================================
  // Candidate keys
  // ==========================================================================

  logic        key_clk;
  logic        leaf_tie      [(SAD_ELEMENTS + 1) / 2];
  logic        leaf_valid    [SAD_ELEMENTS];
  logic [4:0]  leaf_distance [SAD_ELEMENTS];
  logic [9:0]  leaf_position [SAD_ELEMENTS];
  logic [1:0]  leaf_level;

  asw_clock_gate u_key_gate (
    .clk         (clk),
    .enable      ((key_valid & ~stall) | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  logic        candidate_valid    [SAD_ELEMENTS];
  logic [4:0]  candidate_distance [SAD_ELEMENTS];
  logic [9:0]  candidate_position [SAD_ELEMENTS];

  for (genvar element = 0; element < SAD_ELEMENTS; element++) begin : g_leaf
    localparam int SEGMENT = (element < 5 * GROUPS) ? element / 5 : GROUPS;
    localparam int OFFSET  = element - 5 * SEGMENT;

    logic signed [6:0] offset_x;
    logic signed [6:0] offset_y;
    logic [6:0]        shifted_x;
    logic [6:0]        shifted_y;

    always_comb begin
      offset_x                    = '0;
      offset_y                    = '0;
      candidate_valid[element]    = 1'b0;
      if (key_level == LEVEL_QUARTER) begin
        if (key_round < 6'd17) begin
          offset_y                 = 7'(key_round) - 7'sd8;
          offset_x                 = 7'(-8 + 5 * SEGMENT + OFFSET);
          candidate_valid[element] = (-8 + 5 * SEGMENT + OFFSET) <= 8;
        end else if (MAIN_COLUMNS == 16) begin
          offset_y                 = 7'(key_round - 6'd17) * 7'(SEGMENTS) - 7'sd8 + 7'(SEGMENT);
          offset_x                 = 7'sd8;
          candidate_valid[element] = (OFFSET == 0) && (offset_y <= 7'sd8);
        end else begin
          offset_y                 = 7'(key_round - 6'd17) - 7'sd8;
          offset_x                 = 7'(-8 + MAIN_COLUMNS + OFFSET);
          candidate_valid[element] = (SEGMENT == 0) && ((-8 + MAIN_COLUMNS + OFFSET) <= 8);
        end
      end else begin
        offset_y                 = 7'(key_round) * 7'(ROWS_PER_ROUND) - 7'sd2 + 7'(SEGMENT);
        offset_x                 = 7'(OFFSET - 2);
        candidate_valid[element] = (SEGMENT < ROWS_PER_ROUND) && (SEGMENT < GROUPS) && (offset_y <= 7'sd2);
      end
      shifted_x                   = 7'(offset_x + 7'sd8);
      shifted_y                   = 7'(offset_y + 7'sd8);
      candidate_distance[element] = 5'((offset_x < 0) ? -offset_x : offset_x) +
                                    5'((offset_y < 0) ? -offset_y : offset_y);
      candidate_position[element] = {shifted_y[4:0], shifted_x[4:0]};
    end
  end

  // Within a round the tie-break fields of a candidate are fixed, so the
  // first compare level decides its ties here and compares only costs.
  always_ff @(posedge key_clk) begin
    leaf_level <= key_level;
    for (int pair = 0; pair < (SAD_ELEMENTS + 1) / 2; pair++) begin
      if (2 * pair + 1 < SAD_ELEMENTS) begin
        leaf_tie[pair] <= {candidate_distance[2*pair + 1], candidate_position[2*pair + 1]} <
                          {candidate_distance[2*pair], candidate_position[2*pair]};
      end else begin
        leaf_tie[pair] <= 1'b0;
      end
    end
    for (int element = 0; element < SAD_ELEMENTS; element++) begin
      leaf_valid[element]    <= candidate_valid[element];
      leaf_distance[element] <= candidate_distance[element];
      leaf_position[element] <= candidate_position[element];
    end
  end

  // ==========================================================================
  // First stage, beside the elements
  // ==========================================================================

  // Keys meet two levels here, SAD and offset sums one.
  logic        first_clk;
  logic        first_valid;
  key_t        first_key    [FIRST_NODES];
  logic [16:0] first_sad    [2*FIRST_NODES];
  logic [11:0] first_term   [2*FIRST_NODES];
  logic [1:0]  first_count  [2*FIRST_NODES];
  logic [1:0]  first_level;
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

  always_ff @(posedge first_clk) begin
    for (int node = 0; node < FIRST_NODES; node++) begin
      key_t pair_key [2];
      for (int pair = 0; pair < 2; pair++) begin
        logic [16:0] sad_sum;
        logic [11:0] term_sum;
        logic [1:0]  count;
        sad_sum        = '0;
        term_sum       = '0;
        count          = '0;
        pair_key[pair] = '1;
        if (4 * node + 2 * pair + 1 < SAD_ELEMENTS) begin
          int   left;
          int   right;
          logic right_wins;
          left       = 4 * node + 2 * pair;
          right      = left + 1;
          right_wins = ({~leaf_valid[right], result_sad[16*right +: 16]} < {~leaf_valid[left], result_sad[16*left +: 16]}) ||
                       (({~leaf_valid[right], result_sad[16*right +: 16]} == {~leaf_valid[left], result_sad[16*left +: 16]}) &&
                        leaf_tie[2*node + pair]);
          pair_key[pair] = right_wins ? {~leaf_valid[right], result_sad[16*right +: 16], leaf_distance[right], leaf_position[right]}
                                      : {~leaf_valid[left], result_sad[16*left +: 16], leaf_distance[left], leaf_position[left]};
        end else if (4 * node + 2 * pair < SAD_ELEMENTS) begin
          int single;
          single         = 4 * node + 2 * pair;
          pair_key[pair] = {~leaf_valid[single], result_sad[16*single +: 16], leaf_distance[single], leaf_position[single]};
        end
        for (int side = 0; side < 2; side++) begin
          int element;
          element = 4 * node + 2 * pair + side;
          if (element < SAD_ELEMENTS) begin
            if (leaf_valid[element]) begin
              sad_sum  = sad_sum + 17'(result_sad[16*element +: 16]);
              term_sum = term_sum + {leaf_level, leaf_position[element]};
              count    = count + 2'd1;
            end
          end
        end
        first_sad[2*node + pair]   <= sad_sum;
        first_term[2*node + pair]  <= term_sum;
        first_count[2*node + pair] <= count;
      end
      first_key[node] <= better(pair_key[0], pair_key[1]);
    end
    first_level       <= result_level;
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
  key_t        second_key   [SECOND_NODES];
  logic [18:0] second_sad   [SECOND_NODES];
  logic [11:0] second_term  [SECOND_NODES];
  logic [3:0]  second_count [SECOND_NODES];
  logic [1:0]  second_level;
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
      logic [18:0] sad_sum;
      logic [11:0] term_sum;
      logic [3:0]  count;
      sad_sum  = '0;
      term_sum = '0;
      count    = '0;
      for (int part = 0; part < 4; part++) begin
        if (4 * node + part < 2 * FIRST_NODES) begin
          sad_sum  = sad_sum + 19'(first_sad[4*node + part]);
          term_sum = term_sum + first_term[4*node + part];
          count    = count + 4'(first_count[4*node + part]);
        end
      end
      second_sad[node]   <= sad_sum;
      second_term[node]  <= term_sum;
      second_count[node] <= count;
      if (2 * node + 1 < FIRST_NODES) begin
        second_key[node] <= better(first_key[2*node], first_key[2*node + 1]);
      end else begin
        second_key[node] <= first_key[2*node];
      end
    end
    second_level       <= first_level;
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
  logic [19:0] third_sad;
  logic [11:0] third_term;
  logic [4:0]  third_count;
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

  always_ff @(posedge third_clk) begin
    key_t        key;
    logic [19:0] sad_sum;
    logic [11:0] term_sum;
    logic [4:0]  count;
    key      = second_key[0];
    sad_sum  = 20'(second_sad[0]);
    term_sum = second_term[0];
    count    = 5'(second_count[0]);
    for (int node = 1; node < SECOND_NODES; node++) begin
      key      = better(key, second_key[node]);
      sad_sum  = sad_sum + 20'(second_sad[node]);
      term_sum = term_sum + second_term[node];
      count    = count + 5'(second_count[node]);
    end
    third_key         <= key;
    third_sad         <= sad_sum;
    third_term        <= term_sum;
    third_count       <= count;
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
  // Running best and statistics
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

  // The signature term is {level, oy+8, ox+8, 4'b0, sad}, summed modulo 2^32.
  always_ff @(posedge best_clk) begin
    if (!rst_n || job_flush || motion_start) begin
      candidate_count     <= '0;
      candidate_signature <= '0;
    end else begin
      candidate_count     <= candidate_count + 32'(third_count);
      candidate_signature <= candidate_signature + {third_term, 20'd0} + 32'(third_sad);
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
      motion_done          <= vec_valid && final_vector;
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
