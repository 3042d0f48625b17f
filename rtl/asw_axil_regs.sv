// ============================================================================
// asw_axil_regs.sv -- AXI4-Lite slave, registers and interrupt
// ============================================================================

module asw_axil_regs #(
  parameter int SAD_ELEMENTS = 16
) (
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // Configuration
  output logic [12:0] cfg_frame_width,
  output logic [12:0] cfg_frame_height,
  output logic [26:0] cfg_cur_full_base,
  output logic [26:0] cfg_cur_half_base,
  output logic [26:0] cfg_cur_quarter_base,
  output logic [26:0] cfg_ref_full_base,
  output logic [26:0] cfg_ref_half_base,
  output logic [26:0] cfg_ref_quarter_base,
  output logic [10:0] cfg_full_stride,
  output logic [10:0] cfg_half_stride,
  output logic [10:0] cfg_quarter_stride,
  output logic [26:0] cfg_vector_base,
  output logic [10:0] cfg_vector_stride,
  output logic [26:0] cfg_source_base,
  output logic [26:0] cfg_dest_base,
  output logic [10:0] cfg_channel_stride,
  output logic [15:0] cfg_time_ratio,

  // Commands
  output logic        cmd_motion,
  output logic        cmd_field,
  output logic        cmd_stop,
  input  logic        ack_motion,
  input  logic        ack_field,
  input  logic        ack_stop,

  // Core status and counters
  input  logic [5:0]  event_bits,
  input  logic [3:0]  status_bits,
  input  logic [31:0] counter_candidate_count,
  input  logic [31:0] counter_candidate_signature,
  input  logic [31:0] counter_stall_cycles,
  input  logic [31:0] counter_stall_events,
  input  logic [31:0] counter_motion_cycles,
  input  logic [31:0] counter_field_cycles,
  input  logic [31:0] counter_strobes_missed,
  input  logic [31:0] counter_read_beats
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [5:0]  INDEX_ID           = 6'h00;
  localparam logic [5:0]  INDEX_COMMAND      = 6'h01;
  localparam logic [5:0]  INDEX_STATUS       = 6'h02;
  localparam logic [5:0]  INDEX_IRQ_STATUS   = 6'h03;
  localparam logic [5:0]  INDEX_IRQ_ENABLE   = 6'h04;
  localparam logic [5:0]  INDEX_CONFIG_FIRST = 6'h05;
  localparam logic [5:0]  INDEX_CONFIG_LAST  = 6'h14;
  localparam logic [5:0]  INDEX_COUNTER_LAST = 6'h1C;
  localparam logic [5:0]  INDEX_BUILD        = 6'h1D;

  localparam logic [31:0] ID_VALUE           = 32'h4153_5701;

  localparam logic [1:0]  RESP_OKAY          = 2'b00;
  localparam logic [1:0]  RESP_SLVERR        = 2'b10;
  localparam logic [1:0]  RESP_DECERR        = 2'b11;

  // Writable bits of FRAME_SIZE to TIME_RATIO
  localparam int          CONFIG_COUNT       = 16;

  function automatic logic [31:0] config_mask(input int index);
    case (index)
      0:                 return 32'h1FFF_1FFF;    // FRAME_SIZE
      7, 8, 9, 11, 14:   return 32'h0000_FFE0;    // strides
      15:                return 32'h0000_FFFF;    // TIME_RATIO
      default:           return 32'hFFFF_FFE0;    // base addresses
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic        write_ready_q;
  logic        write_taken;
  logic        write_pending_q;
  logic        write_clk;
  logic [5:0]  write_index_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;

  assign write_taken = write_ready_q & s_axil_awvalid & s_axil_wvalid;

  // Address and data ready together
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      write_ready_q   <= 1'b0;
      write_pending_q <= 1'b0;
    end else begin
      write_ready_q   <= s_axil_awvalid & s_axil_wvalid & ~write_ready_q & ~write_pending_q & ~bvalid_q;
      write_pending_q <= write_taken;
    end
  end

  // Write holding register
  asw_clock_gate u_write_gate (
    .clk         (lite_clk),
    .enable      (write_taken),
    .rst_n       (lite_rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index_q  <= s_axil_awaddr[7:2];
    write_data_q   <= s_axil_wdata;
    write_strobe_q <= s_axil_wstrb;
  end

  // Write decode
  logic       write_config;
  logic       write_known;
  logic       write_mapped;
  logic [1:0] write_response;

  always_comb begin
    write_config   = write_index_q >= INDEX_CONFIG_FIRST && write_index_q <= INDEX_CONFIG_LAST;
    write_known    = write_config
                   || write_index_q == INDEX_COMMAND
                   || write_index_q == INDEX_IRQ_STATUS
                   || write_index_q == INDEX_IRQ_ENABLE;
    write_mapped   = write_index_q <= INDEX_BUILD;

    if (write_known) begin
      write_response = RESP_OKAY;
    end else if (write_mapped) begin
      write_response = RESP_SLVERR;
    end else begin
      write_response = RESP_DECERR;
    end
  end

  // Write response
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q  <= RESP_OKAY;
    end else if (write_pending_q) begin
      bvalid_q <= 1'b1;
      bresp_q  <= write_response;
    end else if (s_axil_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  assign s_axil_awready = write_ready_q;
  assign s_axil_wready  = write_ready_q;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_bresp   = bresp_q;

  // Bits 5:0 of a write with byte 0 strobed
  logic [5:0] write_low_bits;

  assign write_low_bits = write_pending_q & write_strobe_q[0] ? write_data_q[5:0] : 6'd0;

  // --------------------------------------------------------------------------
  // Core pulses
  // --------------------------------------------------------------------------

  // Acknowledgements and events are two clk cycles long, so exactly one
  // lite_clk edge takes each of them here before any logic.
  logic [2:0] command_ack_q;
  logic [5:0] event_q;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      command_ack_q <= '0;
      event_q       <= '0;
    end else begin
      command_ack_q <= {ack_stop, ack_field, ack_motion};
      event_q       <= event_bits;
    end
  end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  // A write of 1 wins over an acknowledgement in the same cycle, so a
  // command written again just as the core takes the first one is kept.
  logic [2:0] command_q;
  logic [2:0] command_set;

  assign command_set = write_index_q == INDEX_COMMAND ? write_low_bits[2:0] : 3'd0;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      command_q <= '0;
    end else begin
      command_q <= (command_q & ~command_ack_q) | command_set;
    end
  end

  assign cmd_motion = command_q[0];
  assign cmd_field  = command_q[1];
  assign cmd_stop   = command_q[2];

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  logic [5:0] irq_status_q;
  logic [5:0] irq_enable_q;
  logic [5:0] irq_clear;
  logic       irq_q;

  assign irq_clear = write_index_q == INDEX_IRQ_STATUS ? write_low_bits : 6'd0;

  // Events win over a clear in the same cycle
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      irq_status_q <= '0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | event_q;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      irq_enable_q <= '0;
    end else if (write_pending_q && write_strobe_q[0] && write_index_q == INDEX_IRQ_ENABLE) begin
      irq_enable_q <= write_data_q[5:0];
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  // One clock gate per used byte lane, so a strobed byte needs no merge.
  logic [CONFIG_COUNT-1:0][31:0] config_q;

  for (genvar r = 0; r < CONFIG_COUNT; r++) begin : g_config
    logic selected;

    assign selected = write_pending_q && write_index_q == INDEX_CONFIG_FIRST + 6'(r);

    for (genvar b = 0; b < 4; b++) begin : g_byte
      localparam logic [7:0] MASK = 8'(config_mask(r) >> (8 * b));

      if (MASK != 8'h00) begin : g_used
        logic       byte_clk;
        logic [7:0] byte_q;

        asw_clock_gate u_gate (
          .clk         (lite_clk),
          .enable      (selected & write_strobe_q[b]),
          .rst_n       (lite_rst_n),
          .test_enable (scan_en),
          .gated_clk   (byte_clk)
        );

        always_ff @(posedge byte_clk) begin
          if (!lite_rst_n) begin
            byte_q <= '0;
          end else begin
            byte_q <= write_data_q[8*b +: 8] & MASK;
          end
        end

        assign config_q[r][8*b +: 8] = byte_q;
      end else begin : g_unused
        assign config_q[r][8*b +: 8] = 8'h00;
      end
    end
  end

  assign cfg_frame_width      = config_q[0][12:0];
  assign cfg_frame_height     = config_q[0][28:16];
  assign cfg_cur_full_base    = config_q[1][31:5];
  assign cfg_cur_half_base    = config_q[2][31:5];
  assign cfg_cur_quarter_base = config_q[3][31:5];
  assign cfg_ref_full_base    = config_q[4][31:5];
  assign cfg_ref_half_base    = config_q[5][31:5];
  assign cfg_ref_quarter_base = config_q[6][31:5];
  assign cfg_full_stride      = config_q[7][15:5];
  assign cfg_half_stride      = config_q[8][15:5];
  assign cfg_quarter_stride   = config_q[9][15:5];
  assign cfg_vector_base      = config_q[10][31:5];
  assign cfg_vector_stride    = config_q[11][15:5];
  assign cfg_source_base      = config_q[12][31:5];
  assign cfg_dest_base        = config_q[13][31:5];
  assign cfg_channel_stride   = config_q[14][15:5];
  assign cfg_time_ratio       = config_q[15][15:0];

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        read_ready_q;
  logic        read_taken;
  logic        read_pending_q;
  logic [5:0]  read_index_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;

  assign read_taken = read_ready_q & s_axil_arvalid;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      read_ready_q   <= 1'b0;
      read_pending_q <= 1'b0;
      read_index_q   <= INDEX_ID;
    end else begin
      read_ready_q   <= s_axil_arvalid & ~read_ready_q & ~read_pending_q & ~rvalid_q;
      read_pending_q <= read_taken;
      if (read_taken) begin
        read_index_q <= s_axil_araddr[7:2];
      end
    end
  end

  // Read select
  logic        read_config;
  logic        read_counter;
  logic [3:0]  config_index;
  logic [2:0]  counter_index;
  logic [7:0][31:0] counter_value;
  logic [31:0] read_value;

  assign read_config   = read_index_q >= INDEX_CONFIG_FIRST && read_index_q <= INDEX_CONFIG_LAST;
  assign read_counter  = read_index_q > INDEX_CONFIG_LAST && read_index_q <= INDEX_COUNTER_LAST;
  assign config_index  = 4'(read_index_q - INDEX_CONFIG_FIRST);
  assign counter_index = 3'(read_index_q - INDEX_CONFIG_LAST - 6'd1);

  assign counter_value = {
    counter_read_beats,
    counter_strobes_missed,
    counter_field_cycles,
    counter_motion_cycles,
    counter_stall_events,
    counter_stall_cycles,
    counter_candidate_signature,
    counter_candidate_count
  };

  // The counters and STATUS come straight from clk registers and meet no
  // logic here but this mux. The clocks are synchronous, so these are timed
  // paths and need no synchroniser.
  always_comb begin
    case (read_index_q)
      INDEX_ID:         read_value = ID_VALUE;
      INDEX_COMMAND:    read_value = {29'd0, command_q};
      INDEX_STATUS:     read_value = {28'd0, status_bits};
      INDEX_IRQ_STATUS: read_value = {26'd0, irq_status_q};
      INDEX_IRQ_ENABLE: read_value = {26'd0, irq_enable_q};
      INDEX_BUILD:      read_value = {24'd0, 8'(SAD_ELEMENTS)};
      default: begin
        if (read_config) begin
          read_value = config_q[config_index];
        end else if (read_counter) begin
          read_value = counter_value[counter_index];
        end else begin
          read_value = '0;
        end
      end
    endcase
  end

  // Read data register
  logic        read_clk;
  logic [31:0] rdata_q;

  asw_clock_gate u_read_gate (
    .clk         (lite_clk),
    .enable      (read_pending_q),
    .rst_n       (lite_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= read_value;
  end

  // Read response
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      rvalid_q <= 1'b0;
      rresp_q  <= RESP_OKAY;
    end else if (read_pending_q) begin
      rvalid_q <= 1'b1;
      rresp_q  <= read_index_q <= INDEX_BUILD ? RESP_OKAY : RESP_DECERR;
    end else if (s_axil_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  assign s_axil_arready = read_ready_q;
  assign s_axil_rvalid  = rvalid_q;
  assign s_axil_rresp   = rresp_q;
  assign s_axil_rdata   = rdata_q;

endmodule
