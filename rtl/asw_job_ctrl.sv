// ============================================================================
// asw_job_ctrl.sv -- job sequencing, field strobe and job counters
// ============================================================================

module asw_job_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        field_strobe,

  // Configuration from the register file
  input  logic [12:0] cfg_frame_width,
  input  logic [12:0] cfg_frame_height,
  input  logic [26:0] cfg_cur_full_base,
  input  logic [26:0] cfg_cur_half_base,
  input  logic [26:0] cfg_cur_quarter_base,
  input  logic [26:0] cfg_ref_full_base,
  input  logic [26:0] cfg_ref_half_base,
  input  logic [26:0] cfg_ref_quarter_base,
  input  logic [10:0] cfg_full_stride,
  input  logic [10:0] cfg_half_stride,
  input  logic [10:0] cfg_quarter_stride,
  input  logic [26:0] cfg_vector_base,
  input  logic [10:0] cfg_vector_stride,
  input  logic [26:0] cfg_source_base,
  input  logic [26:0] cfg_dest_base,
  input  logic [10:0] cfg_channel_stride,
  input  logic [15:0] cfg_time_ratio,

  // Commands and events
  input  logic        cmd_motion,
  input  logic        cmd_field,
  input  logic        cmd_stop,
  output logic        ack_motion,
  output logic        ack_field,
  output logic        ack_stop,
  output logic [5:0]  event_bits,
  output logic [3:0]  status_bits,
  output logic [31:0] counter_motion_cycles,
  output logic [31:0] counter_field_cycles,
  output logic [31:0] counter_strobes_missed,
  output logic [31:0] counter_read_beats,

  // Shadow configuration
  output logic [12:0] job_frame_width,
  output logic [12:0] job_frame_height,
  output logic [26:0] job_cur_full_base,
  output logic [26:0] job_cur_half_base,
  output logic [26:0] job_cur_quarter_base,
  output logic [26:0] job_ref_full_base,
  output logic [26:0] job_ref_half_base,
  output logic [26:0] job_ref_quarter_base,
  output logic [10:0] job_full_stride,
  output logic [10:0] job_half_stride,
  output logic [10:0] job_quarter_stride,
  output logic [26:0] job_vector_base,
  output logic [10:0] job_vector_stride,
  output logic [26:0] job_source_base,
  output logic [26:0] job_dest_base,
  output logic [10:0] job_channel_stride,
  output logic [15:0] job_time_ratio,

  // Job control
  output logic        motion_start,
  output logic        field_start,
  output logic        job_field,
  output logic        job_flush,
  input  logic        motion_done,
  input  logic        vectors_written,
  input  logic        field_blocks_done,
  input  logic        read_idle,
  input  logic        write_idle,
  input  logic        read_error,
  input  logic        write_error,
  input  logic        read_beat
);

  // Event bits of IRQ_STATUS
  localparam int EVENT_MOTION_DONE   = 0;
  localparam int EVENT_FIELD_DONE    = 1;
  localparam int EVENT_STOPPED       = 2;
  localparam int EVENT_READ_ERROR    = 3;
  localparam int EVENT_WRITE_ERROR   = 4;
  localparam int EVENT_STROBE_MISSED = 5;

  // --------------------------------------------------------------------------
  // Field strobe
  // --------------------------------------------------------------------------

  // The strobe samples take no reset, so a strobe held high through a core
  // reset is not seen as a rising edge when the reset ends.
  logic strobe_sample_q;
  logic strobe_last_q;
  logic strobe_edge;

  always_ff @(posedge clk) begin
    strobe_sample_q <= field_strobe;
    strobe_last_q   <= strobe_sample_q;
  end

  assign strobe_edge = strobe_sample_q & ~strobe_last_q;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  // The command levels are sampled before most logic, because a path from a
  // lite_clk register to a clk register has one clk period less the
  // 150 ps phase window. The samples take no reset, so a command written
  // during a core reset is seen as soon as the reset ends.
  logic cmd_motion_q;
  logic cmd_field_q;
  logic cmd_stop_q;

  always_ff @(posedge clk) begin
    cmd_motion_q <= cmd_motion;
    cmd_field_q  <= cmd_field;
    cmd_stop_q   <= cmd_stop;
  end

  // --------------------------------------------------------------------------
  // Job state
  // --------------------------------------------------------------------------

  logic       busy_q;
  logic       job_field_q;
  logic       flush_q;
  logic [1:0] flush_cycles_q;
  logic       strobe_waiting_q;
  logic       motion_done_seen_q;
  logic       vectors_written_seen_q;
  logic       field_blocks_seen_q;
  logic       read_error_seen_q;
  logic       write_error_seen_q;
  logic       launch_motion_q;
  logic       launch_field_q;
  logic [2:0] ack_q;
  logic [2:0] ack_history_q [3];

  // A taken command still shows in cmd_*_q for up to five cycles after its
  // acknowledgement starts (two of the pulse, one lite_clk cycle in the
  // register file, one in cmd_*_q), so the level is masked that long. The
  // history resets to ones, so a command acknowledged just before a core
  // reset is not taken again when the reset ends.
  logic [2:0] ack_mask;
  logic       motion_waiting;
  logic       field_armed;
  logic       stop_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_history_q[0] <= '1;
      ack_history_q[1] <= '1;
      ack_history_q[2] <= '1;
    end else begin
      ack_history_q[0] <= ack_q;
      ack_history_q[1] <= ack_history_q[0];
      ack_history_q[2] <= ack_history_q[1];
    end
  end

  // A lite reset clears the commands and the configuration at one lite_clk
  // edge, and cmd_*_q still shows the command for a clk cycle after it. A
  // job therefore starts only while the register file's own level is set as
  // well, so the shadow never copies a cleared configuration.
  assign ack_mask       = ack_q | ack_history_q[0] | ack_history_q[1] | ack_history_q[2];
  assign motion_waiting = cmd_motion_q & cmd_motion & ~ack_mask[0];
  assign field_armed    = cmd_field_q & cmd_field & ~ack_mask[1];
  assign stop_waiting   = cmd_stop_q & ~ack_mask[2];

  // Strobe outcome
  logic       strobe_pending;
  logic       start_field;
  logic       start_motion;
  logic       strobe_waiting_next;
  logic [1:0] missed_count;

  assign strobe_pending = strobe_waiting_q | strobe_edge;
  assign start_field    = ~busy_q & strobe_pending & field_armed;
  assign start_motion   = ~busy_q & motion_waiting & ~start_field;

  // A waiting strobe and a new edge can meet in the first idle cycle. The
  // waiting one starts an armed job and the new one waits, or both are missed.
  // While the mask hides a field command, as in the first cycles after a
  // core reset, the strobe waits as it does during a job and is judged once
  // the command shows.
  logic field_masked;

  assign field_masked = cmd_field_q & ack_mask[1];

  always_comb begin
    if (busy_q || field_masked) begin
      strobe_waiting_next = strobe_waiting_q | strobe_edge;
      missed_count        = {1'b0, strobe_waiting_q & strobe_edge};
    end else if (field_armed) begin
      strobe_waiting_next = strobe_waiting_q & strobe_edge;
      missed_count        = 2'd0;
    end else begin
      strobe_waiting_next = 1'b0;
      missed_count        = {1'b0, strobe_waiting_q} + {1'b0, strobe_edge};
    end
  end

  // Job end
  logic failed;
  logic motion_finished;
  logic field_finished;
  logic finished;
  logic stop_job;
  logic drained;
  logic start_job;

  assign failed          = read_error | write_error;
  // A motion job also waits for its reads, so that a request made for a
  // block past the frame never lands in the next job.
  assign motion_finished = busy_q & ~flush_q & ~job_field_q & ~failed
                         & motion_done_seen_q & vectors_written_seen_q & write_idle & read_idle;
  assign field_finished  = busy_q & ~flush_q & job_field_q & ~failed
                         & field_blocks_seen_q & write_idle;
  assign finished        = motion_finished | field_finished;
  assign drained         = flush_q & (&flush_cycles_q) & read_idle & write_idle;
  assign start_job       = start_motion | start_field;

  // A job that completes as STOP arrives ends with its done event, and the
  // STOP is then taken as a stop while idle.
  assign stop_job        = busy_q & ~flush_q & ~finished & (stop_waiting | failed);

  // Sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q           <= 1'b0;
      job_field_q      <= 1'b0;
      flush_q          <= 1'b0;
      strobe_waiting_q <= 1'b0;
      launch_motion_q  <= 1'b0;
      launch_field_q   <= 1'b0;
    end else begin
      strobe_waiting_q <= strobe_waiting_next;
      launch_motion_q  <= start_motion;
      launch_field_q   <= start_field;

      if (start_job) begin
        busy_q      <= 1'b1;
        job_field_q <= start_field;
      end else if (finished || drained) begin
        busy_q      <= 1'b0;
        job_field_q <= 1'b0;
      end

      if (stop_job) begin
        flush_q <= 1'b1;
      end else if (drained) begin
        flush_q <= 1'b0;
      end
    end
  end

  // The idle levels of the masters can lag a request taken just before the
  // flush, so they are trusted only after four cycles of flush.
  always_ff @(posedge clk) begin
    if (!rst_n || !flush_q) begin
      flush_cycles_q <= '0;
    end else if (!(&flush_cycles_q)) begin
      flush_cycles_q <= flush_cycles_q + 2'd1;
    end
  end

  // Completion and error flags of the running job
  always_ff @(posedge clk) begin
    if (!rst_n || start_job) begin
      motion_done_seen_q     <= 1'b0;
      vectors_written_seen_q <= 1'b0;
      field_blocks_seen_q    <= 1'b0;
      read_error_seen_q      <= 1'b0;
      write_error_seen_q     <= 1'b0;
    end else if (busy_q) begin
      motion_done_seen_q     <= motion_done_seen_q | motion_done;
      vectors_written_seen_q <= vectors_written_seen_q | vectors_written;
      field_blocks_seen_q    <= field_blocks_seen_q | field_blocks_done;
      read_error_seen_q      <= read_error_seen_q | read_error;
      write_error_seen_q     <= write_error_seen_q | write_error;
    end
  end

  assign motion_start = launch_motion_q;
  assign field_start  = launch_field_q;
  assign job_field    = job_field_q;
  assign job_flush    = flush_q;
  assign status_bits  = {flush_q, strobe_waiting_q, job_field_q, busy_q};

  // --------------------------------------------------------------------------
  // Acknowledgements and events
  // --------------------------------------------------------------------------

  // Every pulse to the register file lasts two clk cycles, so exactly one
  // lite_clk edge samples it. The second cycle comes from a register
  // without reset, so a core reset in that cycle cannot cut the pulse and
  // leave a taken command waiting.
  logic [8:0] pulse_set;
  logic [8:0] pulse_first_q;
  logic [8:0] pulse_q;
  logic [5:0] event_set;

  always_comb begin
    event_set                      = '0;
    event_set[EVENT_MOTION_DONE]   = motion_finished;
    event_set[EVENT_FIELD_DONE]    = field_finished;
    event_set[EVENT_STOPPED]       = drained;
    event_set[EVENT_READ_ERROR]    = drained & (read_error_seen_q | read_error);
    event_set[EVENT_WRITE_ERROR]   = drained & (write_error_seen_q | write_error);
    event_set[EVENT_STROBE_MISSED] = |missed_count;
  end

  assign pulse_set = {event_set, stop_waiting, start_field, start_motion};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_first_q <= '0;
    end else begin
      pulse_first_q <= pulse_set;
    end
  end

  always_ff @(posedge clk) begin
    pulse_q <= (pulse_set & {9{rst_n}}) | pulse_first_q;
  end

  assign ack_q      = pulse_q[2:0];
  assign ack_motion = pulse_q[0];
  assign ack_field  = pulse_q[1];
  assign ack_stop   = pulse_q[2];
  assign event_bits = pulse_q[8:3];

  // --------------------------------------------------------------------------
  // Shadow configuration
  // --------------------------------------------------------------------------

  // The shadow is the first clk register on the cfg_* paths, and its load
  // enable comes from registers alone. It takes no reset. Its gate opens
  // while rst_n is low, so it copies the register file's settled values
  // during every core reset.
  logic shadow_clk;

  asw_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (start_job),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    job_frame_width      <= cfg_frame_width;
    job_frame_height     <= cfg_frame_height;
    job_cur_full_base    <= cfg_cur_full_base;
    job_cur_half_base    <= cfg_cur_half_base;
    job_cur_quarter_base <= cfg_cur_quarter_base;
    job_ref_full_base    <= cfg_ref_full_base;
    job_ref_half_base    <= cfg_ref_half_base;
    job_ref_quarter_base <= cfg_ref_quarter_base;
    job_full_stride      <= cfg_full_stride;
    job_half_stride      <= cfg_half_stride;
    job_quarter_stride   <= cfg_quarter_stride;
    job_vector_base      <= cfg_vector_base;
    job_vector_stride    <= cfg_vector_stride;
    job_source_base      <= cfg_source_base;
    job_dest_base        <= cfg_dest_base;
    job_channel_stride   <= cfg_channel_stride;
    job_time_ratio       <= cfg_time_ratio;
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  localparam int COUNTER_MOTION_CYCLES  = 0;
  localparam int COUNTER_FIELD_CYCLES   = 1;
  localparam int COUNTER_STROBES_MISSED = 2;
  localparam int COUNTER_READ_BEATS     = 3;
  localparam int COUNTERS               = 4;

  logic                motion_running;
  logic                field_running;
  logic                second_miss_q;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0] counter_step;
  logic [31:0]         counter_value [COUNTERS];

  assign motion_running = busy_q & ~job_field_q;
  assign field_running  = busy_q & job_field_q;

  // Two strobes missed in one cycle are counted in that cycle and the next.
  // Strobe edges lie at least two cycles apart, so the next cycle misses none.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_miss_q <= 1'b0;
    end else begin
      second_miss_q <= missed_count[1];
    end
  end

  // Clear and step of each counter
  assign counter_clear[COUNTER_MOTION_CYCLES]  = start_motion;
  assign counter_step[COUNTER_MOTION_CYCLES]   = motion_running;
  assign counter_clear[COUNTER_FIELD_CYCLES]   = start_field;
  assign counter_step[COUNTER_FIELD_CYCLES]    = field_running;
  assign counter_clear[COUNTER_STROBES_MISSED] = 1'b0;
  assign counter_step[COUNTER_STROBES_MISSED]  = (|missed_count) | second_miss_q;
  assign counter_clear[COUNTER_READ_BEATS]     = start_motion;
  assign counter_step[COUNTER_READ_BEATS]      = motion_running & read_beat;

  // The upper half steps on a registered flag of an all-ones lower half, so
  // no carry runs through 32 bits in one cycle. Every edge of the gated
  // clock is a step, a clear or a reset.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count_q;
    logic        low_full_q;

    asw_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_clear[c] | counter_step[c]),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || counter_clear[c]) begin
        count_q    <= '0;
        low_full_q <= 1'b0;
      end else begin
        count_q[15:0] <= count_q[15:0] + 16'd1;
        low_full_q    <= count_q[15:0] == 16'hFFFE;
        if (low_full_q) begin
          count_q[31:16] <= count_q[31:16] + 16'd1;
        end
      end
    end

    assign counter_value[c] = count_q;
  end

  assign counter_motion_cycles  = counter_value[COUNTER_MOTION_CYCLES];
  assign counter_field_cycles   = counter_value[COUNTER_FIELD_CYCLES];
  assign counter_strobes_missed = counter_value[COUNTER_STROBES_MISSED];
  assign counter_read_beats     = counter_value[COUNTER_READ_BEATS];

endmodule
