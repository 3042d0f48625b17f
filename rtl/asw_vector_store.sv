// ============================================================================
// asw_vector_store.sv -- vector banks with vector writer and reader
// ============================================================================

module asw_vector_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Job control
  input  logic         motion_start,
  input  logic         field_start,
  input  logic         job_field,
  input  logic         job_flush,
  input  logic [12:0]  job_frame_width,
  input  logic [12:0]  job_frame_height,
  input  logic [26:0]  job_vector_base,
  input  logic [10:0]  job_vector_stride,

  // Vectors from the search
  input  logic         vec_valid,
  input  logic [63:0]  vec_data,
  output logic         vec_space,

  // Vector writer
  output logic         vwrite_wr_aw_valid,
  input  logic         vwrite_wr_aw_ready,
  output logic [26:0]  vwrite_wr_aw_addr,
  output logic [3:0]   vwrite_wr_aw_len,
  output logic         vwrite_wr_w_valid,
  input  logic         vwrite_wr_w_ready,
  output logic [255:0] vwrite_wr_w_data,
  output logic [31:0]  vwrite_wr_w_strb,
  output logic         vwrite_wr_w_last,
  output logic         vectors_written,

  // Vector reader
  output logic         vread_rd_req_valid,
  input  logic         vread_rd_req_ready,
  output logic [26:0]  vread_rd_req_addr,
  output logic [3:0]   vread_rd_req_len,
  input  logic         vread_rd_rsp_valid,
  input  logic [255:0] vread_rd_rsp_data,
  input  logic         vread_rd_rsp_last,

  // Vectors to the extrapolator
  output logic         fvec_valid,
  input  logic         fvec_ready,
  output logic [63:0]  fvec_data
);

  // ==========================================================================
  // Job state
  // ==========================================================================

  logic start;
  logic clear;

  assign start = motion_start || field_start;
  assign clear = !rst_n || job_flush;

  // The kind of job is sampled at its start, which keeps the widely used
  // level local.
  logic active_q;
  logic field_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      active_q <= 1'b0;
      field_q  <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
      field_q  <= job_field;
    end
  end

  logic motion;
  logic field;

  assign motion = active_q && !field_q;
  assign field  = active_q && field_q;

  // ==========================================================================
  // Geometry
  // ==========================================================================

  logic [8:0] columns;
  logic [8:0] rows;
  logic [7:0] row_beats;
  logic       empty_frame;

  assign columns     = job_frame_width[12:4];
  assign rows        = job_frame_height[12:4] + {8'd0, (job_frame_height[3:0] != 4'd0)};
  assign row_beats   = {1'b0, columns[8:2]} + {7'd0, (columns[1:0] != 2'd0)};
  assign empty_frame = (columns == 9'd0) || (rows == 9'd0);

  // Sizes derived from the shadow configuration are registered at the job
  // start, so no path runs from the configuration into the counters.
  logic [8:0]  rows_q;
  logic [8:0]  last_column_q;
  logic [8:0]  before_last_column_q;
  logic [8:0]  last_row_q;
  logic [7:0]  row_beats_q;
  logic [7:0]  last_beat_q;
  logic        partial_row_q;
  logic        empty_q;
  logic [10:0] stride_q;

  always_ff @(posedge clk) begin
    if (start) begin
      rows_q               <= rows;
      last_column_q        <= columns - 9'd1;
      before_last_column_q <= columns - 9'd2;
      last_row_q           <= rows - 9'd1;
      row_beats_q          <= row_beats;
      last_beat_q          <= row_beats - 8'd1;
      partial_row_q        <= columns[1];
      empty_q              <= empty_frame;
      stride_q             <= job_vector_stride;
    end
  end

  // Rows being written into and read out of the banks. The search fills and
  // the vector writer drains in a motion job, and the vector reader fills
  // and the extrapolator drains in a field job.
  logic [8:0]  fill_row_q;
  logic [8:0]  fill_column_q;
  logic [8:0]  drain_row_q;
  logic [8:0]  drain_column_q;
  logic [26:0] row_address_q;
  logic [7:0]  row_beat_q;

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  logic        fill_write;
  logic        drain_read;
  logic        drain_wanted;
  logic [63:0] lane_q [4];
  logic [63:0] bank_write_data;
  logic [63:0] bank_read_data [2];
  logic        read_bank_q;
  logic [63:0] read_data;

  assign bank_write_data = field_q ? lane_q[0] : vec_data;

  // A read that meets a write on the same bank waits a cycle.
  assign drain_read = drain_wanted && !(fill_write && (fill_row_q[0] == drain_row_q[0]));

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = fill_write && (fill_row_q[0] == bank[0]);
    assign bank_read  = drain_read && (drain_row_q[0] == bank[0]);

    asw_sram_1rw_256x64 u_bank (
      .clk          (clk),
      .enable       (bank_write || bank_read),
      .write_enable (bank_write),
      .address      (bank_write ? fill_column_q[7:0] : drain_column_q[7:0]),
      .write_data   (bank_write_data),
      .read_data    (bank_read_data[bank])
    );
  end

  assign read_data = read_bank_q ? bank_read_data[1] : bank_read_data[0];

  always_ff @(posedge clk) begin
    if (drain_read) begin
      read_bank_q <= drain_row_q[0];
    end
  end

  // ==========================================================================
  // Beat lanes
  // ==========================================================================

  // Four entries of one beat. The vector writer shifts bank words in at the
  // top, and the vector reader loads a whole beat and shifts it out at the
  // bottom.
  logic lane_load;
  logic lane_shift;
  logic lane_clk;

  asw_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_load || lane_shift),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (lane_load) begin
      lane_q[0] <= vread_rd_rsp_data[63:0];
      lane_q[1] <= vread_rd_rsp_data[127:64];
      lane_q[2] <= vread_rd_rsp_data[191:128];
      lane_q[3] <= vread_rd_rsp_data[255:192];
    end else begin
      lane_q[0] <= lane_q[1];
      lane_q[1] <= lane_q[2];
      lane_q[2] <= lane_q[3];
      lane_q[3] <= read_data;
    end
  end

  // ==========================================================================
  // Burst address and length
  // ==========================================================================

  logic [26:0] beat_address;
  logic [7:0]  beats_left;
  logic [7:0]  page_left;
  logic [4:0]  burst_beats;

  assign beat_address = row_address_q + {19'd0, row_beat_q};
  assign beats_left   = row_beats_q - row_beat_q;
  assign page_left    = 8'd128 - {1'b0, beat_address[6:0]};

  // Bursts stop at 16 beats, at the row end and at a 4 KB boundary.
  always_comb begin
    burst_beats = 5'd16;
    if (beats_left < 8'd16) begin
      burst_beats = beats_left[4:0];
    end
    if (page_left < {3'd0, burst_beats}) begin
      burst_beats = page_left[4:0];
    end
  end

  logic        port_valid_q;
  logic [26:0] port_address_q;
  logic [3:0]  port_length_q;

  // ==========================================================================
  // Vector writer
  // ==========================================================================

  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_READ,
    WRITER_BEAT
  } writer_state_t;

  writer_state_t writer_state_q;
  logic [2:0]    reads_q;
  logic          shift_pending_q;
  logic [4:0]    burst_left_q;
  logic          w_valid_q;
  logic          w_last_q;
  logic          w_partial_q;
  logic          row_ready;
  logic          writer_start;
  logic          writer_beat_taken;
  logic          writer_row_done;

  assign row_ready         = (drain_row_q < fill_row_q) && (drain_row_q < rows_q);
  assign writer_start      = motion && (writer_state_q == WRITER_IDLE) && row_ready
                             && !port_valid_q;
  assign writer_beat_taken = w_valid_q && vwrite_wr_w_ready;
  assign writer_row_done   = writer_beat_taken && w_last_q && (row_beat_q == last_beat_q);

  always_ff @(posedge clk) begin
    if (clear) begin
      writer_state_q  <= WRITER_IDLE;
      reads_q         <= '0;
      shift_pending_q <= 1'b0;
      burst_left_q    <= '0;
      w_valid_q       <= 1'b0;
      w_last_q        <= 1'b0;
      w_partial_q     <= 1'b0;
    end else begin
      shift_pending_q <= motion && drain_read;
      case (writer_state_q)
        WRITER_IDLE: begin
          if (writer_start) begin
            writer_state_q <= WRITER_READ;
            reads_q        <= '0;
            burst_left_q   <= burst_beats;
          end
        end
        WRITER_READ: begin
          if (drain_read) begin
            reads_q <= reads_q + 3'd1;
          end
          if (reads_q == 3'd4 && shift_pending_q) begin
            writer_state_q <= WRITER_BEAT;
            w_valid_q      <= 1'b1;
            w_last_q       <= (burst_left_q == 5'd1);
            w_partial_q    <= partial_row_q && (row_beat_q == last_beat_q);
          end
        end
        default: begin
          if (writer_beat_taken) begin
            w_valid_q    <= 1'b0;
            burst_left_q <= burst_left_q - 5'd1;
            reads_q      <= '0;
            if (w_last_q) begin
              writer_state_q <= WRITER_IDLE;
            end else begin
              writer_state_q <= WRITER_READ;
            end
          end
        end
      endcase
    end
  end

  assign vwrite_wr_aw_valid = port_valid_q && !field_q;
  assign vwrite_wr_aw_addr  = port_address_q;
  assign vwrite_wr_aw_len   = port_length_q;
  assign vwrite_wr_w_valid  = w_valid_q;
  assign vwrite_wr_w_data   = {lane_q[3], lane_q[2], lane_q[1], lane_q[0]};
  assign vwrite_wr_w_strb   = w_partial_q ? 32'h0000_FFFF : 32'hFFFF_FFFF;
  assign vwrite_wr_w_last   = w_last_q;

  // ==========================================================================
  // Vector reader
  // ==========================================================================

  typedef enum logic [1:0] {
    READER_IDLE,
    READER_REQUEST,
    READER_WAIT,
    READER_WRITE
  } reader_state_t;

  reader_state_t reader_state_q;
  logic [1:0]    writes_q;
  logic          bank_free;
  logic          reader_start;
  logic          reader_row_done;

  // The bank of a row is free once the row two before it has been read out.
  assign bank_free       = ({1'b0, fill_row_q} <= {1'b0, drain_row_q} + 10'd1);
  assign reader_start    = field && (reader_state_q == READER_IDLE) && (fill_row_q < rows_q)
                           && bank_free && !empty_q;
  assign fill_write      = (motion && vec_valid) || (reader_state_q == READER_WRITE);
  assign reader_row_done = (reader_state_q == READER_WRITE) && (writes_q == 2'd3)
                           && (row_beat_q == last_beat_q);

  always_ff @(posedge clk) begin
    if (clear) begin
      reader_state_q <= READER_IDLE;
      writes_q       <= '0;
    end else begin
      case (reader_state_q)
        READER_IDLE: begin
          if (reader_start) begin
            reader_state_q <= READER_REQUEST;
          end
        end
        READER_REQUEST: begin
          if (vread_rd_req_ready) begin
            reader_state_q <= READER_WAIT;
          end
        end
        READER_WAIT: begin
          if (vread_rd_rsp_valid && vread_rd_rsp_last) begin
            reader_state_q <= READER_WRITE;
            writes_q       <= '0;
          end
        end
        default: begin
          writes_q <= writes_q + 2'd1;
          if (writes_q == 2'd3) begin
            reader_state_q <= READER_IDLE;
          end
        end
      endcase
    end
  end

  assign vread_rd_req_valid = port_valid_q && field_q;
  assign vread_rd_req_addr  = port_address_q;
  assign vread_rd_req_len   = port_length_q;

  assign lane_load  = (reader_state_q == READER_WAIT) && vread_rd_rsp_valid;
  assign lane_shift = shift_pending_q || (reader_state_q == READER_WRITE);

  // ==========================================================================
  // Request and address port
  // ==========================================================================

  // One register drives the AW port in a motion job and the request port in
  // a field job.
  logic port_taken;

  assign port_taken = port_valid_q && (field_q ? vread_rd_req_ready : vwrite_wr_aw_ready);

  always_ff @(posedge clk) begin
    if (clear) begin
      port_valid_q <= 1'b0;
    end else if (writer_start || reader_start) begin
      port_valid_q <= 1'b1;
    end else if (port_taken) begin
      port_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (writer_start || reader_start) begin
      port_address_q <= beat_address;
      port_length_q  <= field_q ? 4'd0 : burst_beats[3:0] - 4'd1;
    end
  end

  // ==========================================================================
  // Row and column counters
  // ==========================================================================

  logic drain_advance;
  logic extrapolator_read;

  always_ff @(posedge clk) begin
    if (clear || start) begin
      fill_row_q     <= '0;
      fill_column_q  <= '0;
      drain_row_q    <= '0;
      drain_column_q <= '0;
      row_beat_q     <= '0;
    end else begin
      if (motion && fill_write) begin
        if (fill_column_q == last_column_q) begin
          fill_column_q <= '0;
          fill_row_q    <= fill_row_q + 9'd1;
        end else begin
          fill_column_q <= fill_column_q + 9'd1;
        end
      end
      if (field && fill_write) begin
        if (reader_row_done) begin
          fill_column_q <= '0;
          fill_row_q    <= fill_row_q + 9'd1;
        end else begin
          fill_column_q <= fill_column_q + 9'd1;
        end
      end
      if (drain_advance) begin
        if (motion && writer_row_done) begin
          drain_column_q <= '0;
          drain_row_q    <= drain_row_q + 9'd1;
        end else if (field && drain_column_q == last_column_q) begin
          drain_column_q <= '0;
          drain_row_q    <= drain_row_q + 9'd1;
        end else begin
          drain_column_q <= drain_column_q + 9'd1;
        end
      end
      if (writer_row_done || reader_row_done) begin
        row_beat_q <= '0;
      end else if (writer_beat_taken || (reader_state_q == READER_WRITE && writes_q == 2'd3)) begin
        row_beat_q <= row_beat_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row_address_q <= job_vector_base;
    end else if (writer_row_done || reader_row_done) begin
      row_address_q <= row_address_q + {16'd0, stride_q};
    end
  end

  assign drain_advance = drain_read || writer_row_done;

  // ==========================================================================
  // Extrapolator port
  // ==========================================================================

  logic readable;
  logic read_pending_q;
  logic fvec_clk;

  assign readable          = (drain_row_q < rows_q)
                             && ((drain_row_q < fill_row_q) || (drain_column_q < fill_column_q));
  assign extrapolator_read = field && readable && !read_pending_q && (!fvec_valid || fvec_ready);
  assign drain_wanted      = (motion && writer_state_q == WRITER_READ && reads_q != 3'd4)
                             || extrapolator_read;

  asw_clock_gate u_fvec_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (fvec_clk)
  );

  always_ff @(posedge fvec_clk) begin
    fvec_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      read_pending_q <= 1'b0;
      fvec_valid     <= 1'b0;
    end else begin
      read_pending_q <= field && drain_read;
      if (read_pending_q) begin
        fvec_valid <= 1'b1;
      end else if (fvec_ready) begin
        fvec_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Search handshake
  // ==========================================================================

  // Space is withdrawn early. It drops while any of the next three vectors
  // would open a row whose bank is still draining, because the search may
  // test it before its previous vector has arrived. The level is formed
  // from registered counts only.
  logic opens_row;
  logic opens_next_row;
  logic this_bank_free;
  logic next_bank_free;

  assign opens_row      = (fill_column_q == 9'd0);
  assign opens_next_row = (fill_column_q == last_column_q) || (fill_column_q == before_last_column_q);
  assign this_bank_free = ({1'b0, fill_row_q} <= {1'b0, drain_row_q} + 10'd1);
  assign next_bank_free = (fill_row_q <= drain_row_q);

  // A frame without blocks has no rows to write, so the job ends at once.
  always_ff @(posedge clk) begin
    if (clear || start) begin
      vec_space       <= 1'b1;
      vectors_written <= !clear && motion_start && empty_frame;
    end else begin
      vec_space       <= !(opens_row && !this_bank_free) && !(opens_next_row && !next_bank_free);
      vectors_written <= motion && writer_row_done && (drain_row_q == last_row_q);
    end
  end

endmodule
