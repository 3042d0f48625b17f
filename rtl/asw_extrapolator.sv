// ============================================================================
// asw_extrapolator.sv -- time scaling of vectors for a field
// ============================================================================

module asw_extrapolator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Job control
  input  logic        job_flush,
  input  logic [15:0] job_time_ratio,

  // Raw vectors from the vector store
  input  logic        fvec_valid,
  output logic        fvec_ready,
  input  logic [63:0] fvec_data,

  // Scaled vectors to the projector
  output logic        pvec_valid,
  input  logic        pvec_ready,
  output logic [15:0] pvec_dx,
  output logic [15:0] pvec_dy
);

  // Each component is multiplied by the ratio two bits at a time, dx first.
  // A vector is needed only once per block, so one multiplier by a 2-bit
  // digit over sixteen cycles is enough, and every stage fits the cycle at
  // SS.

  logic clear;

  assign clear = !rst_n || job_flush;

  // ==========================================================================
  // Vector intake
  // ==========================================================================

  logic        take;
  logic        busy_q;
  logic        busy_d;
  logic [15:0] operand_x_q;
  logic [15:0] operand_y_q;
  logic        take_clk;

  assign take = fvec_valid && fvec_ready;

  always_comb begin
    busy_d = busy_q;
    if (take) begin
      busy_d = 1'b1;
    end
    if (pvec_valid && pvec_ready) begin
      busy_d = 1'b0;
    end
  end

  asw_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    operand_x_q <= fvec_data[15:0];
    operand_y_q <= fvec_data[31:16];
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Step bit 3 selects the component, bits 2:0 the ratio digit.
  // The digit of the next step is registered one step ahead.
  logic               issue_q;
  logic [3:0]         step_q;
  logic [1:0]         digit_q;
  logic [2:0]         next_digit;
  logic signed [15:0] operand;
  logic signed [17:0] partial;

  assign next_digit = take ? 3'd0 : step_q[2:0] + 3'd1;
  assign operand    = step_q[3] ? operand_y_q : operand_x_q;
  assign partial    = (digit_q[0] ? 18'(operand) : 18'sd0) + (digit_q[1] ? 18'(operand) <<< 1 : 18'sd0);

  always_ff @(posedge clk) begin
    if (take || issue_q) begin
      digit_q <= job_time_ratio[2*next_digit +: 2];
    end
  end

  logic               partial_valid_q;
  logic [3:0]         partial_step_q;
  logic signed [17:0] partial_q;
  logic               partial_clk;

  asw_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (issue_q),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_q      <= partial;
    partial_step_q <= step_q;
  end

  // ==========================================================================
  // Accumulation
  // ==========================================================================

  // The sum is shifted right by one digit per step, so after the eighth
  // step it holds the product divided by 16384 and the low fourteen bits
  // have been collected beside it.
  logic signed [19:0] sum_q;
  logic        [13:0] low_q;
  logic               sum_done_q;
  logic               sum_y_q;
  logic               sum_clk;

  asw_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (partial_valid_q),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (partial_step_q[2:0] == 3'd0) begin
      sum_q <= 20'(partial_q);
    end else begin
      sum_q <= (sum_q >>> 2) + 20'(partial_q);
      low_q <= {sum_q[1:0], low_q[13:2]};
    end
    sum_y_q <= partial_step_q[3];
  end

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  // The quotient by 32768 is rounded half to even. It rounds up when the
  // remainder exceeds one half, or equals it and the quotient is odd. A
  // result beyond 16 bits saturates, which changes no pixel, because such a
  // shift moves the block outside every frame.
  logic signed [18:0] quotient;
  logic               half;
  logic               above_half;
  logic signed [18:0] rounded;
  logic        [15:0] scaled;

  assign quotient   = 19'(sum_q >>> 1);
  assign half       = sum_q[0];
  assign above_half = (low_q != 14'd0);
  assign rounded    = quotient + 19'(half && (above_half || sum_q[1]));

  always_comb begin
    if (rounded > 19'sd32767) begin
      scaled = 16'h7FFF;
    end else if (rounded < -19'sd32768) begin
      scaled = 16'h8000;
    end else begin
      scaled = rounded[15:0];
    end
  end

  logic result_x_clk;
  logic result_y_clk;

  asw_clock_gate u_result_x_gate (
    .clk         (clk),
    .enable      (sum_done_q && !sum_y_q),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_x_clk)
  );

  asw_clock_gate u_result_y_gate (
    .clk         (clk),
    .enable      (sum_done_q && sum_y_q),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_y_clk)
  );

  always_ff @(posedge result_x_clk) begin
    pvec_dx <= scaled;
  end

  always_ff @(posedge result_y_clk) begin
    pvec_dy <= scaled;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (clear) begin
      busy_q          <= 1'b0;
      fvec_ready      <= 1'b0;
      issue_q         <= 1'b0;
      step_q          <= '0;
      partial_valid_q <= 1'b0;
      sum_done_q      <= 1'b0;
      pvec_valid      <= 1'b0;
    end else begin
      busy_q     <= busy_d;
      fvec_ready <= !busy_d;
      if (take) begin
        issue_q <= 1'b1;
        step_q  <= '0;
      end else if (issue_q) begin
        step_q <= step_q + 4'd1;
        if (step_q == 4'd15) begin
          issue_q <= 1'b0;
        end
      end
      partial_valid_q <= issue_q;
      sum_done_q      <= partial_valid_q && (partial_step_q[2:0] == 3'd7);
      if (sum_done_q && sum_y_q) begin
        pvec_valid <= 1'b1;
      end else if (pvec_ready) begin
        pvec_valid <= 1'b0;
      end
    end
  end

endmodule
