// ============================================================================
// asw_axi_read.sv -- AXI4 read master shared by three requesters
// ============================================================================

module asw_axi_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Job control
  input  logic         job_field,
  input  logic         job_flush,

  // Window fetch
  input  logic         fetch_rd_req_valid,
  output logic         fetch_rd_req_ready,
  input  logic [26:0]  fetch_rd_req_addr,
  input  logic [3:0]   fetch_rd_req_len,
  output logic         fetch_rd_rsp_valid,
  output logic [255:0] fetch_rd_rsp_data,
  output logic         fetch_rd_rsp_last,

  // Vector reader
  input  logic         vread_rd_req_valid,
  output logic         vread_rd_req_ready,
  input  logic [26:0]  vread_rd_req_addr,
  input  logic [3:0]   vread_rd_req_len,
  output logic         vread_rd_rsp_valid,
  output logic [255:0] vread_rd_rsp_data,
  output logic         vread_rd_rsp_last,

  // Projector
  input  logic         proj_rd_req_valid,
  output logic         proj_rd_req_ready,
  input  logic [26:0]  proj_rd_req_addr,
  input  logic [3:0]   proj_rd_req_len,
  output logic         proj_rd_rsp_valid,
  output logic [255:0] proj_rd_rsp_data,
  output logic         proj_rd_rsp_last,

  // AXI4 read master
  output logic [31:0]  m_axi_rd_araddr,
  output logic [7:0]   m_axi_rd_arlen,
  output logic         m_axi_rd_arvalid,
  input  logic         m_axi_rd_arready,
  input  logic [255:0] m_axi_rd_rdata,
  input  logic [1:0]   m_axi_rd_rresp,
  input  logic         m_axi_rd_rlast,
  input  logic         m_axi_rd_rvalid,
  output logic         m_axi_rd_rready,

  // Status
  output logic         read_idle,
  output logic         read_error,
  output logic         read_beat
);

  // The owner queue holds 64 bursts, and requests stop one burst early.
  localparam int POINTER_BITS = 6;
  localparam int OWNER_DEPTH  = 1 << POINTER_BITS;

  // ==========================================================================
  // Request selection
  // ==========================================================================

  logic fetch_ready_q;
  logic vread_ready_q;
  logic proj_ready_q;

  logic select_fetch;
  logic select_vread;
  logic select_proj;

  assign select_fetch = !job_field && fetch_rd_req_valid;
  assign select_vread = job_field && vread_rd_req_valid;
  assign select_proj  = job_field && !vread_rd_req_valid && proj_rd_req_valid;

  logic take_fetch;
  logic take_vread;
  logic take_proj;
  logic take;

  assign take_fetch = fetch_ready_q && fetch_rd_req_valid && !job_flush;
  assign take_vread = vread_ready_q && vread_rd_req_valid && !job_flush;
  assign take_proj  = proj_ready_q && proj_rd_req_valid && !job_flush;
  assign take       = take_fetch || take_vread || take_proj;

  logic [26:0] take_address;
  logic [3:0]  take_length;

  always_comb begin
    take_address = '0;
    take_length  = '0;
    if (take_fetch) begin
      take_address = fetch_rd_req_addr;
      take_length  = fetch_rd_req_len;
    end
    if (take_vread) begin
      take_address = vread_rd_req_addr;
      take_length  = vread_rd_req_len;
    end
    if (take_proj) begin
      take_address = proj_rd_req_addr;
      take_length  = proj_rd_req_len;
    end
  end

  // ==========================================================================
  // Skid entry and AR port register
  // ==========================================================================

  logic        skid_valid_q;
  logic [26:0] skid_address_q;
  logic [3:0]  skid_length_q;
  logic        skid_owner_q;

  logic        ar_valid_q;
  logic [26:0] ar_address_q;
  logic [3:0]  ar_length_q;
  logic        ar_owner_q;

  logic ar_free;
  logic ar_handshake;
  logic ar_load;
  logic skid_load;
  logic skid_valid_d;
  logic ar_valid_d;

  assign ar_free      = !ar_valid_q || m_axi_rd_arready;
  assign ar_handshake = ar_valid_q && m_axi_rd_arready;

  // A request taken while the skid is empty goes straight to the port when
  // the port register frees in the same cycle.
  always_comb begin
    ar_load      = 1'b0;
    skid_load    = 1'b0;
    skid_valid_d = skid_valid_q;
    if (job_flush) begin
      skid_valid_d = 1'b0;
    end else if (skid_valid_q) begin
      if (ar_free) begin
        ar_load      = 1'b1;
        skid_valid_d = 1'b0;
      end
    end else if (take) begin
      if (ar_free) begin
        ar_load = 1'b1;
      end else begin
        skid_load    = 1'b1;
        skid_valid_d = 1'b1;
      end
    end
    ar_valid_d = ar_free ? ar_load : 1'b1;
  end

  logic skid_clk;
  logic ar_clk;

  asw_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  asw_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_address_q <= take_address;
    skid_length_q  <= take_length;
    skid_owner_q   <= take_proj;
  end

  // Loading from the skid entry and taking a request never meet, so the
  // registered skid flag selects the source.
  always_ff @(posedge ar_clk) begin
    if (skid_valid_q) begin
      ar_address_q <= skid_address_q;
      ar_length_q  <= skid_length_q;
      ar_owner_q   <= skid_owner_q;
    end else begin
      ar_address_q <= take_address;
      ar_length_q  <= take_length;
      ar_owner_q   <= take_proj;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      ar_valid_q   <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_d;
      ar_valid_q   <= ar_valid_d;
    end
  end

  assign m_axi_rd_araddr  = {ar_address_q, 5'b00000};
  assign m_axi_rd_arlen   = {4'b0000, ar_length_q};
  assign m_axi_rd_arvalid = ar_valid_q && rst_n;

  // ==========================================================================
  // Owner queue
  // ==========================================================================

  // One bit per burst in address order, set when the projector owns it. In
  // a motion job every burst belongs to the window fetch.
  logic [OWNER_DEPTH-1:0]  owner_q;
  logic [POINTER_BITS-1:0] owner_write_q;
  logic [POINTER_BITS-1:0] owner_read_q;
  logic                    head_owner;
  logic                    burst_done;

  assign head_owner = owner_q[owner_read_q];
  assign burst_done = m_axi_rd_rvalid && m_axi_rd_rlast;

  always_ff @(posedge clk) begin
    if (ar_handshake) begin
      owner_q[owner_write_q] <= ar_owner_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_write_q <= '0;
      owner_read_q  <= '0;
    end else begin
      if (ar_handshake) begin
        owner_write_q <= owner_write_q + 1'b1;
      end
      if (burst_done) begin
        owner_read_q <= owner_read_q + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Bursts outstanding and request readiness
  // ==========================================================================

  logic [POINTER_BITS:0] bursts_q;
  logic [POINTER_BITS:0] bursts_d;
  logic                  skid_dropped;
  logic                  room;

  assign skid_dropped = job_flush && skid_valid_q;

  always_comb begin
    bursts_d = bursts_q;
    if (take) begin
      bursts_d = bursts_d + 1'b1;
    end
    if (burst_done) begin
      bursts_d = bursts_d - 1'b1;
    end
    if (skid_dropped) begin
      bursts_d = bursts_d - 1'b1;
    end
  end

  // The limit is taken from the registered count, one burst early, so the
  // R port does not reach the ready registers.
  assign room = !skid_valid_d && !job_flush && (bursts_q < (POINTER_BITS + 1)'(OWNER_DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursts_q      <= '0;
      fetch_ready_q <= 1'b0;
      vread_ready_q <= 1'b0;
      proj_ready_q  <= 1'b0;
      read_idle     <= 1'b1;
    end else begin
      bursts_q      <= bursts_d;
      fetch_ready_q <= room && select_fetch;
      vread_ready_q <= room && select_vread;
      proj_ready_q  <= room && select_proj;
      read_idle     <= (bursts_q == 0) && !take;
    end
  end

  assign fetch_rd_req_ready = fetch_ready_q;
  assign vread_rd_req_ready = vread_ready_q;
  assign proj_rd_req_ready  = proj_ready_q;

  // ==========================================================================
  // R port register and routing
  // ==========================================================================

  logic         beat_fetch_q;
  logic         beat_vread_q;
  logic         beat_proj_q;
  logic [255:0] rdata_q;
  logic         rlast_q;
  logic         data_clk;

  asw_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (m_axi_rd_rvalid),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rdata_q <= m_axi_rd_rdata;
    rlast_q <= m_axi_rd_rlast;
  end

  // Beats owed at a stop are taken and dropped here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_fetch_q <= 1'b0;
      beat_vread_q <= 1'b0;
      beat_proj_q  <= 1'b0;
      read_beat    <= 1'b0;
      read_error   <= 1'b0;
    end else begin
      beat_fetch_q <= m_axi_rd_rvalid && !job_flush && !job_field;
      beat_vread_q <= m_axi_rd_rvalid && !job_flush && job_field && !head_owner;
      beat_proj_q  <= m_axi_rd_rvalid && !job_flush && job_field && head_owner;
      read_beat    <= m_axi_rd_rvalid;
      read_error   <= m_axi_rd_rvalid && (m_axi_rd_rresp != 2'b00);
    end
  end

  assign m_axi_rd_rready = rst_n;

  assign fetch_rd_rsp_valid = beat_fetch_q;
  assign fetch_rd_rsp_data  = rdata_q;
  assign fetch_rd_rsp_last  = rlast_q;
  assign vread_rd_rsp_valid = beat_vread_q;
  assign vread_rd_rsp_data  = rdata_q;
  assign vread_rd_rsp_last  = rlast_q;
  assign proj_rd_rsp_valid  = beat_proj_q;
  assign proj_rd_rsp_data   = rdata_q;
  assign proj_rd_rsp_last   = rlast_q;

endmodule
