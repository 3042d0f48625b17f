// ============================================================================
// asw.sv -- motion extrapolation block, top level
// ============================================================================

module asw #(
  parameter int SAD_ELEMENTS = 12
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,

  // Display timing
  input  logic         field_strobe,
  output logic         irq,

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

  // AXI4-Lite slave
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The logic of each domain resets from a register of its pin, so the pin
  // itself drives only the handshake gating below and every reset tree
  // starts from a flop. The units enter and leave reset one cycle of their
  // own clock after the pin.
  logic core_rst_n_q;
  logic lite_rst_n_q;

  always_ff @(posedge clk) begin
    core_rst_n_q <= rst_n;
  end

  always_ff @(posedge lite_clk) begin
    lite_rst_n_q <= lite_rst_n;
  end

  // --------------------------------------------------------------------------
  // Port handshakes
  // --------------------------------------------------------------------------

  logic         read_arvalid;
  logic         read_arready;
  logic         read_rvalid;

  logic         write_awvalid;
  logic         write_awready;
  logic         write_wvalid;
  logic         write_wready;
  logic         write_bvalid;

  logic         lite_awvalid;
  logic         lite_awready;
  logic         lite_wvalid;
  logic         lite_wready;
  logic         lite_bvalid;
  logic         lite_bready;
  logic         lite_arvalid;
  logic         lite_arready;
  logic         lite_rvalid;
  logic         lite_rready;

  // The registered READY and VALID values are zero only from the third
  // cycle of a reset, so every handshake signal at the ports is gated by its
  // domain's reset pin. The inputs are gated as well, so that a unit never
  // counts a transfer that its port did not make.
  assign m_axi_rd_arvalid = read_arvalid & rst_n;
  assign read_arready     = m_axi_rd_arready & rst_n;
  assign read_rvalid      = m_axi_rd_rvalid & rst_n;

  assign m_axi_wr_awvalid = write_awvalid & rst_n;
  assign m_axi_wr_wvalid  = write_wvalid & rst_n;
  assign write_awready    = m_axi_wr_awready & rst_n;
  assign write_wready     = m_axi_wr_wready & rst_n;
  assign write_bvalid     = m_axi_wr_bvalid & rst_n;

  // RREADY and BREADY follow the pin alone and are high in every cycle in
  // which rst_n is high, the first one after a reset included. No beat or
  // response can arrive in that cycle, because the NoC side resets with the
  // same pin and no request has been sent yet.
  assign m_axi_rd_rready  = rst_n;
  assign m_axi_wr_bready  = rst_n;

  assign s_axil_awready   = lite_awready & lite_rst_n;
  assign s_axil_wready    = lite_wready & lite_rst_n;
  assign s_axil_bvalid    = lite_bvalid & lite_rst_n;
  assign s_axil_arready   = lite_arready & lite_rst_n;
  assign s_axil_rvalid    = lite_rvalid & lite_rst_n;
  assign lite_awvalid     = s_axil_awvalid & lite_rst_n;
  assign lite_wvalid      = s_axil_wvalid & lite_rst_n;
  assign lite_bready      = s_axil_bready & lite_rst_n;
  assign lite_arvalid     = s_axil_arvalid & lite_rst_n;
  assign lite_rready      = s_axil_rready & lite_rst_n;

  // --------------------------------------------------------------------------
  // Configuration and commands
  // --------------------------------------------------------------------------

  logic [12:0]  cfg_frame_width;
  logic [12:0]  cfg_frame_height;
  logic [26:0]  cfg_cur_full_base;
  logic [26:0]  cfg_cur_half_base;
  logic [26:0]  cfg_cur_quarter_base;
  logic [26:0]  cfg_ref_full_base;
  logic [26:0]  cfg_ref_half_base;
  logic [26:0]  cfg_ref_quarter_base;
  logic [10:0]  cfg_full_stride;
  logic [10:0]  cfg_half_stride;
  logic [10:0]  cfg_quarter_stride;
  logic [26:0]  cfg_vector_base;
  logic [10:0]  cfg_vector_stride;
  logic [26:0]  cfg_source_base;
  logic [26:0]  cfg_dest_base;
  logic [10:0]  cfg_channel_stride;
  logic [15:0]  cfg_time_ratio;

  logic         cmd_motion;
  logic         cmd_field;
  logic         cmd_stop;
  logic         ack_motion;
  logic         ack_field;
  logic         ack_stop;
  logic [5:0]   event_bits;
  logic [3:0]   status_bits;

  logic [31:0]  candidate_count;
  logic [31:0]  candidate_signature;
  logic [31:0]  stall_cycles;
  logic [31:0]  stall_events;
  logic [31:0]  motion_cycles;
  logic [31:0]  field_cycles;
  logic [31:0]  strobes_missed;
  logic [31:0]  read_beats;

  // --------------------------------------------------------------------------
  // Job control
  // --------------------------------------------------------------------------

  logic [12:0]  job_frame_width;
  logic [12:0]  job_frame_height;
  logic [26:0]  job_cur_full_base;
  logic [26:0]  job_cur_half_base;
  logic [26:0]  job_cur_quarter_base;
  logic [26:0]  job_ref_full_base;
  logic [26:0]  job_ref_half_base;
  logic [26:0]  job_ref_quarter_base;
  logic [10:0]  job_full_stride;
  logic [10:0]  job_half_stride;
  logic [10:0]  job_quarter_stride;
  logic [26:0]  job_vector_base;
  logic [10:0]  job_vector_stride;
  logic [26:0]  job_source_base;
  logic [26:0]  job_dest_base;
  logic [10:0]  job_channel_stride;
  logic [15:0]  job_time_ratio;

  logic         motion_start;
  logic         field_start;
  logic         job_field;
  logic         job_flush;
  logic         motion_done;
  logic         vectors_written;
  logic         field_blocks_done;
  logic         read_idle;
  logic         write_idle;
  logic         read_error;
  logic         write_error;
  logic         read_beat;

  // --------------------------------------------------------------------------
  // Read requesters
  // --------------------------------------------------------------------------

  logic         fetch_rd_req_valid;
  logic         fetch_rd_req_ready;
  logic [26:0]  fetch_rd_req_addr;
  logic [3:0]   fetch_rd_req_len;
  logic         fetch_rd_rsp_valid;
  logic [255:0] fetch_rd_rsp_data;
  logic         fetch_rd_rsp_last;

  logic         vread_rd_req_valid;
  logic         vread_rd_req_ready;
  logic [26:0]  vread_rd_req_addr;
  logic [3:0]   vread_rd_req_len;
  logic         vread_rd_rsp_valid;
  logic [255:0] vread_rd_rsp_data;
  logic         vread_rd_rsp_last;

  logic         proj_rd_req_valid;
  logic         proj_rd_req_ready;
  logic [26:0]  proj_rd_req_addr;
  logic [3:0]   proj_rd_req_len;
  logic         proj_rd_rsp_valid;
  logic [255:0] proj_rd_rsp_data;
  logic         proj_rd_rsp_last;

  // --------------------------------------------------------------------------
  // Write requesters
  // --------------------------------------------------------------------------

  logic         vwrite_wr_aw_valid;
  logic         vwrite_wr_aw_ready;
  logic [26:0]  vwrite_wr_aw_addr;
  logic [3:0]   vwrite_wr_aw_len;
  logic         vwrite_wr_w_valid;
  logic         vwrite_wr_w_ready;
  logic [255:0] vwrite_wr_w_data;
  logic [31:0]  vwrite_wr_w_strb;
  logic         vwrite_wr_w_last;

  logic         proj_wr_aw_valid;
  logic         proj_wr_aw_ready;
  logic [26:0]  proj_wr_aw_addr;
  logic [3:0]   proj_wr_aw_len;
  logic         proj_wr_w_valid;
  logic         proj_wr_w_ready;
  logic [255:0] proj_wr_w_data;
  logic [31:0]  proj_wr_w_strb;
  logic         proj_wr_w_last;

  // --------------------------------------------------------------------------
  // Vector paths
  // --------------------------------------------------------------------------

  logic         vec_valid;
  logic [63:0]  vec_data;
  logic         vec_space;

  logic         fvec_valid;
  logic         fvec_ready;
  logic [63:0]  fvec_data;

  logic         pvec_valid;
  logic         pvec_ready;
  logic [15:0]  pvec_dx;
  logic [15:0]  pvec_dy;

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  asw_axil_regs #(
    .SAD_ELEMENTS (SAD_ELEMENTS)
  ) u_regs (
    .lite_clk                    (lite_clk),
    .lite_rst_n                  (lite_rst_n_q),
    .scan_en                     (scan_en),
    .s_axil_awaddr               (s_axil_awaddr),
    .s_axil_awvalid              (lite_awvalid),
    .s_axil_awready              (lite_awready),
    .s_axil_wdata                (s_axil_wdata),
    .s_axil_wstrb                (s_axil_wstrb),
    .s_axil_wvalid               (lite_wvalid),
    .s_axil_wready               (lite_wready),
    .s_axil_bresp                (s_axil_bresp),
    .s_axil_bvalid               (lite_bvalid),
    .s_axil_bready               (lite_bready),
    .s_axil_araddr               (s_axil_araddr),
    .s_axil_arvalid              (lite_arvalid),
    .s_axil_arready              (lite_arready),
    .s_axil_rdata                (s_axil_rdata),
    .s_axil_rresp                (s_axil_rresp),
    .s_axil_rvalid               (lite_rvalid),
    .s_axil_rready               (lite_rready),
    .irq                         (irq),
    .cfg_frame_width             (cfg_frame_width),
    .cfg_frame_height            (cfg_frame_height),
    .cfg_cur_full_base           (cfg_cur_full_base),
    .cfg_cur_half_base           (cfg_cur_half_base),
    .cfg_cur_quarter_base        (cfg_cur_quarter_base),
    .cfg_ref_full_base           (cfg_ref_full_base),
    .cfg_ref_half_base           (cfg_ref_half_base),
    .cfg_ref_quarter_base        (cfg_ref_quarter_base),
    .cfg_full_stride             (cfg_full_stride),
    .cfg_half_stride             (cfg_half_stride),
    .cfg_quarter_stride          (cfg_quarter_stride),
    .cfg_vector_base             (cfg_vector_base),
    .cfg_vector_stride           (cfg_vector_stride),
    .cfg_source_base             (cfg_source_base),
    .cfg_dest_base               (cfg_dest_base),
    .cfg_channel_stride          (cfg_channel_stride),
    .cfg_time_ratio              (cfg_time_ratio),
    .cmd_motion                  (cmd_motion),
    .cmd_field                   (cmd_field),
    .cmd_stop                    (cmd_stop),
    .ack_motion                  (ack_motion),
    .ack_field                   (ack_field),
    .ack_stop                    (ack_stop),
    .event_bits                  (event_bits),
    .status_bits                 (status_bits),
    .counter_candidate_count     (candidate_count),
    .counter_candidate_signature (candidate_signature),
    .counter_stall_cycles        (stall_cycles),
    .counter_stall_events        (stall_events),
    .counter_motion_cycles       (motion_cycles),
    .counter_field_cycles        (field_cycles),
    .counter_strobes_missed      (strobes_missed),
    .counter_read_beats          (read_beats)
  );

  // --------------------------------------------------------------------------
  // Job controller
  // --------------------------------------------------------------------------

  asw_job_ctrl u_job_ctrl (
    .clk                    (clk),
    .rst_n                  (core_rst_n_q),
    .scan_en                (scan_en),
    .field_strobe           (field_strobe),
    .cfg_frame_width        (cfg_frame_width),
    .cfg_frame_height       (cfg_frame_height),
    .cfg_cur_full_base      (cfg_cur_full_base),
    .cfg_cur_half_base      (cfg_cur_half_base),
    .cfg_cur_quarter_base   (cfg_cur_quarter_base),
    .cfg_ref_full_base      (cfg_ref_full_base),
    .cfg_ref_half_base      (cfg_ref_half_base),
    .cfg_ref_quarter_base   (cfg_ref_quarter_base),
    .cfg_full_stride        (cfg_full_stride),
    .cfg_half_stride        (cfg_half_stride),
    .cfg_quarter_stride     (cfg_quarter_stride),
    .cfg_vector_base        (cfg_vector_base),
    .cfg_vector_stride      (cfg_vector_stride),
    .cfg_source_base        (cfg_source_base),
    .cfg_dest_base          (cfg_dest_base),
    .cfg_channel_stride     (cfg_channel_stride),
    .cfg_time_ratio         (cfg_time_ratio),
    .cmd_motion             (cmd_motion),
    .cmd_field              (cmd_field),
    .cmd_stop               (cmd_stop),
    .ack_motion             (ack_motion),
    .ack_field              (ack_field),
    .ack_stop               (ack_stop),
    .event_bits             (event_bits),
    .status_bits            (status_bits),
    .counter_motion_cycles  (motion_cycles),
    .counter_field_cycles   (field_cycles),
    .counter_strobes_missed (strobes_missed),
    .counter_read_beats     (read_beats),
    .job_frame_width        (job_frame_width),
    .job_frame_height       (job_frame_height),
    .job_cur_full_base      (job_cur_full_base),
    .job_cur_half_base      (job_cur_half_base),
    .job_cur_quarter_base   (job_cur_quarter_base),
    .job_ref_full_base      (job_ref_full_base),
    .job_ref_half_base      (job_ref_half_base),
    .job_ref_quarter_base   (job_ref_quarter_base),
    .job_full_stride        (job_full_stride),
    .job_half_stride        (job_half_stride),
    .job_quarter_stride     (job_quarter_stride),
    .job_vector_base        (job_vector_base),
    .job_vector_stride      (job_vector_stride),
    .job_source_base        (job_source_base),
    .job_dest_base          (job_dest_base),
    .job_channel_stride     (job_channel_stride),
    .job_time_ratio         (job_time_ratio),
    .motion_start           (motion_start),
    .field_start            (field_start),
    .job_field              (job_field),
    .job_flush              (job_flush),
    .motion_done            (motion_done),
    .vectors_written        (vectors_written),
    .field_blocks_done      (field_blocks_done),
    .read_idle              (read_idle),
    .write_idle             (write_idle),
    .read_error             (read_error),
    .write_error            (write_error),
    .read_beat              (read_beat)
  );

  // --------------------------------------------------------------------------
  // Motion search
  // --------------------------------------------------------------------------

  asw_motion #(
    .SAD_ELEMENTS (SAD_ELEMENTS)
  ) u_motion (
    .clk                  (clk),
    .rst_n                (core_rst_n_q),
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
    .vec_valid            (vec_valid),
    .vec_data             (vec_data),
    .vec_space            (vec_space),
    .motion_done          (motion_done),
    .candidate_count      (candidate_count),
    .candidate_signature  (candidate_signature),
    .stall_cycles         (stall_cycles),
    .stall_events         (stall_events)
  );

  // --------------------------------------------------------------------------
  // Vector store
  // --------------------------------------------------------------------------

  asw_vector_store u_vector_store (
    .clk                (clk),
    .rst_n              (core_rst_n_q),
    .scan_en            (scan_en),
    .motion_start       (motion_start),
    .field_start        (field_start),
    .job_field          (job_field),
    .job_flush          (job_flush),
    .job_frame_width    (job_frame_width),
    .job_frame_height   (job_frame_height),
    .job_vector_base    (job_vector_base),
    .job_vector_stride  (job_vector_stride),
    .vec_valid          (vec_valid),
    .vec_data           (vec_data),
    .vec_space          (vec_space),
    .vectors_written    (vectors_written),
    .vwrite_wr_aw_valid (vwrite_wr_aw_valid),
    .vwrite_wr_aw_ready (vwrite_wr_aw_ready),
    .vwrite_wr_aw_addr  (vwrite_wr_aw_addr),
    .vwrite_wr_aw_len   (vwrite_wr_aw_len),
    .vwrite_wr_w_valid  (vwrite_wr_w_valid),
    .vwrite_wr_w_ready  (vwrite_wr_w_ready),
    .vwrite_wr_w_data   (vwrite_wr_w_data),
    .vwrite_wr_w_strb   (vwrite_wr_w_strb),
    .vwrite_wr_w_last   (vwrite_wr_w_last),
    .vread_rd_req_valid (vread_rd_req_valid),
    .vread_rd_req_ready (vread_rd_req_ready),
    .vread_rd_req_addr  (vread_rd_req_addr),
    .vread_rd_req_len   (vread_rd_req_len),
    .vread_rd_rsp_valid (vread_rd_rsp_valid),
    .vread_rd_rsp_data  (vread_rd_rsp_data),
    .vread_rd_rsp_last  (vread_rd_rsp_last),
    .fvec_valid         (fvec_valid),
    .fvec_ready         (fvec_ready),
    .fvec_data          (fvec_data)
  );

  // --------------------------------------------------------------------------
  // Extrapolator
  // --------------------------------------------------------------------------

  asw_extrapolator u_extrapolator (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .scan_en        (scan_en),
    .job_flush      (job_flush),
    .job_time_ratio (job_time_ratio),
    .fvec_valid     (fvec_valid),
    .fvec_ready     (fvec_ready),
    .fvec_data      (fvec_data),
    .pvec_valid     (pvec_valid),
    .pvec_ready     (pvec_ready),
    .pvec_dx        (pvec_dx),
    .pvec_dy        (pvec_dy)
  );

  // --------------------------------------------------------------------------
  // Projector
  // --------------------------------------------------------------------------

  asw_projector u_projector (
    .clk                (clk),
    .rst_n              (core_rst_n_q),
    .scan_en            (scan_en),
    .field_start        (field_start),
    .job_flush          (job_flush),
    .job_frame_width    (job_frame_width),
    .job_frame_height   (job_frame_height),
    .job_source_base    (job_source_base),
    .job_dest_base      (job_dest_base),
    .job_channel_stride (job_channel_stride),
    .pvec_valid         (pvec_valid),
    .pvec_ready         (pvec_ready),
    .pvec_dx            (pvec_dx),
    .pvec_dy            (pvec_dy),
    .proj_rd_req_valid  (proj_rd_req_valid),
    .proj_rd_req_ready  (proj_rd_req_ready),
    .proj_rd_req_addr   (proj_rd_req_addr),
    .proj_rd_req_len    (proj_rd_req_len),
    .proj_rd_rsp_valid  (proj_rd_rsp_valid),
    .proj_rd_rsp_data   (proj_rd_rsp_data),
    .proj_rd_rsp_last   (proj_rd_rsp_last),
    .proj_wr_aw_valid   (proj_wr_aw_valid),
    .proj_wr_aw_ready   (proj_wr_aw_ready),
    .proj_wr_aw_addr    (proj_wr_aw_addr),
    .proj_wr_aw_len     (proj_wr_aw_len),
    .proj_wr_w_valid    (proj_wr_w_valid),
    .proj_wr_w_ready    (proj_wr_w_ready),
    .proj_wr_w_data     (proj_wr_w_data),
    .proj_wr_w_strb     (proj_wr_w_strb),
    .proj_wr_w_last     (proj_wr_w_last),
    .field_blocks_done  (field_blocks_done)
  );

  // --------------------------------------------------------------------------
  // AXI4 read master
  // --------------------------------------------------------------------------

  asw_axi_read u_axi_read (
    .clk                (clk),
    .rst_n              (core_rst_n_q),
    .scan_en            (scan_en),
    .job_field          (job_field),
    .job_flush          (job_flush),
    .fetch_rd_req_valid (fetch_rd_req_valid),
    .fetch_rd_req_ready (fetch_rd_req_ready),
    .fetch_rd_req_addr  (fetch_rd_req_addr),
    .fetch_rd_req_len   (fetch_rd_req_len),
    .fetch_rd_rsp_valid (fetch_rd_rsp_valid),
    .fetch_rd_rsp_data  (fetch_rd_rsp_data),
    .fetch_rd_rsp_last  (fetch_rd_rsp_last),
    .vread_rd_req_valid (vread_rd_req_valid),
    .vread_rd_req_ready (vread_rd_req_ready),
    .vread_rd_req_addr  (vread_rd_req_addr),
    .vread_rd_req_len   (vread_rd_req_len),
    .vread_rd_rsp_valid (vread_rd_rsp_valid),
    .vread_rd_rsp_data  (vread_rd_rsp_data),
    .vread_rd_rsp_last  (vread_rd_rsp_last),
    .proj_rd_req_valid  (proj_rd_req_valid),
    .proj_rd_req_ready  (proj_rd_req_ready),
    .proj_rd_req_addr   (proj_rd_req_addr),
    .proj_rd_req_len    (proj_rd_req_len),
    .proj_rd_rsp_valid  (proj_rd_rsp_valid),
    .proj_rd_rsp_data   (proj_rd_rsp_data),
    .proj_rd_rsp_last   (proj_rd_rsp_last),
    .m_axi_rd_araddr    (m_axi_rd_araddr),
    .m_axi_rd_arlen     (m_axi_rd_arlen),
    .m_axi_rd_arvalid   (read_arvalid),
    .m_axi_rd_arready   (read_arready),
    .m_axi_rd_rdata     (m_axi_rd_rdata),
    .m_axi_rd_rresp     (m_axi_rd_rresp),
    .m_axi_rd_rlast     (m_axi_rd_rlast),
    .m_axi_rd_rvalid    (read_rvalid),
    .m_axi_rd_rready    (),
    .read_idle          (read_idle),
    .read_error         (read_error),
    .read_beat          (read_beat)
  );

  // --------------------------------------------------------------------------
  // AXI4 write master
  // --------------------------------------------------------------------------

  asw_axi_write u_axi_write (
    .clk                (clk),
    .rst_n              (core_rst_n_q),
    .scan_en            (scan_en),
    .job_field          (job_field),
    .job_flush          (job_flush),
    .vwrite_wr_aw_valid (vwrite_wr_aw_valid),
    .vwrite_wr_aw_ready (vwrite_wr_aw_ready),
    .vwrite_wr_aw_addr  (vwrite_wr_aw_addr),
    .vwrite_wr_aw_len   (vwrite_wr_aw_len),
    .vwrite_wr_w_valid  (vwrite_wr_w_valid),
    .vwrite_wr_w_ready  (vwrite_wr_w_ready),
    .vwrite_wr_w_data   (vwrite_wr_w_data),
    .vwrite_wr_w_strb   (vwrite_wr_w_strb),
    .vwrite_wr_w_last   (vwrite_wr_w_last),
    .proj_wr_aw_valid   (proj_wr_aw_valid),
    .proj_wr_aw_ready   (proj_wr_aw_ready),
    .proj_wr_aw_addr    (proj_wr_aw_addr),
    .proj_wr_aw_len     (proj_wr_aw_len),
    .proj_wr_w_valid    (proj_wr_w_valid),
    .proj_wr_w_ready    (proj_wr_w_ready),
    .proj_wr_w_data     (proj_wr_w_data),
    .proj_wr_w_strb     (proj_wr_w_strb),
    .proj_wr_w_last     (proj_wr_w_last),
    .m_axi_wr_awaddr    (m_axi_wr_awaddr),
    .m_axi_wr_awlen     (m_axi_wr_awlen),
    .m_axi_wr_awvalid   (write_awvalid),
    .m_axi_wr_awready   (write_awready),
    .m_axi_wr_wdata     (m_axi_wr_wdata),
    .m_axi_wr_wstrb     (m_axi_wr_wstrb),
    .m_axi_wr_wlast     (m_axi_wr_wlast),
    .m_axi_wr_wvalid    (write_wvalid),
    .m_axi_wr_wready    (write_wready),
    .m_axi_wr_bresp     (m_axi_wr_bresp),
    .m_axi_wr_bvalid    (write_bvalid),
    .m_axi_wr_bready    (),
    .write_idle         (write_idle),
    .write_error        (write_error)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
