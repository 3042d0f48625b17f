// ============================================================================
// asw_axi_write.sv -- AXI4 write master shared by two requesters
// ============================================================================

module asw_axi_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Job control
  input  logic         job_field,
  input  logic         job_flush,

  // Vector writer
  input  logic         vwrite_wr_aw_valid,
  output logic         vwrite_wr_aw_ready,
  input  logic [26:0]  vwrite_wr_aw_addr,
  input  logic [3:0]   vwrite_wr_aw_len,
  input  logic         vwrite_wr_w_valid,
  output logic         vwrite_wr_w_ready,
  input  logic [255:0] vwrite_wr_w_data,
  input  logic [31:0]  vwrite_wr_w_strb,
  input  logic         vwrite_wr_w_last,

  // Projector
  input  logic         proj_wr_aw_valid,
  output logic         proj_wr_aw_ready,
  input  logic [26:0]  proj_wr_aw_addr,
  input  logic [3:0]   proj_wr_aw_len,
  input  logic         proj_wr_w_valid,
  output logic         proj_wr_w_ready,
  input  logic [255:0] proj_wr_w_data,
  input  logic [31:0]  proj_wr_w_strb,
  input  logic         proj_wr_w_last,

  // AXI4 write master
  output logic [31:0]  m_axi_wr_awaddr,
  output logic [7:0]   m_axi_wr_awlen,
  output logic         m_axi_wr_awvalid,
  input  logic         m_axi_wr_awready,
  output logic [255:0] m_axi_wr_wdata,
  output logic [31:0]  m_axi_wr_wstrb,
  output logic         m_axi_wr_wlast,
  output logic         m_axi_wr_wvalid,
  input  logic         m_axi_wr_wready,
  input  logic [1:0]   m_axi_wr_bresp,
  input  logic         m_axi_wr_bvalid,
  output logic         m_axi_wr_bready,

  // Status
  output logic         write_idle,
  output logic         write_error
);

  // Addresses may run at most four bursts ahead of their data, and at most
  // 64 bursts may wait for a response.
  localparam int OPEN_BURSTS = 4;
  localparam int OWED_BITS   = 6;

  // ==========================================================================
  // Requester selection
  // ==========================================================================

  // The vector writer owns the port in a motion job, the projector in a
  // field job, so no arbitration is needed.
  logic         aw_ready_q;
  logic         w_ready_q;
  logic         request_aw_valid;
  logic [26:0]  request_aw_address;
  logic [3:0]   request_aw_length;
  logic         request_w_valid;
  logic [255:0] request_w_data;
  logic [31:0]  request_w_strobe;
  logic         request_w_last;

  always_comb begin
    if (job_field) begin
      request_aw_valid   = proj_wr_aw_valid;
      request_aw_address = proj_wr_aw_addr;
      request_aw_length  = proj_wr_aw_len;
      request_w_valid    = proj_wr_w_valid;
      request_w_data     = proj_wr_w_data;
      request_w_strobe   = proj_wr_w_strb;
      request_w_last     = proj_wr_w_last;
    end else begin
      request_aw_valid   = vwrite_wr_aw_valid;
      request_aw_address = vwrite_wr_aw_addr;
      request_aw_length  = vwrite_wr_aw_len;
      request_w_valid    = vwrite_wr_w_valid;
      request_w_data     = vwrite_wr_w_data;
      request_w_strobe   = vwrite_wr_w_strb;
      request_w_last     = vwrite_wr_w_last;
    end
  end

  logic aw_take;
  logic w_take;

  assign aw_take = aw_ready_q && request_aw_valid && !job_flush;
  assign w_take  = w_ready_q && request_w_valid && !job_flush;

  // ==========================================================================
  // Open bursts
  // ==========================================================================

  // Lengths of the bursts whose address has reached the port and whose data
  // has not all been loaded. A stop completes them from this queue.
  logic [3:0] open_length_q [OPEN_BURSTS];
  logic [1:0] open_write_q;
  logic [1:0] open_read_q;
  logic [2:0] open_count_q;
  logic [3:0] beats_sent_q;
  logic [3:0] head_length;
  logic       burst_open;

  assign head_length = open_length_q[open_read_q];

  // ==========================================================================
  // AW skid entry and port register
  // ==========================================================================

  logic        aw_skid_valid_q;
  logic [26:0] aw_skid_address_q;
  logic [3:0]  aw_skid_length_q;

  logic        aw_valid_q;
  logic [26:0] aw_address_q;
  logic [3:0]  aw_length_q;

  logic [OWED_BITS:0] owed_q;

  logic aw_port_free;
  logic aw_room;
  logic aw_load;
  logic aw_skid_load;
  logic aw_skid_valid_d;
  logic aw_valid_d;

  assign aw_port_free = !aw_valid_q || m_axi_wr_awready;
  assign aw_room      = !open_count_q[2] && !owed_q[OWED_BITS];

  always_comb begin
    aw_load         = 1'b0;
    aw_skid_load    = 1'b0;
    aw_skid_valid_d = aw_skid_valid_q;
    if (job_flush) begin
      aw_skid_valid_d = 1'b0;
    end else if (aw_skid_valid_q) begin
      if (aw_port_free && aw_room) begin
        aw_load         = 1'b1;
        aw_skid_valid_d = 1'b0;
      end
    end else if (aw_take) begin
      if (aw_port_free && aw_room) begin
        aw_load = 1'b1;
      end else begin
        aw_skid_load    = 1'b1;
        aw_skid_valid_d = 1'b1;
      end
    end
    aw_valid_d = aw_port_free ? aw_load : 1'b1;
  end

  logic aw_skid_clk;
  logic aw_clk;

  asw_clock_gate u_aw_skid_gate (
    .clk         (clk),
    .enable      (aw_skid_load),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (aw_skid_clk)
  );

  asw_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_load),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_skid_clk) begin
    aw_skid_address_q <= request_aw_address;
    aw_skid_length_q  <= request_aw_length;
  end

  // Loading from the skid entry and taking a request never meet, so the
  // registered skid flag selects the source. Port inputs then reach only
  // the gate enables, not the wide data multiplexers.
  logic [3:0] aw_load_length;

  assign aw_load_length = aw_skid_valid_q ? aw_skid_length_q : request_aw_length;

  always_ff @(posedge aw_clk) begin
    aw_address_q <= aw_skid_valid_q ? aw_skid_address_q : request_aw_address;
    aw_length_q  <= aw_load_length;
  end

  assign m_axi_wr_awaddr  = {aw_address_q, 5'b00000};
  assign m_axi_wr_awlen   = {4'b0000, aw_length_q};
  assign m_axi_wr_awvalid = aw_valid_q && rst_n;

  // ==========================================================================
  // W skid entry and port register
  // ==========================================================================

  logic         w_skid_valid_q;
  logic [255:0] w_skid_data_q;
  logic [31:0]  w_skid_strobe_q;
  logic         w_skid_last_q;

  logic         w_valid_q;
  logic [255:0] w_data_q;
  logic [31:0]  w_strobe_q;
  logic         w_last_q;

  logic w_port_free;
  logic w_load;
  logic w_skid_load;
  logic w_skid_valid_d;
  logic w_valid_d;
  logic load_last;

  assign w_port_free = !w_valid_q || m_axi_wr_wready;

  // A first beat waits for the cycle after its address is loaded. Letting it
  // rise with the address put AWREADY in front of the W clock gate enables,
  // 30 ps short of their gating check after global route.
  assign burst_open = (open_count_q != 0);

  // During a stop every open burst is finished with beats whose strobes are
  // all low, so the slave still sees the lengths that it was promised.
  always_comb begin
    w_load         = 1'b0;
    w_skid_load    = 1'b0;
    w_skid_valid_d = w_skid_valid_q;
    if (job_flush) begin
      w_skid_valid_d = 1'b0;
      if (w_port_free && burst_open) begin
        w_load = 1'b1;
      end
    end else if (w_skid_valid_q) begin
      if (w_port_free && burst_open) begin
        w_load         = 1'b1;
        w_skid_valid_d = 1'b0;
      end
    end else if (w_take) begin
      if (w_port_free && burst_open) begin
        w_load = 1'b1;
      end else begin
        w_skid_load    = 1'b1;
        w_skid_valid_d = 1'b1;
      end
    end
    w_valid_d = w_port_free ? w_load : 1'b1;
  end

  always_comb begin
    if (job_flush) begin
      load_last = (beats_sent_q == head_length);
    end else if (w_skid_valid_q) begin
      load_last = w_skid_last_q;
    end else begin
      load_last = request_w_last;
    end
  end

  logic w_skid_clk;
  logic w_data_clk;
  logic w_control_clk;

  asw_clock_gate u_w_skid_gate (
    .clk         (clk),
    .enable      (w_skid_load),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (w_skid_clk)
  );

  asw_clock_gate u_w_data_gate (
    .clk         (clk),
    .enable      (w_load && !job_flush),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (w_data_clk)
  );

  always_ff @(posedge w_skid_clk) begin
    w_skid_data_q   <= request_w_data;
    w_skid_strobe_q <= request_w_strobe;
    w_skid_last_q   <= request_w_last;
  end

  asw_clock_gate u_w_control_gate (
    .clk         (clk),
    .enable      (w_load),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (w_control_clk)
  );

  always_ff @(posedge w_data_clk) begin
    w_data_q <= w_skid_valid_q ? w_skid_data_q : request_w_data;
  end

  always_ff @(posedge w_control_clk) begin
    w_last_q <= load_last;
    if (job_flush) begin
      w_strobe_q <= '0;
    end else if (w_skid_valid_q) begin
      w_strobe_q <= w_skid_strobe_q;
    end else begin
      w_strobe_q <= request_w_strobe;
    end
  end

  assign m_axi_wr_wdata  = w_data_q;
  assign m_axi_wr_wstrb  = w_strobe_q;
  assign m_axi_wr_wlast  = w_last_q;
  assign m_axi_wr_wvalid = w_valid_q && rst_n;

  // ==========================================================================
  // Open burst queue
  // ==========================================================================

  logic open_push;
  logic open_pop;

  assign open_push = aw_load;
  assign open_pop  = w_load && load_last;

  always_ff @(posedge clk) begin
    if (open_push) begin
      open_length_q[open_write_q] <= aw_load_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_write_q <= '0;
      open_read_q  <= '0;
      open_count_q <= '0;
      beats_sent_q <= '0;
    end else begin
      if (open_push) begin
        open_write_q <= open_write_q + 1'b1;
      end
      if (open_pop) begin
        open_read_q <= open_read_q + 1'b1;
      end
      if (open_push && !open_pop) begin
        open_count_q <= open_count_q + 1'b1;
      end else if (open_pop && !open_push) begin
        open_count_q <= open_count_q - 1'b1;
      end
      if (open_pop) begin
        beats_sent_q <= '0;
      end else if (w_load) begin
        beats_sent_q <= beats_sent_q + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic [OWED_BITS:0] owed_d;

  always_comb begin
    owed_d = owed_q;
    if (aw_load) begin
      owed_d = owed_d + 1'b1;
    end
    if (m_axi_wr_bvalid) begin
      owed_d = owed_d - 1'b1;
    end
  end

  assign m_axi_wr_bready = rst_n;

  // ==========================================================================
  // Control registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_skid_valid_q <= 1'b0;
      aw_valid_q      <= 1'b0;
      w_skid_valid_q  <= 1'b0;
      w_valid_q       <= 1'b0;
      owed_q          <= '0;
      aw_ready_q      <= 1'b0;
      w_ready_q       <= 1'b0;
      write_idle      <= 1'b1;
      write_error     <= 1'b0;
    end else begin
      aw_skid_valid_q <= aw_skid_valid_d;
      aw_valid_q      <= aw_valid_d;
      w_skid_valid_q  <= w_skid_valid_d;
      w_valid_q       <= w_valid_d;
      owed_q          <= owed_d;
      aw_ready_q      <= !aw_skid_valid_d && !job_flush;
      w_ready_q       <= !w_skid_valid_d && !job_flush;
      write_idle      <= (owed_d == 0) && !aw_skid_valid_d && !w_skid_valid_d
                         && !w_valid_d;
      write_error     <= m_axi_wr_bvalid && (m_axi_wr_bresp != 2'b00);
    end
  end

  assign vwrite_wr_aw_ready = aw_ready_q && !job_field;
  assign vwrite_wr_w_ready  = w_ready_q && !job_field;
  assign proj_wr_aw_ready   = aw_ready_q && job_field;
  assign proj_wr_w_ready    = w_ready_q && job_field;

endmodule
