// ============================================================================
// asw_sad_element.sv -- one SAD element, 8 pixels a cycle
// ============================================================================

module asw_sad_element (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        job_flush,
  input  logic        stall,

  // Operand stage
  input  logic        operand_load,
  input  logic        quarter,
  input  logic [63:0] lane_a,
  input  logic [31:0] lane_b,
  input  logic [63:0] current_operand,

  // Adder and accumulator stages
  input  logic        pair_load,
  input  logic        sum_load,
  input  logic        accumulate_load,
  input  logic        accumulate_first,
  output logic [15:0] sad
);

  // ==========================================================================
  // Operand register
  // ==========================================================================

  logic        operand_clk;
  logic [63:0] reference_operand;

  asw_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      ((operand_load & ~stall) | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // A quarter operand packs two 4-pixel block rows, so the upper half comes
  // from the second window row.
  always_ff @(posedge operand_clk) begin
    reference_operand[31:0]  <= lane_a[31:0];
    reference_operand[63:32] <= quarter ? lane_b : lane_a[63:32];
  end

  // ==========================================================================
  // Absolute differences and first adder level
  // ==========================================================================

  // |r - c| is the difference with its bits inverted when negative, plus
  // one. The plus one of an even pixel enters its pair sum as a carry, and
  // the odd pixels' are counted in the second level.
  logic [7:0] magnitude [8];
  logic [7:0] negative;

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      logic [8:0] difference;
      difference       = {1'b0, reference_operand[8*pixel +: 8]} - {1'b0, current_operand[8*pixel +: 8]};
      negative[pixel]  = difference[8];
      magnitude[pixel] = difference[7:0] ^ {8{difference[8]}};
    end
  end

  logic       pair_clk;
  logic [8:0] pair_sum [4];
  logic [3:0] pair_negative;

  asw_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      ((pair_load & ~stall) | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair]      <= {1'b0, magnitude[2*pair]} + {1'b0, magnitude[2*pair + 1]} + {8'd0, negative[2*pair]};
      pair_negative[pair] <= negative[2*pair + 1];
    end
  end

  // ==========================================================================
  // Second adder level
  // ==========================================================================

  logic        sum_clk;
  logic [10:0] row_sum;
  logic [2:0]  negative_count;

  assign negative_count = 3'(pair_negative[0]) + 3'(pair_negative[1]) + 3'(pair_negative[2]) + 3'(pair_negative[3]);

  asw_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((sum_load & ~stall) | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    row_sum <= ({2'd0, pair_sum[0]} + {2'd0, pair_sum[1]}) + ({2'd0, pair_sum[2]} + {2'd0, pair_sum[3]}) +
               {8'd0, negative_count};
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  logic accumulate_clk;

  asw_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      ((accumulate_load & ~stall) | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    sad <= (accumulate_first ? 16'd0 : sad) + {5'd0, row_sum};
  end

endmodule
