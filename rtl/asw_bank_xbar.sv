// ============================================================================
// asw_bank_xbar.sv -- bank output register and segment crossbar
// ============================================================================

module asw_bank_xbar #(
  parameter int SAD_ELEMENTS = 16,
  parameter int SEGMENTS     = SAD_ELEMENTS / 5 + ((SAD_ELEMENTS % 5 > 0) ? 1 : 0)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   job_flush,
  input  logic                   stall,

  // Bank read data and its round tag
  input  logic [511:0]           bank_read_data,
  input  logic                   data_valid,
  input  logic [2:0]             data_rotation,
  input  logic [1:0]             data_mode,
  input  logic                   data_column_phase,
  input  logic                   data_first,
  input  logic                   data_last,
  input  logic [1:0]             data_level,
  input  logic [5:0]             data_round,
  input  logic                   data_phase_first,
  input  logic                   data_phase_last,
  input  logic                   data_parity,
  input  logic                   data_final,

  // Segments, one register set per element group
  output logic                   segment_valid,
  output logic [SEGMENTS-1:0]    segment_quarter,
  output logic                   segment_first,
  output logic                   segment_last,
  output logic [1:0]             segment_level,
  output logic [5:0]             segment_round,
  output logic                   segment_phase_first,
  output logic                   segment_phase_last,
  output logic                   segment_parity,
  output logic                   segment_final,
  output logic [SEGMENTS*96-1:0] segment_lane_a,
  output logic [SEGMENTS*64-1:0] segment_lane_b,
  output logic [SEGMENTS*64-1:0] segment_current
);

  localparam int MAIN_COLUMNS = (SAD_ELEMENTS < 17) ? SAD_ELEMENTS : 17;

  localparam logic [1:0] MODE_LEVEL  = 2'd0;
  localparam logic [1:0] MODE_MAIN   = 2'd1;
  localparam logic [1:0] MODE_WIDE   = 2'd2;
  localparam logic [1:0] MODE_COLUMN = 2'd3;

  // Byte of the 48-byte row view, or -1 when the lane byte is never used
  function automatic int level_index(input int segment, input int position);
    return (segment < 3 && position < 12) ? 16 * segment + position : -1;
  endfunction

  function automatic int main_index(input int segment, input int position, input int lane, input int shift);
    int index;
    index = 5 * segment + shift + position;
    return (position < 8 && index < 24) ? 24 * lane + index : -1;
  endfunction

  // Rows of a column round sit at words 2, 5, 1, 4, 0, 3 and 6
  function automatic int column_index(input int segment, input int position, input int lane);
    int word;
    word = (2 + 3 * (segment + lane)) % 7;
    if (position >= 4 || word == 6) begin
      return -1;
    end
    return (word < 3) ? 8 * word + position : 24 + 8 * (word - 3) + position;
  endfunction

  // ==========================================================================
  // Bank output register
  // ==========================================================================

  logic         output_clk;
  logic [511:0] bank_word;
  logic         output_valid;
  logic [2:0]   output_rotation;
  logic [1:0]   output_mode;
  logic         output_column_phase;
  logic         output_first;
  logic         output_last;
  logic [1:0]   output_level;
  logic [5:0]   output_round;
  logic         output_phase_first;
  logic         output_phase_last;
  logic         output_parity;
  logic         output_final;

  asw_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((data_valid & ~stall) | job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Each bank's word has a gate of its own, placed at its bank, so that no
  // gated branch runs along the whole bank row
  for (genvar bank = 0; bank < 8; bank++) begin : g_output_word
    logic word_clk;

    asw_clock_gate u_word_gate (
      .clk         (clk),
      .enable      ((data_valid & ~stall) | job_flush),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      bank_word[64*bank +: 64] <= bank_read_data[64*bank +: 64];
    end
  end

  always_ff @(posedge output_clk) begin
    output_rotation     <= data_rotation;
    output_mode         <= data_mode;
    output_column_phase <= data_column_phase;
    output_first        <= data_first;
    output_last         <= data_last;
    output_level        <= data_level;
    output_round        <= data_round;
    output_phase_first  <= data_phase_first;
    output_phase_last   <= data_phase_last;
    output_parity       <= data_parity;
    output_final        <= data_final;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      output_valid <= 1'b0;
    end else if (!stall) begin
      output_valid <= data_valid;
    end
  end

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  // Rotate the seven reference words into window order
  logic [63:0] rotated [7];
  logic [63:0] stage_one [7];
  logic [63:0] stage_two [7];

  always_comb begin
    for (int word = 0; word < 7; word++) begin
      stage_one[word] = output_rotation[0] ? bank_word[64*((word + 1) % 7) +: 64] : bank_word[64*word +: 64];
    end
    for (int word = 0; word < 7; word++) begin
      stage_two[word] = output_rotation[1] ? stage_one[(word + 2) % 7] : stage_one[word];
    end
    for (int word = 0; word < 7; word++) begin
      rotated[word] = output_rotation[2] ? stage_two[(word + 4) % 7] : stage_two[word];
    end
  end

  // Row view: two 24-byte rows, moved by half a word on odd quarter columns
  logic         quarter_shift;
  logic [7:0]   view [48];

  assign quarter_shift = output_column_phase && (output_mode != MODE_LEVEL);

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int position = 0; position < 24; position++) begin
        int source;
        source = position + (quarter_shift ? 4 : 0);
        if (source < 24) begin
          view[24*lane + position] = rotated[3*lane + source/8][8*(source%8) +: 8];
        end else begin
          view[24*lane + position] = '0;
        end
      end
    end
  end

  // Lane bytes of every segment
  logic [SEGMENTS*96-1:0] lane_a;
  logic [SEGMENTS*64-1:0] lane_b;

  always_comb begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int position = 0; position < 12; position++) begin
        int level_byte;
        int main_byte;
        int wide_byte;
        int column_byte;
        logic [7:0] value;
        level_byte  = level_index(segment, position);
        main_byte   = main_index(segment, position, 0, 0);
        wide_byte   = main_index(segment, position, 0, MAIN_COLUMNS);
        column_byte = column_index(segment, position, 0);
        value = '0;
        case (output_mode)
          MODE_LEVEL:  value = (level_byte  >= 0) ? view[level_byte]  : 8'd0;
          MODE_MAIN:   value = (main_byte   >= 0) ? view[main_byte]   : 8'd0;
          MODE_WIDE:   value = (wide_byte   >= 0) ? view[wide_byte]   : 8'd0;
          default:     value = (column_byte >= 0) ? view[column_byte] : 8'd0;
        endcase
        lane_a[96*segment + 8*position +: 8] = value;
      end
      for (int position = 0; position < 8; position++) begin
        int main_byte;
        int wide_byte;
        int column_byte;
        logic [7:0] value;
        main_byte   = main_index(segment, position, 1, 0);
        wide_byte   = main_index(segment, position, 1, MAIN_COLUMNS);
        column_byte = column_index(segment, position, 1);
        value = '0;
        case (output_mode)
          MODE_MAIN:   value = (main_byte   >= 0) ? view[main_byte]   : 8'd0;
          MODE_WIDE:   value = (wide_byte   >= 0) ? view[wide_byte]   : 8'd0;
          MODE_COLUMN: value = (column_byte >= 0) ? view[column_byte] : 8'd0;
          default:     value = '0;
        endcase
        lane_b[64*segment + 8*position +: 8] = value;
      end
    end
  end

  // ==========================================================================
  // Segment registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || job_flush) begin
      segment_valid <= 1'b0;
    end else if (!stall) begin
      segment_valid <= output_valid;
    end
  end

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    logic segment_clk;

    asw_clock_gate u_segment_gate (
      .clk         (clk),
      .enable      ((output_valid & ~stall) | job_flush),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (segment_clk)
    );

    logic [95:0] lane_a_register;
    logic [63:0] lane_b_register;
    logic [63:0] current_register;
    logic        quarter_register;

    // Each group of elements has its own copy of the current block word and
    // of the quarter select.
    always_ff @(posedge segment_clk) begin
      lane_a_register  <= lane_a[96*segment +: 96];
      lane_b_register  <= lane_b[64*segment +: 64];
      current_register <= bank_word[448 +: 64];
      quarter_register <= (output_mode != MODE_LEVEL);
    end

    assign segment_lane_a[96*segment +: 96]  = lane_a_register;
    assign segment_lane_b[64*segment +: 64]  = lane_b_register;
    assign segment_current[64*segment +: 64] = current_register;
    assign segment_quarter[segment]          = quarter_register;

    if (segment == 0) begin : g_tag
      always_ff @(posedge segment_clk) begin
        segment_first       <= output_first;
        segment_last        <= output_last;
        segment_level       <= output_level;
        segment_round       <= output_round;
        segment_phase_first <= output_phase_first;
        segment_phase_last  <= output_phase_last;
        segment_parity      <= output_parity;
        segment_final       <= output_final;
      end
    end
  end

endmodule
