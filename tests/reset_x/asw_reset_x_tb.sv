// ============================================================================
// asw_reset_x_tb.sv -- four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1fs

module asw_reset_x_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam realtime CLK_PERIOD   = 0.84175;
  localparam realtime LITE_DELAY   = 0.050;
  localparam int      RESET_CYCLES = 8;
  localparam int      CHECK_CYCLES = 256;

  // Control outputs, core domain first
  localparam int      OUTPUTS      = 12;
  localparam logic [OUTPUTS-1:0] CORE_OUTPUTS = 12'b1000_0001_1111;
  localparam logic [OUTPUTS-1:0] LITE_OUTPUTS = 12'b0111_1110_0000;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk      = 1'b0;
  logic lite_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // lite_clk rises 50 ps after every second rising edge of clk
  initial begin
    #(CLK_PERIOD / 2 + LITE_DELAY);
    forever begin
      lite_clk = 1'b1;
      #(CLK_PERIOD);
      lite_clk = 1'b0;
      #(CLK_PERIOD);
    end
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         rst_n;
  logic         lite_rst_n;
  logic         field_strobe;
  logic         irq;

  logic [31:0]  m_axi_rd_araddr;
  logic [7:0]   m_axi_rd_arlen;
  logic         m_axi_rd_arvalid;
  logic         m_axi_rd_arready;
  logic [255:0] m_axi_rd_rdata;
  logic [1:0]   m_axi_rd_rresp;
  logic         m_axi_rd_rlast;
  logic         m_axi_rd_rvalid;
  logic         m_axi_rd_rready;

  logic [31:0]  m_axi_wr_awaddr;
  logic [7:0]   m_axi_wr_awlen;
  logic         m_axi_wr_awvalid;
  logic         m_axi_wr_awready;
  logic [255:0] m_axi_wr_wdata;
  logic [31:0]  m_axi_wr_wstrb;
  logic         m_axi_wr_wlast;
  logic         m_axi_wr_wvalid;
  logic         m_axi_wr_wready;
  logic [1:0]   m_axi_wr_bresp;
  logic         m_axi_wr_bvalid;
  logic         m_axi_wr_bready;

  logic [7:0]   s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;

  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  asw dut (.*);

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Every input but the clocks, the resets and scan_en starts unknown. The
  // data inputs stay unknown throughout, and the handshake inputs and the
  // strobe settle at 0 as their domain leaves reset.
  initial begin
    scan_en          = 1'b0;
    scan_in          = 'x;

    m_axi_rd_arready = 1'bx;
    m_axi_rd_rdata   = 'x;
    m_axi_rd_rresp   = 'x;
    m_axi_rd_rlast   = 1'bx;
    m_axi_rd_rvalid  = 1'bx;
    m_axi_wr_awready = 1'bx;
    m_axi_wr_wready  = 1'bx;
    m_axi_wr_bresp   = 'x;
    m_axi_wr_bvalid  = 1'bx;
    field_strobe     = 1'bx;

    s_axil_awaddr    = 'x;
    s_axil_awvalid   = 1'bx;
    s_axil_wdata     = 'x;
    s_axil_wstrb     = 'x;
    s_axil_wvalid    = 1'bx;
    s_axil_bready    = 1'bx;
    s_axil_araddr    = 'x;
    s_axil_arvalid   = 1'bx;
    s_axil_rready    = 1'bx;
  end

  // Core reset
  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n            <= 1'b1;
    m_axi_rd_arready <= 1'b0;
    m_axi_rd_rvalid  <= 1'b0;
    m_axi_wr_awready <= 1'b0;
    m_axi_wr_wready  <= 1'b0;
    m_axi_wr_bvalid  <= 1'b0;
    field_strobe     <= 1'b0;
  end

  // AXI4-Lite reset
  initial begin
    lite_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge lite_clk);
    lite_rst_n     <= 1'b1;
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    s_axil_bready  <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_rready  <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  string names [OUTPUTS] = '{
    "m_axi_rd_arvalid",
    "m_axi_rd_rready",
    "m_axi_wr_awvalid",
    "m_axi_wr_wvalid",
    "m_axi_wr_bready",
    "s_axil_awready",
    "s_axil_wready",
    "s_axil_bvalid",
    "s_axil_arready",
    "s_axil_rvalid",
    "irq",
    "scan_out"
  };

  logic [OUTPUTS-1:0] unknown;
  logic [OUTPUTS-1:0] checked;
  logic [OUTPUTS-1:0] failed = '0;
  int                 cycle  = 0;

  always_comb begin
    unknown[0]  = $isunknown(m_axi_rd_arvalid);
    unknown[1]  = $isunknown(m_axi_rd_rready);
    unknown[2]  = $isunknown(m_axi_wr_awvalid);
    unknown[3]  = $isunknown(m_axi_wr_wvalid);
    unknown[4]  = $isunknown(m_axi_wr_bready);
    unknown[5]  = $isunknown(s_axil_awready);
    unknown[6]  = $isunknown(s_axil_wready);
    unknown[7]  = $isunknown(s_axil_bvalid);
    unknown[8]  = $isunknown(s_axil_arready);
    unknown[9]  = $isunknown(s_axil_rvalid);
    unknown[10] = $isunknown(irq);
    unknown[11] = $isunknown(scan_out);
  end

  // Sample on every falling edge of clk, twice per lite_clk cycle. Each
  // output is judged from the end of its own domain's reset.
  always @(negedge clk) begin
    checked = '0;
    if (rst_n === 1'b1) begin
      checked = checked | CORE_OUTPUTS;
    end
    if (lite_rst_n === 1'b1) begin
      checked = checked | LITE_OUTPUTS;
    end

    for (int i = 0; i < OUTPUTS; i++) begin
      if (checked[i] && unknown[i] && !failed[i]) begin
        $display("unknown %s at %0.3f ns", names[i], $realtime);
      end
    end
    failed = failed | (checked & unknown);

    if (rst_n === 1'b1 && lite_rst_n === 1'b1) begin
      cycle = cycle + 1;
    end
    if (cycle == CHECK_CYCLES) begin
      report();
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  task automatic report();
    string list;

    list = "";
    for (int i = 0; i < OUTPUTS; i++) begin
      if (failed[i]) begin
        list = {list, " ", names[i]};
      end
    end

    if (failed == '0) begin
      $display("RESET X PASS after %0d clk cycles", CHECK_CYCLES);
    end else begin
      $display("RESET X FAIL%s", list);
    end
  endtask

endmodule
