// ============================================================================
// field_profile.sv -- cycle profile of field jobs around the testbench
// ============================================================================

module asw_field_profile;

  asw_tb tb ();

  // Causes, in the order of the table
  localparam int ROW_WRITE        = 0;
  localparam int ROW_EMPTY        = 1;
  localparam int TOP_LINE         = 2;
  localparam int SOURCE_NOT_SENT  = 3;
  localparam int SOURCE_IN_FLIGHT = 4;
  localparam int WRITE_CHANNEL    = 5;
  localparam int VECTOR_READ      = 6;
  localparam int EXTRAPOLATION    = 7;
  localparam int MULTIPLY         = 8;
  localparam int JOB_START        = 9;
  localparam int JOB_END          = 10;
  localparam int UNEXPLAINED      = 11;
  localparam int CAUSES           = 12;

  // Where a stall cycle sits
  localparam int MID_BLOCK  = 0;
  localparam int BLOCK_TURN = 1;
  localparam int ROW_TURN   = 2;

  // Why a source request is not yet taken
  localparam int VECTOR_FIRST = 0;
  localparam int NOT_TAKEN    = 1;
  localparam int NOT_FORMED   = 2;

  // States of the projector's upcoming vector
  localparam logic [1:0] UPCOMING_MULTIPLY = 2'd1;
  localparam logic [1:0] UPCOMING_READY    = 2'd2;

  // Block row classes
  localparam int FIRST_ROW = 0;
  localparam int INNER_ROW = 1;
  localparam int LAST_ROW  = 2;

  string cause_names [CAUSES] = '{"row_write", "row_empty", "top_line", "source_not_sent",
                                   "source_in_flight", "write_channel", "vector_read", "extrapolation",
                                   "multiply", "job_start", "job_end", "unexplained"};
  string place_names [3]      = '{"mid_block", "block_turn", "row_turn"};
  string unsent_names [3]     = '{"vector_first", "not_taken", "not_formed"};
  string class_names [3]      = '{"first_row", "inner_rows", "last_row"};

  string  drop_name;
  int     drop_cause;
  int     job;
  bit     open_q;
  bit     started_q;
  longint window;
  longint counts [CAUSES];
  longint stalls [CAUSES][3];
  longint unsent [3];
  longint class_cycles [3];
  longint class_blocks [3];
  longint class_empty [3];
  longint pending [CAUSES][3];
  longint pending_class [3];
  longint datapath_rows;
  longint rows_written;
  longint rows_empty;
  longint rows_two_beats;
  longint rows_below;
  longint written_in_block;
  longint written_rows [2][17];
  longint blocks_claimed;
  longint blocks_packed;
  longint chunks_released;
  longint requests_taken;
  longint read_beats;
  longint source_beats;
  longint vector_beats;
  longint write_beats;
  longint write_bursts;
  longint responses;
  longint strobe_cycle;
  longint strobe_lead;
  longint first_taken;
  longint first_chunk;
  longint first_vector;
  longint first_ready;
  longint first_fire;
  longint last_fire;
  longint last_write;
  longint columns;
  longint block_rows;
  longint total_lines;
  longint cycle_count;
  bit     strobe_last_q;
  bit     register_due_q;

  initial begin
    job          = 0;
    open_q       = 0;
    strobe_cycle = -1;
    drop_cause   = -1;
    if ($value$plusargs("profile_drop=%s", drop_name)) begin
      for (int cause = 0; cause < CAUSES; cause++)
        if (cause_names[cause] == drop_name)
          drop_cause = cause;
      if (drop_cause < 0)
        $display("PROFILE error unknown cause %s", drop_name);
      else
        $display("PROFILE note cause %s is left out of the totals", drop_name);
    end
  end

  // ==========================================================================
  // Probes
  // ==========================================================================

  wire       field_start    = tb.dut.u_projector.field_start;
  wire       field_done     = tb.dut.u_job_ctrl.field_finished;
  wire       consume_fire   = tb.dut.u_projector.consume_fire;
  wire       block_start    = tb.dut.u_projector.block_start;
  wire       advance        = tb.dut.u_projector.advance;
  wire       consume_ready  = tb.dut.u_projector.consume_ready;
  wire       running        = tb.dut.u_projector.running_q;
  wire       pack_row       = tb.dut.u_projector.pack_second_half;
  wire       first_beat     = tb.dut.u_projector.first_beat;
  wire       second_beat    = tb.dut.u_projector.second_beat;
  wire       request_held   = tb.dut.u_projector.request_valid_q;
  wire       chunk_release  = tb.dut.u_projector.chunk_released;
  wire       block_claim    = tb.dut.u_projector.block_claim;
  wire       pack_start     = tb.dut.u_projector.pack_start;
  wire       vector_take    = tb.dut.u_projector.vector_take;
  wire [4:0] line           = tb.dut.u_projector.consume_line_q;
  wire [4:0] rows_left      = tb.dut.u_projector.block_rows_q;
  wire [1:0] upcoming_state = tb.dut.u_projector.upcoming_state_q;

  wire       request_taken  = tb.dut.u_axi_read.take_proj;
  wire       vector_first   = tb.dut.u_axi_read.vread_rd_req_valid;
  wire       source_beat    = tb.dut.u_axi_read.proj_rd_rsp_valid;
  wire       vector_beat    = tb.dut.u_axi_read.vread_rd_rsp_valid;

  // A vector at the extrapolator's input, inside it or at its output
  wire       extrapolating  = tb.dut.u_vector_store.fvec_valid || tb.dut.u_extrapolator.busy_q
                              || tb.dut.u_extrapolator.pvec_valid;

  wire       read_beat      = tb.dut.m_axi_rd_rvalid && tb.dut.m_axi_rd_rready;
  wire       write_beat     = tb.dut.m_axi_wr_wvalid && tb.dut.m_axi_wr_wready;
  wire       write_burst    = tb.dut.m_axi_wr_awvalid && tb.dut.m_axi_wr_awready;
  wire       response       = tb.dut.m_axi_wr_bvalid && tb.dut.m_axi_wr_bready;

  // ==========================================================================
  // Job window
  // ==========================================================================

  // The window opens with the field_start pulse, the first cycle that
  // FIELD_CYCLES counts, and closes with the cycle in which the job
  // controller sets FIELD_DONE, the last one it counts.
  task automatic open_window();
    open_q    = 1;
    started_q = 0;
    window    = 0;
    foreach (counts[cause]) begin
      counts[cause] = 0;
      for (int place = 0; place < 3; place++) begin
        stalls[cause][place]  = 0;
        pending[cause][place] = 0;
      end
    end
    for (int index = 0; index < 3; index++) begin
      unsent[index]        = 0;
      class_cycles[index]  = 0;
      class_blocks[index]  = 0;
      class_empty[index]   = 0;
      pending_class[index] = 0;
    end
    datapath_rows    = 0;
    rows_written     = 0;
    rows_empty       = 0;
    rows_two_beats   = 0;
    rows_below       = 0;
    written_in_block = 0;
    for (int index = 0; index <= 16; index++) begin
      written_rows[0][index] = 0;
      written_rows[1][index] = 0;
    end
    blocks_claimed  = 0;
    blocks_packed   = 0;
    chunks_released = 0;
    requests_taken  = 0;
    read_beats      = 0;
    source_beats    = 0;
    vector_beats    = 0;
    write_beats     = 0;
    write_bursts    = 0;
    responses       = 0;
    first_taken     = -1;
    first_chunk     = -1;
    first_vector    = -1;
    first_ready     = -1;
    first_fire      = -1;
    last_fire       = -1;
    last_write      = -1;
    strobe_lead     = (strobe_cycle >= 0) ? cycle_count - strobe_cycle : -1;
    columns         = longint'(tb.dut.u_projector.columns);
    block_rows      = longint'(tb.dut.u_projector.rows);
    total_lines     = 17 * columns * block_rows;
  endtask

  function automatic int row_class(longint block);
    longint block_row;
    block_row = block / columns;
    if (block_row == 0)
      return FIRST_ROW;
    if (block_row == block_rows - 1)
      return LAST_ROW;
    return INNER_ROW;
  endfunction

  // Written rows of the block just packed, last block row apart
  function automatic void count_block();
    written_rows[row_class(blocks_packed - 1) == LAST_ROW][written_in_block]++;
  endfunction

  function automatic void add(int cause, longint cycles);
    if (cause != drop_cause)
      counts[cause] += cycles;
  endfunction

  // ==========================================================================
  // One cycle
  // ==========================================================================

  task automatic classify();
    int     cause;
    int     place;
    longint block;
    longint lines_needed;

    window++;

    // Position of the consumer
    block = block_start ? blocks_claimed : blocks_claimed - 1;
    if (block_start && (blocks_claimed % columns) == 0)
      place = ROW_TURN;
    else if (block_start)
      place = BLOCK_TURN;
    else
      place = MID_BLOCK;

    // Cause of the cycle
    if (consume_fire && line == 5'd0) begin
      cause = TOP_LINE;
    end else if (consume_fire) begin
      cause = ROW_WRITE;
      datapath_rows++;
    end else if (!started_q) begin
      cause = JOB_START;
    end else if (!running) begin
      cause = UNEXPLAINED;
    end else if (!advance) begin
      cause = WRITE_CHANNEL;
    end else if (!consume_ready) begin
      lines_needed = 4 * (chunks_released + 1);
      if (lines_needed > total_lines)
        lines_needed = total_lines;
      if (requests_taken >= lines_needed) begin
        cause = SOURCE_IN_FLIGHT;
      end else begin
        cause = SOURCE_NOT_SENT;
        if (request_held && vector_first)
          unsent[VECTOR_FIRST]++;
        else if (request_held)
          unsent[NOT_TAKEN]++;
        else
          unsent[NOT_FORMED]++;
      end
    end else if (block_start && upcoming_state == UPCOMING_MULTIPLY) begin
      cause = MULTIPLY;
    end else if (block_start && extrapolating) begin
      cause = EXTRAPOLATION;
    end else if (block_start) begin
      cause = VECTOR_READ;
    end else begin
      cause = UNEXPLAINED;
    end

    // Stall cycles after the last datapath cycle belong to the job's end,
    // so they are held back until the next datapath cycle shows that they
    // were not the last.
    if (consume_fire) begin
      if (!started_q)
        first_fire = window;
      started_q = 1;
      last_fire = window;
      for (int index = 0; index < CAUSES; index++) begin
        for (int where = 0; where < 3; where++) begin
          add(index, pending[index][where]);
          stalls[index][where] += pending[index][where];
          pending[index][where] = 0;
        end
      end
      for (int index = 0; index < 3; index++) begin
        class_cycles[index] += pending_class[index];
        pending_class[index] = 0;
      end
      class_cycles[row_class(block)]++;
    end

    if (cause == TOP_LINE || cause == JOB_START) begin
      add(cause, 1);
    end else if (cause != ROW_WRITE) begin
      pending[cause][place]++;
      pending_class[row_class(block)]++;
    end

    // Events
    if (block_claim) begin
      class_blocks[row_class(blocks_claimed)]++;
      blocks_claimed++;
    end
    if (chunk_release)
      chunks_released++;
    if (request_taken) begin
      requests_taken++;
      if (first_taken < 0)
        first_taken = window;
    end
    if (consume_ready && first_chunk < 0)
      first_chunk = window;
    if (vector_take && first_vector < 0)
      first_vector = window;
    if (upcoming_state == UPCOMING_READY && first_ready < 0)
      first_ready = window;
    if (pack_start) begin
      if (blocks_packed > 0)
        count_block();
      blocks_packed++;
      written_in_block = 0;
    end
    if (pack_row) begin
      if (first_beat || second_beat) begin
        rows_written++;
        written_in_block++;
      end else begin
        rows_empty++;
        class_empty[row_class(blocks_packed - 1)]++;
        if (rows_left == 5'd0)
          rows_below++;
      end
      if (first_beat && second_beat)
        rows_two_beats++;
    end
    if (read_beat)
      read_beats++;
    if (source_beat)
      source_beats++;
    if (vector_beat)
      vector_beats++;
    if (write_beat) begin
      write_beats++;
      last_write = window;
    end
    if (write_burst)
      write_bursts++;
    if (response)
      responses++;
  endtask

  // ==========================================================================
  // Report
  // ==========================================================================

  // Stall cycles still held back belong to the job's end. Datapath cycles of
  // rows are split by what the packing stage found, two cycles a row.
  task automatic close_window();
    longint stalled;
    if (blocks_packed > 0)
      count_block();
    stalled = 0;
    for (int index = 0; index < CAUSES; index++)
      for (int where = 0; where < 3; where++)
        stalled += pending[index][where];
    add(JOB_END, stalled);
    add(ROW_WRITE, 2 * rows_written);
    add(ROW_EMPTY, 2 * rows_empty);

    $display("PROFILE job %0d window %0d blocks %0d columns %0d rows %0d", job, window, blocks_claimed,
             columns, block_rows);
    for (int cause = 0; cause < CAUSES; cause++)
      $display("PROFILE job %0d cause %s %0d", job, cause_names[cause], counts[cause]);
    for (int cause = 0; cause < CAUSES; cause++)
      for (int place = 0; place < 3; place++)
        if (stalls[cause][place] != 0)
          $display("PROFILE job %0d stall %s %s %0d", job, cause_names[cause], place_names[place],
                   stalls[cause][place]);
    for (int index = 0; index < 3; index++)
      $display("PROFILE job %0d unsent %s %0d", job, unsent_names[index], unsent[index]);
    for (int index = 0; index < 3; index++)
      $display("PROFILE job %0d class %s cycles %0d blocks %0d empty_rows %0d", job, class_names[index],
               class_cycles[index], class_blocks[index], class_empty[index]);
    $display("PROFILE job %0d datapath_rows %0d rows_written %0d rows_empty %0d rows_below %0d rows_two_beats %0d",
             job, datapath_rows, rows_written, rows_empty, rows_below, rows_two_beats);
    for (int last = 0; last < 2; last++)
      for (int index = 0; index <= 16; index++)
        if (written_rows[last][index] != 0)
          $display("PROFILE job %0d written %s %0d blocks %0d", job, last ? "last_row" : "other_rows", index,
                   written_rows[last][index]);
    $display("PROFILE job %0d beats read %0d source %0d vector %0d write %0d bursts %0d responses %0d", job,
             read_beats, source_beats, vector_beats, write_beats, write_bursts, responses);
    $display("PROFILE job %0d start strobe %0d taken %0d chunk %0d vector %0d ready %0d fire %0d", job,
             strobe_lead, first_taken, first_chunk, first_vector, first_ready, first_fire);
    $display("PROFILE job %0d end last_fire %0d last_write %0d", job, last_fire, last_write);
  endtask

  // Signals are sampled at the falling edge, when every value of the cycle
  // has settled and none of the next has been driven.
  always @(negedge tb.clk) begin
    cycle_count++;

    if (tb.dut.field_strobe && !strobe_last_q)
      strobe_cycle = cycle_count;
    strobe_last_q = tb.dut.field_strobe;

    // FIELD_CYCLES as the register file reads it, one cycle after the end
    if (register_due_q) begin
      $display("PROFILE job %0d register %0d", job - 1, tb.dut.field_cycles);
      register_due_q = 0;
    end

    if (field_start) begin
      if (open_q)
        $display("PROFILE error job %0d restarted before FIELD_DONE", job);
      open_window();
    end

    if (open_q) begin
      classify();
      if (field_done) begin
        close_window();
        open_q         = 0;
        register_due_q = 1;
        job++;
      end else if (!tb.dut.u_job_ctrl.busy_q && !field_start) begin
        $display("PROFILE error job %0d ended without FIELD_DONE", job);
        open_q = 0;
        job++;
      end
    end
  end

  final begin
    if (open_q)
      $display("PROFILE error job %0d still running at the end", job);
    $display("PROFILE jobs %0d", job);
  end

endmodule
