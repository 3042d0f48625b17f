// ============================================================================
// asw_motion.sv -- motion search engine with its window banks
// ============================================================================

module asw_motion #(
  parameter int SAD_ELEMENTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         motion_start,
  input  logic         job_flush,
  input  logic [12:0]  job_frame_width,
  input  logic [12:0]  job_frame_height,
  input  logic [26:0]  job_cur_full_base,
  input  logic [26:0]  job_cur_half_base,
  input  logic [26:0]  job_cur_quarter_base,
  input  logic [26:0]  job_ref_full_base,
  input  logic [26:0]  job_ref_half_base,
  input  logic [26:0]  job_ref_quarter_base,
  input  logic [10:0]  job_full_stride,
  input  logic [10:0]  job_half_stride,
  input  logic [10:0]  job_quarter_stride,
  output logic         fetch_rd_req_valid,
  input  logic         fetch_rd_req_ready,
  output logic [26:0]  fetch_rd_req_addr,
  output logic [3:0]   fetch_rd_req_len,
  input  logic         fetch_rd_rsp_valid,
  input  logic [255:0] fetch_rd_rsp_data,
  input  logic         fetch_rd_rsp_last,
  output logic         vec_valid,
  output logic [63:0]  vec_data,
  input  logic         vec_space,
  output logic         motion_done,
  output logic [31:0]  candidate_count,
  output logic [31:0]  candidate_signature,
  output logic [31:0]  stall_cycles,
  output logic [31:0]  stall_events
);

  localparam int GROUPS   = SAD_ELEMENTS / 5;
  localparam int SEGMENTS = GROUPS + ((SAD_ELEMENTS % 5 > 0) ? 1 : 0);

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  logic [3:0]                stall;
  logic [1:0]                upcoming_level;
  logic                      phase_ending;
  logic                      phase_started;
  logic [1:0]                phase_started_level;
  logic                      reads_done;
  logic [1:0]                reads_done_level;
  logic                      empty_frame;
  logic                      final_phase_started;
  logic                      full_row_check;
  logic [4:0]                full_rows_needed;

  logic [7:0]                bank_read_enable;
  logic [55:0]               bank_read_address;
  logic [511:0]              bank_read_data;
  logic [7:0]                bank_write_enable;
  logic [55:0]               bank_write_address;
  logic [511:0]              bank_write_data;

  logic                      data_valid;
  logic [2:0]                data_rotation;
  logic [1:0]                data_mode;
  logic                      data_column_phase;
  logic                      data_first;
  logic                      data_last;
  logic [1:0]                data_level;
  logic [5:0]                data_round;
  logic                      data_phase_first;
  logic                      data_phase_last;
  logic                      data_parity;
  logic                      data_final;

  logic                      segment_valid;
  logic [SEGMENTS-1:0]       segment_quarter;
  logic                      segment_first;
  logic                      segment_last;
  logic [1:0]                segment_level;
  logic [5:0]                segment_round;
  logic                      segment_phase_first;
  logic                      segment_phase_last;
  logic                      segment_parity;
  logic                      segment_final;
  logic [SEGMENTS*96-1:0]    segment_lane_a;
  logic [SEGMENTS*64-1:0]    segment_lane_b;
  logic [SEGMENTS*64-1:0]    segment_current;

  logic                      key_valid;
  logic [1:0]                key_level;
  logic [5:0]                key_round;
  logic                      result_valid;
  logic [1:0]                result_level;
  logic                      result_phase_first;
  logic                      result_phase_last;
  logic                      result_parity;
  logic                      result_final;
  logic [SAD_ELEMENTS*16-1:0] result_sad;

  logic                      quarter_winner_valid;
  logic signed [4:0]         quarter_winner_x;
  logic signed [4:0]         quarter_winner_y;
  logic                      half_winner_valid;
  logic signed [5:0]         half_winner_x;
  logic signed [5:0]         half_winner_y;

  // ==========================================================================
  // Window fetch
  // ==========================================================================

  asw_fetch #(
    .SAD_ELEMENTS (SAD_ELEMENTS)
  ) u_fetch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .motion_start         (motion_start),
    .job_flush            (job_flush),
    .job_frame_width      (job_frame_width),
    .job_frame_height     (job_frame_height),
    .job_cur_full_base    (job_cur_full_base),
    .job_cur_half_base    (job_cur_half_base),
    .job_cur_quarter_base (job_cur_quarter_base),
    .job_ref_full_base    (job_ref_full_base),
    .job_ref_half_base    (job_ref_half_base),
    .job_ref_quarter_base (job_ref_quarter_base),
    .job_full_stride      (job_full_stride),
    .job_half_stride      (job_half_stride),
    .job_quarter_stride   (job_quarter_stride),
    .fetch_rd_req_valid   (fetch_rd_req_valid),
    .fetch_rd_req_ready   (fetch_rd_req_ready),
    .fetch_rd_req_addr    (fetch_rd_req_addr),
    .fetch_rd_req_len     (fetch_rd_req_len),
    .fetch_rd_rsp_valid   (fetch_rd_rsp_valid),
    .fetch_rd_rsp_data    (fetch_rd_rsp_data),
    .fetch_rd_rsp_last    (fetch_rd_rsp_last),
    .bank_write_enable    (bank_write_enable),
    .bank_write_address   (bank_write_address),
    .bank_write_data      (bank_write_data),
    .upcoming_level       (upcoming_level),
    .phase_ending         (phase_ending),
    .phase_started        (phase_started),
    .phase_started_level  (phase_started_level),
    .reads_done           (reads_done),
    .reads_done_level     (reads_done_level),
    .final_phase_started  (final_phase_started),
    .full_row_check       (full_row_check),
    .full_rows_needed     (full_rows_needed),
    .quarter_winner_valid (quarter_winner_valid),
    .quarter_winner_x     (quarter_winner_x),
    .quarter_winner_y     (quarter_winner_y),
    .half_winner_valid    (half_winner_valid),
    .half_winner_x        (half_winner_x),
    .half_winner_y        (half_winner_y),
    .vec_space            (vec_space),
    .stall                (stall),
    .stall_cycles         (stall_cycles),
    .stall_events         (stall_events)
  );

  // ==========================================================================
  // Round scheduler
  // ==========================================================================

  asw_search_ctrl #(
    .SAD_ELEMENTS (SAD_ELEMENTS)
  ) u_search_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .motion_start        (motion_start),
    .job_flush           (job_flush),
    .job_frame_width     (job_frame_width),
    .job_frame_height    (job_frame_height),
    .stall               (stall[0]),
    .upcoming_level      (upcoming_level),
    .phase_ending        (phase_ending),
    .phase_started       (phase_started),
    .phase_started_level (phase_started_level),
    .reads_done          (reads_done),
    .reads_done_level    (reads_done_level),
    .bank_read_enable    (bank_read_enable),
    .bank_read_address   (bank_read_address),
    .data_valid          (data_valid),
    .data_rotation       (data_rotation),
    .data_mode           (data_mode),
    .data_column_phase   (data_column_phase),
    .data_first          (data_first),
    .data_last           (data_last),
    .data_level          (data_level),
    .data_round          (data_round),
    .data_phase_first    (data_phase_first),
    .data_phase_last     (data_phase_last),
    .data_parity         (data_parity),
    .data_final          (data_final),
    .empty_frame         (empty_frame),
    .final_phase_started (final_phase_started),
    .full_row_check      (full_row_check),
    .full_rows_needed    (full_rows_needed)
  );

  // ==========================================================================
  // Window banks
  // ==========================================================================

  // Banks 0 to 6 hold reference windows and bank 7 the current blocks.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    asw_sram_1r1w_128x64 u_bank (
      .clk           (clk),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_address[7*bank +: 7]),
      .read_data     (bank_read_data[64*bank +: 64]),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[7*bank +: 7]),
      .write_data    (bank_write_data[64*bank +: 64])
    );
  end

  // ==========================================================================
  // Crossbar, elements and minimum tree
  // ==========================================================================

  asw_bank_xbar #(
    .SAD_ELEMENTS (SAD_ELEMENTS),
    .SEGMENTS     (SEGMENTS)
  ) u_bank_xbar (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .job_flush           (job_flush),
    .stall               (stall[0]),
    .bank_read_data      (bank_read_data),
    .data_valid          (data_valid),
    .data_rotation       (data_rotation),
    .data_mode           (data_mode),
    .data_column_phase   (data_column_phase),
    .data_first          (data_first),
    .data_last           (data_last),
    .data_level          (data_level),
    .data_round          (data_round),
    .data_phase_first    (data_phase_first),
    .data_phase_last     (data_phase_last),
    .data_parity         (data_parity),
    .data_final          (data_final),
    .segment_valid       (segment_valid),
    .segment_quarter     (segment_quarter),
    .segment_first       (segment_first),
    .segment_last        (segment_last),
    .segment_level       (segment_level),
    .segment_round       (segment_round),
    .segment_phase_first (segment_phase_first),
    .segment_phase_last  (segment_phase_last),
    .segment_parity      (segment_parity),
    .segment_final       (segment_final),
    .segment_lane_a      (segment_lane_a),
    .segment_lane_b      (segment_lane_b),
    .segment_current     (segment_current)
  );

  asw_sad_array #(
    .SAD_ELEMENTS (SAD_ELEMENTS),
    .SEGMENTS     (SEGMENTS)
  ) u_sad_array (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .job_flush           (job_flush),
    .stall               (stall),
    .segment_valid       (segment_valid),
    .segment_quarter     (segment_quarter),
    .segment_first       (segment_first),
    .segment_last        (segment_last),
    .segment_level       (segment_level),
    .segment_round       (segment_round),
    .segment_phase_first (segment_phase_first),
    .segment_phase_last  (segment_phase_last),
    .segment_parity      (segment_parity),
    .segment_final       (segment_final),
    .segment_lane_a      (segment_lane_a),
    .segment_lane_b      (segment_lane_b),
    .segment_current     (segment_current),
    .key_valid           (key_valid),
    .key_level           (key_level),
    .key_round           (key_round),
    .result_valid        (result_valid),
    .result_level        (result_level),
    .result_phase_first  (result_phase_first),
    .result_phase_last   (result_phase_last),
    .result_parity       (result_parity),
    .result_final        (result_final),
    .result_sad          (result_sad)
  );

  asw_min_tree #(
    .SAD_ELEMENTS (SAD_ELEMENTS)
  ) u_min_tree (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .motion_start         (motion_start),
    .job_flush            (job_flush),
    .stall                (stall[3]),
    .key_valid            (key_valid),
    .key_level            (key_level),
    .key_round            (key_round),
    .result_valid         (result_valid),
    .result_level         (result_level),
    .result_phase_first   (result_phase_first),
    .result_phase_last    (result_phase_last),
    .result_parity        (result_parity),
    .result_final         (result_final),
    .result_sad           (result_sad),
    .quarter_winner_valid (quarter_winner_valid),
    .quarter_winner_x     (quarter_winner_x),
    .quarter_winner_y     (quarter_winner_y),
    .half_winner_valid    (half_winner_valid),
    .half_winner_x        (half_winner_x),
    .half_winner_y        (half_winner_y),
    .vec_valid            (vec_valid),
    .vec_data             (vec_data),
    .empty_frame          (empty_frame),
    .motion_done          (motion_done),
    .candidate_count      (candidate_count),
    .candidate_signature  (candidate_signature)
  );

endmodule
