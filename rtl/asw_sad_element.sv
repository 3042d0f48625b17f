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
  input  logic [63:0] current_row,

  // Adder and accumulator stages
  input  logic        pair_load,
  input  logic        sum_load,
  input  logic        accumulate_load,
  input  logic        accumulate_first,
  output logic [15:0] sad
);

  // |r - c| is the difference with its bits inverted when negative, plus
  // one. Each plus one enters a later adder in a free carry position, so no
  // stage adds more than three values.
  function automatic logic [9:0] add_three(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c,
                                           input logic carry_low, input logic carry_in);
    logic [8:0] sum;
    logic [8:0] carry;
    sum   = {1'b0, a ^ b ^ c};
    carry = {(a & b) | (a & c) | (b & c), carry_low};
    return 10'(sum) + 10'(carry) + 10'(carry_in);
  endfunction

  // ==========================================================================
  // Operand register
  // ==========================================================================

  // A quarter operand packs two 4-pixel block rows, so the upper half comes
  // from the second window row. The register holds the differences.
  logic       operand_clk;
  logic [7:0] magnitude [8];
  logic [7:0] negative;

  asw_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      ((operand_load & ~stall) | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    logic [63:0] reference;
    reference = {quarter ? lane_b : lane_a[63:32], lane_a[31:0]};
    for (int pixel = 0; pixel < 8; pixel++) begin
      logic [8:0] difference;
      difference       = {1'b0, reference[8*pixel +: 8]} - {1'b0, current_row[8*pixel +: 8]};
      negative[pixel]  <= difference[8];
      magnitude[pixel] <= difference[7:0] ^ {8{difference[8]}};
    end
  end

  // ==========================================================================
  // First adder level
  // ==========================================================================

  logic       pair_clk;
  logic [9:0] triple_sum [3];
  logic [2:0] triple_negative;

  asw_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      ((pair_load & ~stall) | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  // Pixels 0-2, 3-5 and 6-7, with five of the plus ones
  always_ff @(posedge pair_clk) begin
    triple_sum[0]   <= add_three(magnitude[0], magnitude[1], magnitude[2], negative[0], negative[1]);
    triple_sum[1]   <= add_three(magnitude[3], magnitude[4], magnitude[5], negative[3], negative[4]);
    triple_sum[2]   <= 10'(magnitude[6]) + 10'(magnitude[7]) + 10'(negative[6]);
    triple_negative <= {negative[7], negative[5], negative[2]};
  end

  // ==========================================================================
  // Second adder level
  // ==========================================================================

  logic        sum_clk;
  logic [10:0] row_sum;
  logic        row_negative;
  logic        row_first;

  asw_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((sum_load & ~stall) | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // The round's first flag is copied here for each element, so that the
  // accumulator select does not fan out across the array.
  always_ff @(posedge sum_clk) begin
    logic [10:0] sum;
    logic [10:0] carry;
    sum          = 11'(triple_sum[0]) ^ 11'(triple_sum[1]) ^ 11'(triple_sum[2]);
    carry        = {(10'(triple_sum[0]) & 10'(triple_sum[1])) | (10'(triple_sum[0]) & 10'(triple_sum[2])) |
                    (10'(triple_sum[1]) & 10'(triple_sum[2])), triple_negative[0]};
    row_sum      <= sum + carry + 11'(triple_negative[1]);
    row_negative <= triple_negative[2];
    row_first    <= accumulate_first;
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
    sad <= (row_first ? 16'd0 : sad) + {5'd0, row_sum} + 16'(row_negative);
  end

endmodule
