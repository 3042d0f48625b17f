// ============================================================================
// asw_sad_array.sv -- SAD elements and their round tag
// ============================================================================

module asw_sad_array #(
  parameter int SAD_ELEMENTS = 16,
  parameter int SEGMENTS     = SAD_ELEMENTS / 5 + ((SAD_ELEMENTS % 5 > 0) ? 1 : 0)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       job_flush,
  input  logic [3:0]                 stall,

  // Segments
  input  logic                       segment_valid,
  input  logic [SEGMENTS-1:0]        segment_quarter,
  input  logic                       segment_first,
  input  logic                       segment_last,
  input  logic [1:0]                 segment_level,
  input  logic [5:0]                 segment_round,
  input  logic                       segment_phase_first,
  input  logic                       segment_phase_last,
  input  logic                       segment_parity,
  input  logic                       segment_final,
  input  logic [SEGMENTS*96-1:0]     segment_lane_a,
  input  logic [SEGMENTS*64-1:0]     segment_lane_b,
  input  logic [SEGMENTS*64-1:0]     segment_current,

  // Round closing in the accumulators next cycle
  output logic                       key_valid,
  output logic [1:0]                 key_level,
  output logic [5:0]                 key_round,

  // Round results
  output logic                       result_valid,
  output logic [1:0]                 result_level,
  output logic                       result_phase_first,
  output logic                       result_phase_last,
  output logic                       result_parity,
  output logic                       result_final,
  output logic [SAD_ELEMENTS*16-1:0] result_sad
);

  localparam int GROUPS = SAD_ELEMENTS / 5;

  // ==========================================================================
  // Round tag through the element stages
  // ==========================================================================

  // Stages: differences, first sums, row sum, accumulator. Tag bits are first,
  // last, level, round, phase first, phase last, parity and final.
  logic        stage_valid [4];
  logic [13:0] stage_tag   [4];
  logic [13:0] segment_tag;
  logic        stage_first [4];
  logic        stage_last  [4];

  assign segment_tag = {segment_first, segment_last, segment_level, segment_round,
                        segment_phase_first, segment_phase_last, segment_parity, segment_final};

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      for (int stage = 0; stage < 4; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else if (!stall[0]) begin
      stage_valid[0] <= segment_valid;
      for (int stage = 1; stage < 4; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_tag
    logic        tag_clk;
    logic        load;
    logic [13:0] source;
    logic [13:0] tag;

    if (stage == 0) begin : g_first
      assign load   = segment_valid;
      assign source = segment_tag;
    end else begin : g_next
      assign load   = stage_valid[stage - 1];
      assign source = stage_tag[stage - 1];
    end

    asw_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      ((load & ~stall[0]) | job_flush),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= source;
    end

    assign stage_tag[stage]   = tag;
    assign stage_first[stage] = tag[13];
    assign stage_last[stage]  = tag[12];
  end

  assign key_valid          = stage_valid[2] & stage_last[2];
  assign key_level          = stage_tag[2][11:10];
  assign key_round          = stage_tag[2][9:4];
  assign result_valid       = stage_valid[3] & stage_last[3];
  assign result_level       = stage_tag[3][11:10];
  assign result_phase_first = stage_tag[3][3];
  assign result_phase_last  = stage_tag[3][2];
  assign result_parity      = stage_tag[3][1];
  assign result_final       = stage_tag[3][0];

  // ==========================================================================
  // Elements
  // ==========================================================================

  // Groups of five share a segment at offsets 0 to 4, and the remaining
  // elements share the last segment.
  for (genvar element = 0; element < SAD_ELEMENTS; element++) begin : g_element
    localparam int SEGMENT = (element < 5 * GROUPS) ? element / 5 : GROUPS;
    localparam int OFFSET  = element - 5 * SEGMENT;
    localparam int QUARTER = element * 4 / SAD_ELEMENTS;

    asw_sad_element u_element (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .job_flush        (job_flush),
      .stall            (stall[QUARTER]),
      .operand_load     (segment_valid),
      .quarter          (segment_quarter[SEGMENT]),
      .lane_a           (segment_lane_a[96*SEGMENT + 8*OFFSET +: 64]),
      .lane_b           (segment_lane_b[64*SEGMENT + 8*OFFSET +: 32]),
      .current_row      (segment_current[64*SEGMENT +: 64]),
      .pair_load        (stage_valid[0]),
      .sum_load         (stage_valid[1]),
      .accumulate_load  (stage_valid[2]),
      .accumulate_first (stage_first[1]),
      .sad              (result_sad[16*element +: 16])
    );
  end

endmodule
