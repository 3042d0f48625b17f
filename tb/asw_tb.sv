// ============================================================================
// asw_tb.sv -- self-checking top-level testbench of asw
// ============================================================================

module asw_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] ID                  = 8'h00;
  localparam logic [7:0] COMMAND             = 8'h04;
  localparam logic [7:0] STATUS              = 8'h08;
  localparam logic [7:0] IRQ_STATUS          = 8'h0C;
  localparam logic [7:0] IRQ_ENABLE          = 8'h10;
  localparam logic [7:0] FRAME_SIZE          = 8'h14;
  localparam logic [7:0] CUR_FULL_BASE       = 8'h18;
  localparam logic [7:0] CUR_HALF_BASE       = 8'h1C;
  localparam logic [7:0] CUR_QUARTER_BASE    = 8'h20;
  localparam logic [7:0] REF_FULL_BASE       = 8'h24;
  localparam logic [7:0] REF_HALF_BASE       = 8'h28;
  localparam logic [7:0] REF_QUARTER_BASE    = 8'h2C;
  localparam logic [7:0] FULL_STRIDE         = 8'h30;
  localparam logic [7:0] HALF_STRIDE         = 8'h34;
  localparam logic [7:0] QUARTER_STRIDE      = 8'h38;
  localparam logic [7:0] VECTOR_BASE         = 8'h3C;
  localparam logic [7:0] VECTOR_STRIDE       = 8'h40;
  localparam logic [7:0] SOURCE_BASE         = 8'h44;
  localparam logic [7:0] DEST_BASE           = 8'h48;
  localparam logic [7:0] CHANNEL_STRIDE      = 8'h4C;
  localparam logic [7:0] TIME_RATIO          = 8'h50;
  localparam logic [7:0] CANDIDATE_COUNT     = 8'h54;
  localparam logic [7:0] CANDIDATE_SIGNATURE = 8'h58;
  localparam logic [7:0] STALL_CYCLES        = 8'h5C;
  localparam logic [7:0] STALL_EVENTS        = 8'h60;
  localparam logic [7:0] MOTION_CYCLES       = 8'h64;
  localparam logic [7:0] FIELD_CYCLES        = 8'h68;
  localparam logic [7:0] STROBES_MISSED      = 8'h6C;
  localparam logic [7:0] READ_BEATS          = 8'h70;
  localparam logic [7:0] BUILD               = 8'h74;

  localparam logic [31:0] ID_VALUE = 32'h4153_5701;

  // COMMAND bits
  localparam logic [31:0] MOTION_START = 32'h1;
  localparam logic [31:0] FIELD_ARM    = 32'h2;
  localparam logic [31:0] STOP         = 32'h4;

  // STATUS bits
  localparam logic [31:0] BUSY           = 32'h1;
  localparam logic [31:0] FIELD_JOB      = 32'h2;
  localparam logic [31:0] STROBE_WAITING = 32'h4;
  localparam logic [31:0] STOPPING       = 32'h8;

  // IRQ_STATUS bits
  localparam logic [5:0] MOTION_DONE   = 6'h01;
  localparam logic [5:0] FIELD_DONE    = 6'h02;
  localparam logic [5:0] STOPPED       = 6'h04;
  localparam logic [5:0] READ_ERROR    = 6'h08;
  localparam logic [5:0] WRITE_ERROR   = 6'h10;
  localparam logic [5:0] STROBE_MISSED = 6'h20;
  localparam logic [5:0] ALL_EVENTS    = 6'h3F;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int CANDIDATES_PER_BLOCK = 339;

  // Throughput targets, printed only
  localparam int  BLOCK_CYCLES_AT_16 = 160;
  localparam real FIELD_MS_PLANNED   = 0.22;
  localparam real CORE_CLOCK_GHZ     = 1.188;
  localparam int  FIELD_BLOCKS_1080P = (1920 / 16) * ((1080 + 15) / 16);

  // Register groups and loop sizes are variables, not constants, because a
  // constant loop is unrolled into every place that a task is inlined and
  // the bench would then take many minutes to compile.
  logic [7:0] configuration_registers[$];
  logic [7:0] base_registers[$];
  logic [7:0] counter_registers[$];
  logic [7:0] read_only_registers[$];
  int         block_size;
  int         register_bytes;
  int         word_bytes;
  int         word_entries;
  int         search_range;
  int         refine_range;

  initial begin
    for (int offset = int'(FRAME_SIZE); offset <= int'(TIME_RATIO); offset += 4)
      configuration_registers.push_back(8'(offset));
    for (int offset = int'(CUR_FULL_BASE); offset <= int'(REF_QUARTER_BASE); offset += 4)
      base_registers.push_back(8'(offset));
    base_registers.push_back(VECTOR_BASE);
    base_registers.push_back(SOURCE_BASE);
    base_registers.push_back(DEST_BASE);
    for (int offset = int'(CANDIDATE_COUNT); offset <= int'(READ_BEATS); offset += 4)
      counter_registers.push_back(8'(offset));
    read_only_registers.push_back(ID);
    read_only_registers.push_back(STATUS);
    for (int offset = int'(CANDIDATE_COUNT); offset <= int'(BUILD); offset += 4)
      read_only_registers.push_back(8'(offset));
    block_size     = 16;
    register_bytes = 4;
    word_bytes     = 32;
    word_entries   = 4;
    search_range   = 8;
    refine_range   = 2;
  end

  // A command written over AXI4-Lite is taken by the core well within this
  // many clk cycles of its handshake. Stop checks start after it.
  localparam int COMMAND_LATENCY = 16;

  // Slack allowed between the measured job time and the cycle registers
  localparam int CYCLE_SLACK = 40;

  // Inputs change this long after the clock edge that they follow, so the
  // design never samples an input on the edge at which it changes.
  localparam real DRIVE_DELAY = 0.1;

  // lite_clk rises this long after the clk edge that it follows, inside
  // the 0 to 150 ps window of the integration
  localparam real LITE_CLOCK_LAG = 0.05;

  // ==========================================================================
  // Clocks, resets and the cycle count
  // ==========================================================================

  real    period_ns;
  real    half_period;
  logic   clk;
  logic   lite_clk;
  logic   lite_edge_next;
  logic   rst_n;
  logic   lite_rst_n;
  longint cycle;

  // Clock generation
  initial begin
    clk            = 0;
    lite_clk       = 0;
    lite_edge_next = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.84175;
    half_period = period_ns / 2.0;
    #(half_period);
    forever begin
      lite_edge_next = 1;
      clk = 1;
      #(LITE_CLOCK_LAG);
      lite_clk = 1;
      #(half_period - LITE_CLOCK_LAG);
      clk = 0;
      #(half_period);
      lite_edge_next = 0;
      clk = 1;
      #(LITE_CLOCK_LAG);
      lite_clk = 0;
      #(half_period - LITE_CLOCK_LAG);
      clk = 0;
      #(half_period);
    end
  end

  initial begin
    cycle      = 0;
    rst_n      = 0;
    lite_rst_n = 0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Design and models
  // ==========================================================================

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

  initial begin
    field_strobe = 0;
    scan_en      = 0;
    scan_in      = '0;
  end

  asw dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .lite_clk         (lite_clk),
    .lite_rst_n       (lite_rst_n),
    .field_strobe     (field_strobe),
    .irq              (irq),
    .m_axi_rd_araddr  (m_axi_rd_araddr),
    .m_axi_rd_arlen   (m_axi_rd_arlen),
    .m_axi_rd_arvalid (m_axi_rd_arvalid),
    .m_axi_rd_arready (m_axi_rd_arready),
    .m_axi_rd_rdata   (m_axi_rd_rdata),
    .m_axi_rd_rresp   (m_axi_rd_rresp),
    .m_axi_rd_rlast   (m_axi_rd_rlast),
    .m_axi_rd_rvalid  (m_axi_rd_rvalid),
    .m_axi_rd_rready  (m_axi_rd_rready),
    .m_axi_wr_awaddr  (m_axi_wr_awaddr),
    .m_axi_wr_awlen   (m_axi_wr_awlen),
    .m_axi_wr_awvalid (m_axi_wr_awvalid),
    .m_axi_wr_awready (m_axi_wr_awready),
    .m_axi_wr_wdata   (m_axi_wr_wdata),
    .m_axi_wr_wstrb   (m_axi_wr_wstrb),
    .m_axi_wr_wlast   (m_axi_wr_wlast),
    .m_axi_wr_wvalid  (m_axi_wr_wvalid),
    .m_axi_wr_wready  (m_axi_wr_wready),
    .m_axi_wr_bresp   (m_axi_wr_bresp),
    .m_axi_wr_bvalid  (m_axi_wr_bvalid),
    .m_axi_wr_bready  (m_axi_wr_bready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  asw_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .cycle   (cycle),
    .araddr  (m_axi_rd_araddr),
    .arlen   (m_axi_rd_arlen),
    .arvalid (m_axi_rd_arvalid),
    .arready (m_axi_rd_arready),
    .rdata   (m_axi_rd_rdata),
    .rresp   (m_axi_rd_rresp),
    .rlast   (m_axi_rd_rlast),
    .rvalid  (m_axi_rd_rvalid),
    .rready  (m_axi_rd_rready),
    .awaddr  (m_axi_wr_awaddr),
    .awlen   (m_axi_wr_awlen),
    .awvalid (m_axi_wr_awvalid),
    .awready (m_axi_wr_awready),
    .wdata   (m_axi_wr_wdata),
    .wstrb   (m_axi_wr_wstrb),
    .wlast   (m_axi_wr_wlast),
    .wvalid  (m_axi_wr_wvalid),
    .wready  (m_axi_wr_wready),
    .bresp   (m_axi_wr_bresp),
    .bvalid  (m_axi_wr_bvalid),
    .bready  (m_axi_wr_bready)
  );

  asw_axil_master u_lite (
    .lite_clk   (lite_clk),
    .lite_rst_n (lite_rst_n),
    .cycle      (cycle),
    .awaddr     (s_axil_awaddr),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  // ==========================================================================
  // Failures, watchdog and the verdict
  // ==========================================================================

  string  test_name;
  int     errors;
  int     checks;
  longint failing_since;
  longint watchdog_cycles;
  bit     ending;

  initial begin
    errors          = 0;
    checks          = 0;
    failing_since   = -1;
    ending          = 0;
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = 4_000_000;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: %0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE: cycle %0d: %s", cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + u_memory.errors + u_lite.errors;
  endfunction

  function automatic void finish();
    if (ending)
      return;
    ending = 1;
    $display("test %s: %0d checks, %0d register accesses, %0d errors, %0d clk cycles", test_name, checks,
             u_lite.accesses, total_errors(), cycle);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // A failing run ends shortly after its first error, which keeps mutant
  // runs short. The watchdog ends a run that stops making progress.
  always @(posedge clk) begin
    if (!ending) begin
      if (failing_since < 0 && total_errors() > 0)
        failing_since = cycle;
      if (failing_since >= 0 && cycle >= failing_since + 200)
        finish();
      if (cycle >= watchdog_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d clk cycles", watchdog_cycles));
        finish();
      end
    end
  end

  // ==========================================================================
  // Interrupt line monitor
  // ==========================================================================

  logic   irq_before;
  longint irq_rise_cycle;
  realtime lite_edge_time;

  initial begin
    irq_before     = 0;
    irq_rise_cycle = -1;
    lite_edge_time = 0;
  end

  always @(posedge lite_clk) begin
    lite_edge_time = $realtime;
    if (rst_n && lite_rst_n && irq && !irq_before)
      irq_rise_cycle = cycle;
    irq_before = irq;
  end

  // irq is a lite_clk register, so it only moves on a lite_clk edge
  always @(irq) begin
    if (lite_rst_n && u_lite.checking && $realtime != lite_edge_time)
      fail("irq changed away from a lite_clk edge");
  end

  // ==========================================================================
  // Small waits
  // ==========================================================================

  task automatic wait_clk(longint count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_lite(longint count);
    repeat (count)
      @(posedge lite_clk);
  endtask

  // Returns just after a clk edge that lite_clk follows
  task automatic wait_lite_phase();
    do
      @(posedge clk);
    while (!lite_edge_next);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    u_lite.write(address, data, 4'hf, OKAY, 0);
  endtask

  task automatic write_register_response(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                         logic [1:0] response);
    u_lite.write(address, data, strobe, response, 0);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    u_lite.read(address, data, OKAY, 0);
  endtask

  task automatic read_register_response(logic [7:0] address, output logic [31:0] data, input logic [1:0] response);
    u_lite.read(address, data, response, 0);
  endtask

  // Offered in the lite_clk cycle under way, not from the next edge
  task automatic write_register_now(logic [7:0] address, logic [31:0] data);
    u_lite.write(address, data, 4'hf, OKAY, 1);
  endtask

  task automatic read_register_now(logic [7:0] address, output logic [31:0] data);
    u_lite.read(address, data, OKAY, 1);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    u_lite.check(address, 32'hffff_ffff, expected, what);
  endtask

  task automatic expect_register_masked(logic [7:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    u_lite.check(address, mask, expected, what);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  string        case_name;
  logic [31:0]  config_words [0:63];
  logic [31:0]  count_words [0:1];
  logic [255:0] expected_words [int unsigned];
  int           expected_owner [int unsigned];

  int     frame_width;
  int     frame_height;
  int     blocks_x;
  int     blocks_y;
  int     field_count;
  int     slow;

  localparam int MOTION_OWNER = -1;

  function automatic logic [31:0] config_register(logic [7:0] address);
    return config_words[1 + (int'(address) - int'(FRAME_SIZE)) / 4];
  endfunction

  function automatic logic [31:0] field_source(int field);
    return config_words[17 + 3 * field];
  endfunction

  function automatic logic [31:0] field_dest(int field);
    return config_words[18 + 3 * field];
  endfunction

  function automatic logic [31:0] field_ratio(int field);
    return config_words[19 + 3 * field];
  endfunction

  function automatic int blocks();
    return blocks_x * blocks_y;
  endfunction

  function automatic longint row_band_end(longint base, longint stride, longint rows);
    return base + stride * rows;
  endfunction

  // Words of expected.hex belong to the vector field or to one field buffer,
  // and are compared after the last job that writes them.
  function automatic int owner_of(longint word);
    longint address;
    int     owner;
    address = word * 32;
    owner   = -2;
    if (address >= config_register(VECTOR_BASE)
        && address < row_band_end(config_register(VECTOR_BASE), config_register(VECTOR_STRIDE), blocks_y))
      owner = MOTION_OWNER;
    for (int field = 0; field < field_count; field++)
      if (address >= field_dest(field)
          && address < row_band_end(field_dest(field), config_register(CHANNEL_STRIDE), frame_height))
        owner = field;
    return owner;
  endfunction

  // Frame size, blocks and the regions of the memory model follow the
  // configuration words
  function automatic void derive();
    field_count  = int'(config_words[0]);
    frame_width  = int'(config_register(FRAME_SIZE) & 32'h1fff);
    frame_height = int'((config_register(FRAME_SIZE) >> 16) & 32'h1fff);
    blocks_x     = frame_width / 16;
    blocks_y     = (frame_height + 15) / 16;
    if (blocks() == 0)
      fail($sformatf("case %s: empty frame", case_name));

    u_memory.regions_clear();
    u_memory.add_read_region(config_register(CUR_FULL_BASE), config_register(FULL_STRIDE),
                             frame_width, frame_height);
    u_memory.add_read_region(config_register(CUR_HALF_BASE), config_register(HALF_STRIDE),
                             frame_width / 2, (frame_height + 1) / 2);
    u_memory.add_read_region(config_register(CUR_QUARTER_BASE), config_register(QUARTER_STRIDE),
                             frame_width / 4, (frame_height + 3) / 4);
    u_memory.add_read_region(config_register(REF_FULL_BASE), config_register(FULL_STRIDE),
                             frame_width, frame_height);
    u_memory.add_read_region(config_register(REF_HALF_BASE), config_register(HALF_STRIDE),
                             frame_width / 2, (frame_height + 1) / 2);
    u_memory.add_read_region(config_register(REF_QUARTER_BASE), config_register(QUARTER_STRIDE),
                             frame_width / 4, (frame_height + 3) / 4);
    u_memory.add_read_region(config_register(VECTOR_BASE), config_register(VECTOR_STRIDE),
                             8 * blocks_x, blocks_y);
    u_memory.add_write_region(config_register(VECTOR_BASE), config_register(VECTOR_STRIDE),
                              8 * blocks_x, blocks_y);
    for (int field = 0; field < field_count; field++) begin
      u_memory.add_read_region(field_source(field), config_register(CHANNEL_STRIDE), frame_width, frame_height);
      u_memory.add_write_region(field_dest(field), config_register(CHANNEL_STRIDE), frame_width, frame_height);
    end
  endfunction

  // A relocation moves the whole case by that many bytes in memory
  task automatic load_case(string name, longint relocation);
    string path;
    int    owner;
    logic [255:0] moved [int unsigned];
    case_name = name;
    path = {"tests/cases/", name};
    config_words = '{default: '0};
    count_words[0] = '0;
    count_words[1] = '0;
    expected_words.delete();
    expected_owner.delete();
    config_words[0] = 32'hffff_ffff;

    $readmemh({path, "/config.hex"}, config_words);
    $readmemh({path, "/counts.hex"}, count_words);
    $readmemh({path, "/expected.hex"}, expected_words);
    u_memory.load({path, "/memory.hex"});

    if (config_words[0] > 3)
      fail($sformatf("case %s: config.hex is missing or gives %0d field jobs", name, config_words[0]));
    if (u_memory.words.size() == 0)
      fail($sformatf("case %s: memory.hex is missing or empty", name));
    if (expected_words.size() == 0)
      fail($sformatf("case %s: expected.hex is missing or empty", name));

    // Relocation of the image, the expected words and every base address
    if (relocation != 0) begin
      u_memory.relocate(relocation >> 5);
      foreach (expected_words[word])
        moved[32'(longint'(word) + (relocation >> 5))] = expected_words[word];
      expected_words = moved;
      foreach (base_registers[i])
        config_words[1 + (int'(base_registers[i]) - int'(FRAME_SIZE)) / 4] += 32'(relocation);
      for (int field = 0; field < int'(config_words[0]) && field < 3; field++) begin
        config_words[17 + 3 * field] += 32'(relocation);
        config_words[18 + 3 * field] += 32'(relocation);
      end
    end
    derive();

    // Owners of the expected words
    foreach (expected_words[word]) begin
      owner = owner_of(longint'(word));
      if (owner == -2)
        fail($sformatf("case %s: expected word %h lies outside the vector field and field buffers", name, word));
      expected_owner[word] = owner;
    end

    $display("case %s: %0dx%0d, %0d blocks, %0d field jobs, %0d memory words, %0d expected words%s",
             name, frame_width, frame_height, blocks(), field_count, u_memory.words.size(), expected_words.size(),
             (relocation != 0) ? $sformatf(", moved up by %h", relocation) : "");
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic configure();
    foreach (configuration_registers[i])
      write_register(configuration_registers[i], config_register(configuration_registers[i]));
    foreach (configuration_registers[i])
      expect_register(configuration_registers[i], config_register(configuration_registers[i]),
                      "configuration read-back");
    write_register(IRQ_ENABLE, 32'(ALL_EVENTS));
  endtask

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      FRAME_SIZE:                                  return 32'h1fff_1fff;
      FULL_STRIDE, HALF_STRIDE, QUARTER_STRIDE,
      VECTOR_STRIDE, CHANNEL_STRIDE:               return 32'h0000_ffe0;
      TIME_RATIO:                                  return 32'h0000_ffff;
      default:                                     return 32'hffff_ffe0;
    endcase
  endfunction

  task automatic configure_field(int field);
    write_register(SOURCE_BASE, field_source(field));
    write_register(DEST_BASE, field_dest(field));
    write_register(TIME_RATIO, field_ratio(field));
  endtask

  task automatic check_reset_values(bit core_too, string what);
    logic [31:0] value;
    expect_register(ID, ID_VALUE, what);
    expect_register(COMMAND, 0, what);
    expect_register(IRQ_STATUS, 0, what);
    expect_register(IRQ_ENABLE, 0, what);
    foreach (configuration_registers[i])
      expect_register(configuration_registers[i], 0, what);
    if (core_too) begin
      expect_register(STATUS, 0, what);
      foreach (counter_registers[i])
        expect_register(counter_registers[i], 0, what);
    end
    read_register(BUILD, value);
    if (!(value[7:0] inside {8'd12, 8'd16, 8'd20}))
      fail($sformatf("%s: BUILD gives %0d SAD elements, expected 12, 16 or 20", what, value[7:0]));
  endtask

  // ==========================================================================
  // Candidate count during a job
  // ==========================================================================

  // While a motion job whose count passes 4096 runs, CANDIDATE_COUNT is
  // read back to back, so some reads fall next to a carry out of bit 11.
  // A read must never be lower than the one before it in the same job.
  bit          count_watch;
  logic [31:0] count_last;
  int          count_reads;

  initial begin
    count_watch = 0;
    count_last  = '0;
    count_reads = 0;
  end

  // The count grows by far less than 64 a cycle, so the reads that could
  // not yet meet the next carry are skipped to keep the runs short.
  task automatic watch_count(string what);
    logic [31:0] value;
    int          distance;
    read_register_now(CANDIDATE_COUNT, value);
    count_reads++;
    checks++;
    if (value < count_last)
      fail($sformatf("%s: CANDIDATE_COUNT read %0d after %0d during the job", what, value, count_last));
    count_last = value;
    distance = (4096 - int'(value[11:0])) / 64 - 4;
    if (distance > 0)
      wait_clk(distance);
  endtask

  // Only a job whose count passes 4096 is watched
  function automatic void watch_count_begin();
    count_last  = '0;
    count_reads = 0;
    count_watch = CANDIDATES_PER_BLOCK * blocks() >= 4096;
  endfunction

  function automatic void watch_count_end(string what);
    if (count_watch) begin
      checks++;
      if (count_reads < 50)
        fail($sformatf("%s: CANDIDATE_COUNT read only %0d times during the job", what, count_reads));
    end
    count_watch = 0;
  endfunction

  // ==========================================================================
  // Events and interrupt
  // ==========================================================================

  logic [5:0] events_seen;

  initial
    events_seen = '0;

  task automatic collect_events();
    logic [31:0] value;
    read_register(IRQ_STATUS, value);
    if (value[31:6] != 0)
      fail($sformatf("IRQ_STATUS reads %h with unused bits set", value));
    if (value[5:0] != 0)
      write_register(IRQ_STATUS, {26'd0, value[5:0]});
    events_seen |= value[5:0];
  endtask

  task automatic wait_events(logic [5:0] wanted, longint timeout, string what);
    longint deadline;
    deadline = cycle + timeout;
    while ((events_seen & wanted) != wanted) begin
      if (cycle > deadline) begin
        fail($sformatf("%s: events %b not seen within %0d clk cycles (seen %b)", what, wanted, timeout, events_seen));
        finish();
      end
      if (irq)
        collect_events();
      else if (count_watch)
        watch_count(what);
      else
        @(posedge lite_clk);
    end
  endtask

  task automatic expect_events(logic [5:0] expected, string what);
    if (events_seen != expected)
      fail($sformatf("%s: events %b, expected %b", what, events_seen, expected));
    events_seen = '0;
  endtask

  // irq falls within a few lite_clk cycles of the last event being cleared
  task automatic check_irq_idle(string what);
    wait_lite(4);
    if (irq) begin
      collect_events();
      if (events_seen != 0)
        fail($sformatf("%s: unexpected events %b", what, events_seen));
      else
        fail($sformatf("%s: irq high with IRQ_STATUS clear", what));
      events_seen = '0;
    end
  endtask

  // ==========================================================================
  // Field strobe
  // ==========================================================================

  longint strobe_cycle;

  initial
    strobe_cycle = 0;

  task automatic pulse_strobe();
    @(posedge clk);
    #(DRIVE_DELAY);
    field_strobe = 1;
    strobe_cycle = cycle;
    wait_clk(4);
    #(DRIVE_DELAY);
    field_strobe = 0;
    wait_clk(4);
  endtask

  // ==========================================================================
  // Result checks
  // ==========================================================================

  function automatic string vector_text(logic [63:0] entry);
    return $sformatf("dx %0d dy %0d cost %0d%s", $signed(entry[15:0]), $signed(entry[31:16]), entry[47:32],
                     (entry[63:48] != 0) ? " (bits 63:48 set)" : "");
  endfunction

  function automatic void show_vector_mismatch(longint word, logic [255:0] seen, logic [255:0] wanted);
    longint offset;
    int     row;
    int     column;
    offset = word * 32 - longint'(config_register(VECTOR_BASE));
    row    = int'(offset / config_register(VECTOR_STRIDE));
    column = int'((offset % config_register(VECTOR_STRIDE)) / 8);
    for (int entry = 0; entry < word_entries; entry++)
      if (seen[64 * entry +: 64] !== wanted[64 * entry +: 64])
        $display("  block (%0d, %0d): %s, expected %s", column + entry, row,
                 vector_text(seen[64 * entry +: 64]), vector_text(wanted[64 * entry +: 64]));
  endfunction

  function automatic void show_field_mismatch(int field, longint word, logic [255:0] seen, logic [255:0] wanted);
    longint offset;
    int     row;
    int     column;
    int     shown;
    offset = word * 32 - longint'(field_dest(field));
    row    = int'(offset / config_register(CHANNEL_STRIDE));
    column = int'(offset % config_register(CHANNEL_STRIDE));
    shown  = 0;
    for (int i = 0; i < word_bytes && shown < 4; i++)
      if (seen[8 * i +: 8] !== wanted[8 * i +: 8]) begin
        $display("  field %0d pixel (%0d, %0d): %0d, expected %0d", field, column + i, row,
                 seen[8 * i +: 8], wanted[8 * i +: 8]);
        shown++;
      end
  endfunction

  task automatic check_outputs(int owner, string what);
    int compared;
    int mismatches;
    logic [255:0] seen;
    compared   = 0;
    mismatches = 0;
    foreach (expected_words[word]) begin
      if (expected_owner[word] == owner) begin
        compared++;
        seen = u_memory.word_at(longint'(word));
        if (seen !== expected_words[word]) begin
          mismatches++;
          if (mismatches <= 6) begin
            $display("  word %h: %h", word, seen);
            $display("  expected: %h", expected_words[word]);
            if (owner == MOTION_OWNER)
              show_vector_mismatch(longint'(word), seen, expected_words[word]);
            else
              show_field_mismatch(owner, longint'(word), seen, expected_words[word]);
          end
        end
      end
    end
    checks += compared;
    if (compared == 0)
      fail($sformatf("%s: expected.hex lists no word of it", what));
    else if (mismatches > 0)
      fail($sformatf("%s: %0d of %0d words differ from expected.hex", what, mismatches, compared));
    else
      $display("%s: %0d words match expected.hex at cycle %0d", what, compared, cycle);
  endtask

  task automatic check_candidates(string what);
    expect_register(CANDIDATE_COUNT, CANDIDATES_PER_BLOCK * blocks(), {what, ": CANDIDATE_COUNT against 339 a block"});
    if (compare_outputs) begin
      expect_register(CANDIDATE_COUNT, count_words[0], {what, ": CANDIDATE_COUNT against counts.hex"});
      expect_register(CANDIDATE_SIGNATURE, count_words[1], {what, ": CANDIDATE_SIGNATURE"});
    end
  endtask

  // A job ends after its last R beat and B response, so its event, and the
  // irq that it raises, come later than both
  task automatic check_quiet(string what);
    checks++;
    if (!u_memory.quiet())
      fail($sformatf("%s: AXI4 transfers still outstanding after the job ended (%0d reads, %0d writes)",
                     what, u_memory.reads_outstanding(), u_memory.writes_outstanding()));
    if (irq_rise_cycle > job_start_cycle && irq_rise_cycle <= u_memory.last_transfer_cycle)
      fail($sformatf("%s: irq rose at cycle %0d, before the last R beat or B response at %0d", what,
                     irq_rise_cycle, u_memory.last_transfer_cycle));
  endtask

  function automatic logic [63:0] vector_at(int column, int row);
    longint address;
    logic [255:0] word;
    address = longint'(config_register(VECTOR_BASE)) + longint'(row) * config_register(VECTOR_STRIDE) + 8 * column;
    word = u_memory.word_at(address >> 5);
    return word[8 * (address & 31) +: 64];
  endfunction

  // ==========================================================================
  // Jobs
  // ==========================================================================

  longint job_start_cycle;
  longint motion_beats_start;
  bit     measure_cycles;
  bit     compare_outputs;

  // Jobs on a configuration that no case file describes are checked
  // without expected.hex and counts.hex
  initial begin
    measure_cycles  = 1;
    compare_outputs = 1;
    job_start_cycle = 0;
  end

  function automatic longint motion_timeout();
    return slow * (longint'(blocks()) * 500 + 20000);
  endfunction

  function automatic longint field_timeout();
    return slow * (longint'(blocks()) * 200 + 10000);
  endfunction

  task automatic start_motion();
    motion_beats_start = u_memory.read_beats;
    write_register(COMMAND, MOTION_START);
    job_start_cycle = u_lite.write_taken_cycle;
  endtask

  task automatic check_cycles(logic [7:0] address, longint start, string what);
    logic [31:0] value;
    longint measured;
    read_register(address, value);
    measured = irq_rise_cycle - start;
    if (irq_rise_cycle <= start || !measure_cycles)
      return;
    checks++;
    if (longint'(value) > measured || measured - longint'(value) > CYCLE_SLACK)
      fail($sformatf("%s: cycle register reads %0d, measured %0d from the start to irq", what, value, measured));
  endtask

  // Waits for the motion job started last and checks all of its results
  task automatic finish_motion(bit figures, string what);
    logic [31:0] value;
    logic [31:0] build;
    longint cycles;
    watch_count_begin();
    wait_events(MOTION_DONE, motion_timeout(), what);
    watch_count_end(what);
    expect_events(MOTION_DONE, what);
    check_quiet(what);
    expect_register(STATUS, 0, {what, ": STATUS after the job"});
    check_cycles(MOTION_CYCLES, job_start_cycle, {what, ": MOTION_CYCLES"});
    check_candidates(what);
    expect_register(READ_BEATS, 32'(u_memory.read_beats - motion_beats_start), {what, ": READ_BEATS"});
    if (compare_outputs)
      check_outputs(MOTION_OWNER, {what, ": vector field"});
    check_irq_idle(what);
    if (figures) begin
      read_register(MOTION_CYCLES, value);
      read_register(BUILD, build);
      cycles = (longint'(value) + blocks() - 1) / blocks();
      $display("motion job: %0d cycles for %0d blocks, measured %0d to irq", value, blocks(),
               irq_rise_cycle - job_start_cycle);
      read_register(READ_BEATS, value);
      $display("read beats: %0d", value);
      read_register(STALL_CYCLES, value);
      $display("stall cycles: %0d", value);
      read_register(STALL_EVENTS, value);
      $display("stall events: %0d", value);
      $display("block cycles: %0d at %0d SAD elements, %.1f scaled to 16, against %0d", cycles, build[7:0],
               real'(cycles) * real'(build[7:0]) / 16.0, BLOCK_CYCLES_AT_16);
      $display("FIGURE block_cycles %0d", cycles);
      $display("FIGURE sad_elements %0d", build[7:0]);
    end
  endtask

  task automatic run_motion(bit figures, string what);
    start_motion();
    finish_motion(figures, what);
  endtask

  task automatic arm_field();
    write_register(COMMAND, FIELD_ARM);
    wait_lite(4);
  endtask

  task automatic finish_field(int field, string what);
    wait_events(FIELD_DONE, field_timeout(), what);
    expect_events(FIELD_DONE, what);
    check_quiet(what);
    expect_register(STATUS, 0, {what, ": STATUS after the job"});
    check_cycles(FIELD_CYCLES, strobe_cycle, {what, ": FIELD_CYCLES"});
    if (compare_outputs)
      check_outputs(field, $sformatf("%s: field buffer %0d", what, field));
    check_irq_idle(what);
  endtask

  task automatic run_field(int field, string what);
    configure_field(field);
    arm_field();
    pulse_strobe();
    finish_field(field, what);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic initial_reset();
    wait_clk(16);
    wait_lite_phase();
    #(DRIVE_DELAY);
    rst_n = 1;
    @(posedge lite_clk);
    #(DRIVE_DELAY);
    lite_rst_n = 1;
    wait_clk(8);
  endtask

  // Asserts rst_n for the given clk cycles with a write in the first
  // lite_clk cycle of the reset and a read of ID in the first one after.
  task automatic core_reset(int length, logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    wait_lite_phase();
    #(DRIVE_DELAY);
    rst_n = 0;
    fork
      write_register_now(address, data);
      begin
        wait_clk(length - 1);
        wait_lite_phase();
        #(DRIVE_DELAY);
        rst_n = 1;
        read_register_now(ID, value);
        if (value !== ID_VALUE)
          fail($sformatf("first access after rst_n: ID reads %h", value));
      end
    join
  endtask

  // Asserts lite_rst_n for the given lite_clk cycles with accesses offered
  // across its first edge and a read of ID in the first cycle after it.
  task automatic lite_reset(int length);
    logic [31:0] value;
    fork
      u_lite.offer_across_reset(IRQ_ENABLE, 32'(ALL_EVENTS), STATUS);
      begin
        @(posedge lite_clk);
        @(posedge lite_clk);
        #(DRIVE_DELAY);
        lite_rst_n = 0;
        wait_lite(length);
        #(DRIVE_DELAY);
        lite_rst_n = 1;
        read_register_now(ID, value);
        if (value !== ID_VALUE)
          fail($sformatf("first access after lite_rst_n: ID reads %h", value));
      end
    join
  endtask

  // ==========================================================================
  // Test start
  // ==========================================================================

  task automatic begin_test(string name, longint relocation = 0);
    load_case(name, relocation);
    initial_reset();
    check_reset_values(1, "reset values");
    configure();
  endtask

  function automatic string pick_case(string fallback);
    string name;
    if ($value$plusargs("case=%s", name))
      return name;
    return fallback;
  endfunction

  // ==========================================================================
  // Workload and read backpressure
  // ==========================================================================

  // Count and signature against counts.hex
  task automatic report_candidates(string what);
    logic [31:0] count;
    logic [31:0] signature;
    read_register(CANDIDATE_COUNT, count);
    read_register(CANDIDATE_SIGNATURE, signature);
    checks += 2;
    if (count != count_words[0] || signature != count_words[1])
      fail($sformatf("%s: count %0d and signature %h, counts.hex gives %0d and %h", what, count, signature,
                     count_words[0], count_words[1]));
    else
      $display("%s: count %0d and signature %h equal counts.hex (%0d blocks of %0d)", what, count, signature,
               blocks(), CANDIDATES_PER_BLOCK);
  endtask

  task automatic test_workload(bit backpressure);
    int unsigned seed;
    logic [31:0] value;
    logic [31:0] stalls;
    logic [31:0] stalled;
    longint      field_cycles;
    longint      field_block_cycles;
    begin_test(pick_case("workload"));
    if (backpressure) begin
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      u_memory.seed(seed * 32'h9e37_79b9);
      u_memory.read_backpressure(60, 200, 30, 30);
      slow = 4;
    end

    run_motion(!backpressure, "motion job");
    report_candidates("candidates");

    // Every stall must end for the job to reach MOTION_DONE, and the exact
    // count and signature show that none lost or repeated a candidate
    if (backpressure) begin
      read_register(STALL_CYCLES, stalled);
      read_register(STALL_EVENTS, stalls);
      checks += 2;
      if (stalled == 0)
        fail("backpressure: STALL_CYCLES is zero");
      if (stalls == 0)
        fail("backpressure: STALL_EVENTS is zero");
      read_register(MOTION_CYCLES, value);
      $display("backpressure seed %0d: %0d stalls of %0d cycles in all resumed, motion job %0d cycles (%0d a block)",
               seed, stalls, stalled, value, (longint'(value) + blocks() - 1) / blocks());
    end

    field_cycles = 0;
    for (int field = 0; field < field_count; field++) begin
      run_field(field, $sformatf("field job %0d", field));
      expect_register(CANDIDATE_COUNT, CANDIDATES_PER_BLOCK * blocks(), "CANDIDATE_COUNT after a field job");
      read_register(FIELD_CYCLES, value);
      $display("field job %0d: %0d cycles for %0d blocks", field, value, blocks());
      if (longint'(value) > field_cycles)
        field_cycles = longint'(value);
    end
    if (field_count == 0)
      fail("workload case has no field job");

    // Slowest field job, printed only. The field_1080p run gives the figures.
    if (!backpressure && field_cycles > 0) begin
      field_block_cycles = (field_cycles + blocks() - 1) / blocks();
      $display("field cycles: %0d a block, slowest of %0d field jobs of %0d blocks", field_block_cycles,
               field_count, blocks());
    end
  endtask

  // ==========================================================================
  // Throughput at the element count of the build
  // ==========================================================================

  // Run by make bench-elements on a copy of the design with another
  // SAD_ELEMENTS, never by sign-off. The bound is 160 cycles a block at 16
  // elements, scaled by 16 over the element count and rounded down.
  task automatic test_throughput();
    logic [31:0] cycles;
    logic [31:0] build;
    longint      bound;
    begin_test(pick_case("noise"));
    start_motion();
    wait_events(MOTION_DONE, motion_timeout(), "motion job");
    expect_events(MOTION_DONE, "motion job");
    check_quiet("motion job");
    check_candidates("motion job");
    check_outputs(MOTION_OWNER, "motion job: vector field");

    read_register(MOTION_CYCLES, cycles);
    read_register(BUILD, build);
    bound = BLOCK_CYCLES_AT_16 * 16 / longint'(build[7:0]);
    $display("throughput: %0d cycles for %0d blocks, %.1f a block at %0d SAD elements, bound %0d", cycles,
             blocks(), real'(cycles) / real'(blocks()), build[7:0], bound);
    checks++;
    if (longint'(cycles) > bound * blocks())
      fail($sformatf("throughput: %.1f cycles a block at %0d SAD elements, over the bound of %0d",
                     real'(cycles) / real'(blocks()), build[7:0], bound));
  endtask

  // ==========================================================================
  // Write backpressure
  // ==========================================================================

  // AWREADY and WREADY stay low from the job start until two block rows
  // beyond the first have been searched, so the search must wait for the
  // vector bank that still holds a row not yet written out. With AWREADY
  // alone held as long, a vector row's beats are all taken while its address
  // waits, and the next row's burst waits inside the write master with its
  // own length. In the field jobs both READYs are drawn low at random, so
  // bursts of one and two beats queue behind each other, and the last job's
  // responses come 400 cycles late, so many responses are owed at once.
  task automatic test_write_backpressure();
    longint hold;
    longint ahead;
    logic [31:0] value;
    begin_test(pick_case("workload"));
    hold = longint'(blocks_x) * 160 * 3 + 500;
    if (hold < 2500)
      hold = 2500;

    // Both READYs held
    u_memory.write_hold(cycle + 20, hold);
    slow = 2;
    run_motion(0, "motion job with writes held");
    read_register(MOTION_CYCLES, value);
    checks++;
    if (longint'(value) < hold - 100)
      fail($sformatf("write hold: the job took %0d cycles, under the %0d-cycle hold", value, hold));

    // AWREADY alone held
    ahead = u_memory.data_ahead_cycles;
    u_memory.write_address_hold(cycle + 20, hold);
    run_motion(0, "motion job with write addresses held");
    u_memory.write_address_hold(-1, 0);
    checks++;
    if (u_memory.data_ahead_cycles == ahead)
      fail("write address hold: no burst's data was taken ahead of its address");
    note($sformatf("AWVALID waited %0d cycles with its burst's data taken", u_memory.data_ahead_cycles - ahead));

    // Random READYs in the field jobs
    ahead = u_memory.data_ahead_cycles;
    u_memory.seed(32'h5bd1_e995);
    u_memory.write_backpressure(50, 20);
    slow = 4;
    for (int field = 0; field < field_count; field++) begin
      if (field == field_count - 1)
        u_memory.write_response_delay(400);
      run_field(field, $sformatf("field job %0d under write backpressure", field));
    end
    u_memory.write_response_delay(8);
    u_memory.write_backpressure(0, 0);
    checks++;
    if (field_count == 0)
      fail("write backpressure: the case has no field job");
    if (u_memory.data_ahead_cycles == ahead)
      fail("write backpressure: no field burst's data was taken ahead of its address");
    note($sformatf("AWVALID waited %0d cycles with its burst's data taken in the field jobs",
                   u_memory.data_ahead_cycles - ahead));
  endtask

  // ==========================================================================
  // Stalls across pipeline phases
  // ==========================================================================

  task automatic test_stall_phases();
    int     runs;
    int     step;
    int     fewest;
    int     most;
    longint reference;
    longint first;
    longint start;
    longint length;
    logic [31:0] value;
    logic [31:0] before_gap;
    logic [31:0] after_gap;
    int     elements;
    begin_test(pick_case("small"));
    if (!$value$plusargs("sweeps=%d", runs))
      runs = 136;
    if (!$value$plusargs("step=%d", step))
      step = 1;

    run_motion(0, "reference motion job");
    read_register(MOTION_CYCLES, value);
    reference = value;

    // A slot lasts longer with fewer elements, and the fetch runs further
    // ahead, so the gaps grow in proportion
    read_register(BUILD, value);
    elements = int'(value[7:0]);

    // Gaps start at every cycle of a window longer than a slot, a third of
    // the way into the job. Each must stall the search while it lasts.
    first  = reference / 3;
    fewest = 1 << 30;
    most   = 0;
    slow   = 2;
    for (int run = 0; run < runs; run++) begin
      length = (150 + (run * 37) % 121) * 16 / elements;
      start_motion();
      start = job_start_cycle + first + run * step;
      u_memory.read_gap(start, length);
      wait_until_cycle(start);
      read_register(STALL_CYCLES, before_gap);
      wait_until_cycle(start + length);
      read_register(STALL_CYCLES, after_gap);
      finish_motion(0, $sformatf("gap of %0d cycles at %0d", length, first + run * step));
      checks++;
      if (after_gap == before_gap)
        fail($sformatf("stall sweep: the gap of %0d cycles at %0d did not stall the search", length,
                       first + run * step));
      if (int'(after_gap - before_gap) < fewest)
        fewest = int'(after_gap - before_gap);
      if (int'(after_gap - before_gap) > most)
        most = int'(after_gap - before_gap);
      if (total_errors() > 0)
        break;
    end
    u_memory.read_gap(-1, 0);
    $display("stall sweep: %0d gaps from cycle %0d, %0d to %0d stalled cycles in each gap", runs, first,
             fewest, most);
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Holds ARREADY low for short spells until ARVALID waits while read
  // bursts are still owed, then keeps holding it so that a reset meets
  // ARVALID high with beats outstanding
  task automatic catch_read_address(output bit caught);
    caught = 0;
    for (int attempt = 0; attempt < 40 && !caught; attempt++) begin
      u_memory.read_address_hold(cycle, 30);
      for (int waited = 0; waited < 30 && !caught; waited++) begin
        @(posedge clk);
        caught = u_memory.address_waiting() && u_memory.reads_outstanding() > 0;
      end
      if (!caught)
        wait_clk(13);
    end
    if (caught)
      u_memory.read_address_hold(cycle, 1000);
  endtask

  // A field job armed before rst_n waits through it, so a strobe first
  // sampled at the given clk edge after rst_n rises must start it
  task automatic strobe_after_core_reset(int sample);
    string what;
    what = $sformatf("strobe at clk edge %0d after rst_n", sample);
    configure_field(0);
    arm_field();
    wait_lite_phase();
    #(DRIVE_DELAY);
    rst_n = 0;
    wait_clk(7);
    wait_lite_phase();
    #(DRIVE_DELAY);
    rst_n = 1;

    wait_clk(sample - 1);
    #(DRIVE_DELAY);
    field_strobe = 1;
    strobe_cycle = cycle;
    wait_clk(4);
    #(DRIVE_DELAY);
    field_strobe = 0;

    expect_register(STROBES_MISSED, 0, {what, ": STROBES_MISSED"});
    expect_register_masked(STATUS, BUSY | FIELD_JOB, BUSY | FIELD_JOB, {what, ": field job running"});
    finish_field(0, what);
  endtask

  task automatic test_core_reset();
    bit     caught;
    longint reference;
    longint deadline;
    longint bursts;
    longint gap;
    logic [31:0] earlier;
    logic [31:0] value;
    begin_test(pick_case("small"));

    // Missed strobe, then the reference job
    pulse_strobe();
    wait_events(STROBE_MISSED, 200, "idle strobe");
    expect_events(STROBE_MISSED, "idle strobe");
    expect_register(STROBES_MISSED, 1, "idle strobe");
    run_motion(0, "reference motion job");
    read_register(MOTION_CYCLES, value);
    reference = value;

    // Reset in mid-traffic with a waiting strobe and bursts outstanding
    start_motion();
    pulse_strobe();
    expect_register_masked(STATUS, BUSY | STROBE_WAITING, BUSY | STROBE_WAITING, "strobe during a job");
    wait_until_cycle(job_start_cycle + reference / 2);

    catch_read_address(caught);
    checks++;
    if (!caught)
      fail("core reset: ARVALID never waited with read bursts outstanding");
    note($sformatf("rst_n with ARVALID waiting and %0d read bursts outstanding", u_memory.reads_outstanding()));
    core_reset(12, IRQ_ENABLE, 32'(ALL_EVENTS));
    u_memory.read_address_hold(-1, 0);
    expect_register(STATUS, 0, "STATUS after rst_n");
    foreach (counter_registers[i])
      expect_register(counter_registers[i], 0, "counters after rst_n");
    wait_clk(100);
    expect_register(IRQ_STATUS, 0, "no event from the abandoned job");
    check_quiet("after rst_n");

    // Reset during a stall
    start_motion();
    gap = job_start_cycle + reference / 3;
    u_memory.read_gap(gap, 3000);
    wait_until_cycle(gap + 300);
    read_register(STALL_CYCLES, earlier);
    wait_lite(10);
    read_register(STALL_CYCLES, value);
    checks++;
    if (value <= earlier)
      fail("core reset: the search is not stalled in the read gap");
    note("rst_n during a stall");
    core_reset(8, IRQ_ENABLE, 32'(ALL_EVENTS));
    u_memory.read_gap(-1, 0);
    expect_register(STATUS, 0, "STATUS after rst_n in a stall");
    expect_register(IRQ_STATUS, 0, "no event after rst_n in a stall");

    // MOTION_START written while the core is held in reset
    note("MOTION_START during rst_n");
    motion_beats_start = u_memory.read_beats;
    wait_lite_phase();
    #(DRIVE_DELAY);
    rst_n = 0;
    write_register_now(COMMAND, MOTION_START);
    wait_clk(8);
    wait_lite_phase();
    #(DRIVE_DELAY);
    rst_n = 1;
    job_start_cycle = cycle;
    read_register_now(ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("first access after rst_n: ID reads %h", value));
    finish_motion(0, "motion job started in reset");

    // Field traffic, then a reset with every unit idle
    if (field_count > 0) begin
      configure_field(0);
      arm_field();
      bursts = u_memory.write_bursts;
      pulse_strobe();
      deadline = cycle + field_timeout();
      while (u_memory.write_bursts == bursts && cycle < deadline)
        @(posedge clk);
      wait_clk(50);

      // Write READYs are held low until AWVALID or WVALID waits
      u_memory.write_hold(cycle, 2000);
      while (!u_memory.address_waiting() && cycle < deadline)
        @(posedge clk);
      checks++;
      if (!u_memory.address_waiting())
        fail("core reset: no write address or data waiting in the field job");
      note($sformatf("rst_n in a field job with %0d write transfers outstanding", u_memory.writes_outstanding()));
      core_reset(8, IRQ_ENABLE, 32'(ALL_EVENTS));
      u_memory.write_hold(-1, 0);
      expect_register(STATUS, 0, "STATUS after rst_n in a field job");
      run_field(0, "field job after rst_n");
      note("rst_n with every unit idle");
      core_reset(8, IRQ_ENABLE, 32'(ALL_EVENTS));
      run_field(0, "field job after an idle rst_n");
      for (int sample = 2; sample <= 5; sample++)
        strobe_after_core_reset(sample);
    end else begin
      fail("core reset: the case has no field job");
    end
    run_motion(0, "motion job after rst_n");
  endtask

  // ==========================================================================
  // AXI4-Lite reset
  // ==========================================================================

  task automatic wait_idle(longint timeout, string what);
    logic [31:0] value;
    longint deadline;
    deadline = cycle + timeout;
    do
      read_register(STATUS, value);
    while ((value & BUSY) != 0 && cycle < deadline);
    if ((value & BUSY) != 0) begin
      fail($sformatf("%s: still busy after %0d clk cycles", what, timeout));
      finish();
    end
  endtask

  // lite_rst_n clears the register file in one lite_clk edge, while the
  // core still sees a waiting command for a cycle or two. Every lite_rst_n
  // below starts at a clk offset from the job's end or the strobe, and the
  // sweep covers both lite_clk phases. The waiting job must either be
  // cleared or run whole on the configuration as written.
  task automatic lite_reset_after(longint start, int length);
    wait_until_cycle(start);
    #(DRIVE_DELAY);
    lite_rst_n = 0;
    wait_lite(length);
    #(DRIVE_DELAY);
    lite_rst_n = 1;
  endtask

  task automatic clear_after_lite_reset(string what);
    checks++;
    if (!u_memory.quiet())
      fail($sformatf("%s: AXI4 transfers still outstanding when idle", what));
    expect_register(COMMAND, 0, {what, ": COMMAND"});
    write_register(IRQ_STATUS, 32'(ALL_EVENTS));
    events_seen = '0;
    configure();
  endtask

  // Second MOTION_START waiting at the end of a job. The job starts on a
  // lite_clk edge, so its end falls in one clk phase. A write response
  // latency of 9 as well as 8 puts the end in the other phase too.
  task automatic lite_reset_at_job_end(int latency);
    longint response;
    longint reference_beats;
    longint beats;
    string  what;
    u_memory.write_response_delay(latency);
    start_motion();
    finish_motion(0, "reference job of the lite_rst_n sweep");
    response        = u_memory.last_transfer_cycle - job_start_cycle;
    reference_beats = u_memory.read_beats - motion_beats_start;

    for (int offset = -6; offset <= 1; offset++) begin
      what = $sformatf("lite_rst_n %0d clk cycles from the last B response, B latency %0d", offset, latency);
      start_motion();
      wait_clk(COMMAND_LATENCY);
      write_register(COMMAND, MOTION_START);
      expect_register(COMMAND, MOTION_START, {what, ": second MOTION_START waiting"});
      lite_reset_after(job_start_cycle + response + offset, 4);
      wait_idle(2 * motion_timeout(), what);
      beats = u_memory.read_beats - motion_beats_start;
      checks++;
      if (beats != reference_beats && beats != 2 * reference_beats)
        fail($sformatf("%s: %0d read beats, %0d for one job", what, beats, reference_beats));
      check_outputs(MOTION_OWNER, {what, ": vector field"});
      clear_after_lite_reset(what);
    end
    u_memory.write_response_delay(8);
  endtask

  // FIELD_ARM waiting while idle, a strobe near the start of lite_rst_n
  task automatic lite_reset_with_strobe();
    logic [31:0] missed;
    logic [31:0] now_missed;
    longint beats;
    longint start;
    string  what;
    for (int offset = 0; offset <= 6; offset++) begin
      what = $sformatf("strobe %0d clk cycles into lite_rst_n", offset);
      configure_field(0);
      arm_field();
      read_register(STROBES_MISSED, missed);
      beats = u_memory.read_beats;
      wait_lite_phase();
      start = cycle;
      fork
        lite_reset_after(start, 4);
        begin
          wait_clk(offset);
          #(DRIVE_DELAY);
          field_strobe = 1;
          wait_clk(4);
          #(DRIVE_DELAY);
          field_strobe = 0;
        end
      join
      wait_idle(field_timeout(), what);
      read_register(STROBES_MISSED, now_missed);
      checks++;
      if (now_missed == missed && u_memory.read_beats == beats)
        fail($sformatf("%s: the strobe started a field job that read nothing", what));
      if (now_missed != missed && now_missed != missed + 1)
        fail($sformatf("%s: STROBES_MISSED went from %0d to %0d", what, missed, now_missed));
      if (now_missed == missed + 1 && u_memory.read_beats != beats)
        fail($sformatf("%s: a missed strobe started a field job", what));
      check_outputs(0, {what, ": field buffer 0"});
      clear_after_lite_reset(what);
    end
  endtask

  task automatic test_lite_reset();
    logic [31:0] missed;
    longint reference;
    longint deadline;
    longint bursts;
    logic [31:0] value;
    begin_test(pick_case("small"));
    check_register_file();
    run_motion(0, "reference motion job");
    read_register(MOTION_CYCLES, value);
    reference = value;
    read_register(STROBES_MISSED, missed);

    // An event pending and a field job armed before the reset
    pulse_strobe();
    wait_lite(8);
    checks++;
    if (!irq)
      fail("lite reset: irq low with STROBE_MISSED pending and enabled");
    write_register(COMMAND, FIELD_ARM);
    start_motion();
    wait_until_cycle(job_start_cycle + reference / 3);
    note("lite_rst_n in a motion job");
    lite_reset(6);
    expect_register_masked(STATUS, BUSY | FIELD_JOB, BUSY, "the motion job goes on after lite_rst_n");
    checks++;
    if (irq)
      fail("lite reset: irq high after lite_rst_n");
    check_reset_values(0, "registers after lite_rst_n");

    // The job ends on its shadow configuration. Its done event may be set
    // before the enable is written again, so its time is not measured.
    write_register(IRQ_ENABLE, 32'(ALL_EVENTS));
    measure_cycles = 0;
    finish_motion(0, "motion job across lite_rst_n");
    expect_register(STROBES_MISSED, missed + 1, "STROBES_MISSED survives lite_rst_n");

    // FIELD_ARM was cleared, so a strobe is missed
    pulse_strobe();
    wait_events(STROBE_MISSED, 200, "strobe after lite_rst_n");
    expect_events(STROBE_MISSED, "strobe after lite_rst_n");
    expect_register(STROBES_MISSED, missed + 2, "strobe after lite_rst_n");

    // Reset in a field job
    if (field_count > 0) begin
      configure();
      configure_field(0);
      arm_field();
      bursts = u_memory.write_bursts;
      pulse_strobe();
      deadline = cycle + field_timeout();
      while (u_memory.write_bursts < bursts + 4 && cycle < deadline)
        @(posedge clk);
      note("lite_rst_n in a field job");
      lite_reset(4);
      expect_register_masked(STATUS, BUSY | FIELD_JOB, BUSY | FIELD_JOB, "the field job goes on after lite_rst_n");
      write_register(IRQ_ENABLE, 32'(ALL_EVENTS));
      finish_field(0, "field job across lite_rst_n");
      measure_cycles = 1;
    end else begin
      fail("lite reset: the case has no field job");
    end

    // Waiting commands met by lite_rst_n as a job ends or a strobe comes
    configure();
    lite_reset_at_job_end(8);
    lite_reset_at_job_end(9);
    lite_reset_with_strobe();

    // Clean jobs afterwards
    configure();
    run_motion(0, "motion job after lite_rst_n");
  endtask

  // ==========================================================================
  // Both reset sequences in one run
  // ==========================================================================

  // Both resets are asserted together between the sequences, as at power-up,
  // so the AXI4-Lite sequence starts as it would in a run of its own.
  task automatic test_resets();
    test_core_reset();
    note("rst_n and lite_rst_n together between the two sequences");
    wait_lite_phase();
    #(DRIVE_DELAY);
    rst_n      = 0;
    lite_rst_n = 0;
    test_lite_reset();
  endtask

  // ==========================================================================
  // Stop and error responses
  // ==========================================================================

  task automatic stop_job();
    write_register(COMMAND, STOP);
    u_memory.stop_after(u_lite.write_taken_cycle + COMMAND_LATENCY);
  endtask

  task automatic finish_stopped(logic [5:0] expected, longint timeout, string what);
    wait_events(STOPPED, timeout, what);
    wait_lite(4);
    if (irq)
      collect_events();
    expect_events(expected, what);
    check_quiet(what);
    expect_register(STATUS, 0, {what, ": STATUS after the stop"});
    expect_register(COMMAND, 0, {what, ": COMMAND after the stop"});
    u_memory.stop_clear();
    u_memory.write_hold(-1, 0);
  endtask

  task automatic error_job(bit field, bit write_side, logic [1:0] code, int after, string what);
    logic [5:0] cause;
    cause = write_side ? WRITE_ERROR : READ_ERROR;
    if (write_side)
      u_memory.write_error(after, code);
    else
      u_memory.read_error(after, code);
    if (field) begin
      configure_field(0);
      arm_field();
      pulse_strobe();
    end else begin
      start_motion();
    end
    wait_events(STOPPED, field ? field_timeout() : motion_timeout(), what);
    wait_lite(4);
    if (irq)
      collect_events();
    expect_events(STOPPED | cause, what);
    check_quiet(what);
    checks++;
    if ((write_side ? u_memory.write_errors_sent : u_memory.read_errors_sent) == 0)
      fail($sformatf("%s: the error response was never sent", what));
    expect_register(STATUS, 0, {what, ": STATUS"});
    u_memory.stop_clear();
    u_memory.read_error(-1, OKAY);
    u_memory.write_error(-1, OKAY);
    u_memory.clear_statistics();
  endtask

  // Motion counters, which only a motion job start clears
  task automatic read_motion_counters(output logic [31:0] values[6]);
    read_register(CANDIDATE_COUNT, values[0]);
    read_register(CANDIDATE_SIGNATURE, values[1]);
    read_register(STALL_CYCLES, values[2]);
    read_register(STALL_EVENTS, values[3]);
    read_register(MOTION_CYCLES, values[4]);
    read_register(READ_BEATS, values[5]);
  endtask

  task automatic expect_motion_counters(logic [31:0] values[6], string what);
    expect_register(CANDIDATE_COUNT, values[0], {what, ": CANDIDATE_COUNT"});
    expect_register(CANDIDATE_SIGNATURE, values[1], {what, ": CANDIDATE_SIGNATURE"});
    expect_register(STALL_CYCLES, values[2], {what, ": STALL_CYCLES"});
    expect_register(STALL_EVENTS, values[3], {what, ": STALL_EVENTS"});
    expect_register(MOTION_CYCLES, values[4], {what, ": MOTION_CYCLES"});
    expect_register(READ_BEATS, values[5], {what, ": READ_BEATS"});
  endtask

  task automatic test_stop();
    longint deadline;
    longint bursts;
    logic [31:0] beats;
    logic [31:0] counted;
    logic [31:0] scored;
    logic [31:0] kept[6];
    begin_test(pick_case("small"));

    // Stop while idle
    write_register(COMMAND, STOP);
    wait_lite(8);
    expect_register(COMMAND, 0, "STOP while idle");
    check_irq_idle("STOP while idle");
    run_motion(0, "reference motion job");

    // Stop a motion job with reads outstanding and a write burst open
    u_memory.write_hold(-1, 0);
    start_motion();
    u_memory.write_data_hold(cycle, 1_000_000);
    deadline = cycle + motion_timeout();
    while (!(u_memory.write_burst_open() && u_memory.reads_outstanding() > 0) && cycle < deadline)
      @(posedge clk);
    checks++;
    if (!u_memory.write_burst_open())
      fail("stop: no write burst opened during the motion job");
    note($sformatf("STOP with %0d read bursts outstanding and a write burst open", u_memory.reads_outstanding()));
    read_register(CANDIDATE_COUNT, counted);
    checks++;
    if (counted == 0)
      fail("stop: no candidate counted before the stop");
    stop_job();
    wait_clk(40);
    expect_register(STATUS, BUSY | STOPPING, "STATUS while the stop drains");
    u_memory.write_data_hold(-1, 0);
    finish_stopped(STOPPED, motion_timeout(), "stopped motion job");

    // A stopped motion job keeps the count of what it scored
    read_register(CANDIDATE_COUNT, scored);
    checks++;
    if (scored < counted)
      fail($sformatf("stopped motion job: CANDIDATE_COUNT reads %0d after the stop, %0d before it", scored,
                     counted));
    run_motion(0, "motion job after a stop");
    read_motion_counters(kept);

    // Stop a field job with a write burst open
    if (field_count > 0) begin
      configure_field(0);
      arm_field();
      bursts = u_memory.write_bursts;
      pulse_strobe();
      deadline = cycle + field_timeout();
      while (u_memory.write_bursts < bursts + 4 && cycle < deadline)
        @(posedge clk);
      u_memory.write_data_hold(cycle, 1_000_000);
      while (!u_memory.write_burst_open() && cycle < deadline)
        @(posedge clk);
      checks++;
      if (!u_memory.write_burst_open())
        fail("stop: no write burst opened during the field job");
      note($sformatf("STOP in a field job with %0d read bursts outstanding", u_memory.reads_outstanding()));
      stop_job();
      wait_clk(40);
      expect_register(STATUS, BUSY | FIELD_JOB | STOPPING, "STATUS while the stop drains");
      u_memory.write_data_hold(-1, 0);
      finish_stopped(STOPPED, field_timeout(), "stopped field job");
      expect_motion_counters(kept, "motion counters after a stopped field job");
      run_field(0, "field job after a stop");
    end else begin
      fail("stop: the case has no field job");
    end

    // Error responses end a job like a stop
    read_register(READ_BEATS, beats);
    error_job(0, 0, SLVERR, int'(beats) / 2, "motion job with a read SLVERR");
    run_motion(0, "motion job after a read error");
    error_job(0, 1, DECERR, 0, "motion job with a write DECERR");
    run_motion(0, "motion job after a write error");
    read_motion_counters(kept);
    if (field_count > 0) begin
      error_job(1, 0, DECERR, 40, "field job with a read DECERR");
      expect_motion_counters(kept, "motion counters after a field job with a read error");
      run_field(0, "field job after a read error");
      error_job(1, 1, SLVERR, 2, "field job with a write SLVERR");
      expect_motion_counters(kept, "motion counters after a field job with a write error");
      run_field(0, "field job after a write error");
    end
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  task automatic check_register_file();
    logic [31:0] value;
    logic [31:0] original;
    logic [31:0] expected;
    logic [31:0] lane_bits;
    longint write_cycle;
    longint read_cycle;

    // Read-back masks
    foreach (configuration_registers[i]) begin
      write_register(configuration_registers[i], 32'hffff_ffff);
      expect_register(configuration_registers[i], register_mask(configuration_registers[i]), "read-back mask");
    end
    write_register(IRQ_ENABLE, 32'hffff_ffff);
    expect_register(IRQ_ENABLE, 32'h0000_003f, "IRQ_ENABLE mask");

    // Byte strobes and ignored address bits
    write_register(CUR_FULL_BASE, 32'h0);
    write_register_response(CUR_FULL_BASE, 32'ha5a5_a5a5, 4'b0100, OKAY);
    expect_register(CUR_FULL_BASE, 32'h00a5_0000, "byte strobe");
    write_register_response(CUR_FULL_BASE, 32'h5a5a_5a5a, 4'b1001, OKAY);
    expect_register(CUR_FULL_BASE, 32'h5aa5_0040, "byte strobes");
    write_register(FRAME_SIZE + 8'h3, 32'h0040_0080);
    expect_register(FRAME_SIZE + 8'h2, 32'h0040_0080, "address bits 1:0");

    // Each byte strobe of every configuration register alone
    foreach (configuration_registers[i]) begin
      write_register(configuration_registers[i], 32'h0);
      expected = '0;
      for (int lane = 0; lane < register_bytes; lane++) begin
        lane_bits = 32'hff << (8 * lane);
        write_register_response(configuration_registers[i], 32'hffff_ffff, 4'(1 << lane), OKAY);
        expected |= register_mask(configuration_registers[i]) & lane_bits;
        expect_register(configuration_registers[i], expected, $sformatf("byte strobe %0d setting", lane));
      end
      for (int lane = 0; lane < register_bytes; lane++) begin
        lane_bits = 32'hff << (8 * lane);
        write_register_response(configuration_registers[i], 32'h0, 4'(1 << lane), OKAY);
        expected &= ~lane_bits;
        expect_register(configuration_registers[i], expected, $sformatf("byte strobe %0d clearing", lane));
      end
    end

    // Read-only registers answer SLVERR and keep their values
    foreach (read_only_registers[i]) begin
      read_register(read_only_registers[i], original);
      write_register_response(read_only_registers[i], ~original, 4'hf, SLVERR);
      expect_register(read_only_registers[i], original, "write to a read-only register");
    end

    // Unmapped addresses answer DECERR with data 0
    for (int offset = int'(BUILD) + 4; offset < 256; offset += word_bytes - 12) begin
      read_register_response(8'(offset), value, DECERR);
      write_register_response(8'(offset), 32'hffff_ffff, 4'hf, DECERR);
    end
    read_register_response(8'hfc, value, DECERR);
    write_register_response(8'hfc, 32'h1, 4'hf, DECERR);

    // A read and a write meeting on one register
    write_register(TIME_RATIO, 32'h1234);
    fork
      write_register(TIME_RATIO, 32'h4321);
      read_register(TIME_RATIO, value);
    join
    write_cycle = u_lite.write_taken_cycle;
    read_cycle  = u_lite.read_taken_cycle;
    checks++;
    if (read_cycle <= write_cycle && value != 32'h1234)
      fail($sformatf("read taken with or before a write returned %h, expected the old value 1234", value));
    if (read_cycle > write_cycle && value != 32'h4321)
      fail($sformatf("read taken after a write returned %h, expected 4321", value));

    // COMMAND ignores zeros and IRQ_STATUS ignores writes to clear bits
    write_register(COMMAND, 32'h0);
    expect_register(COMMAND, 0, "COMMAND write of zero");
    write_register(IRQ_STATUS, 32'h3f);
    expect_register(IRQ_STATUS, 0, "IRQ_STATUS write when clear");

    // irq follows IRQ_ENABLE
    write_register(IRQ_ENABLE, 32'h0);
    pulse_strobe();
    wait_lite(8);
    checks++;
    if (irq)
      fail("irq high with IRQ_ENABLE clear");
    expect_register(IRQ_STATUS, 32'(STROBE_MISSED), "event with its enable clear");

    // Every event bit lies in byte 0, so a write with that strobe low
    // changes neither IRQ_ENABLE nor IRQ_STATUS, whatever the other strobes
    write_register_response(IRQ_ENABLE, 32'hffff_ffff, 4'b1110, OKAY);
    wait_lite(3);
    checks++;
    if (irq)
      fail("irq high after an IRQ_ENABLE write with byte strobe 0 low");
    expect_register(IRQ_ENABLE, 0, "IRQ_ENABLE write with byte strobe 0 low");
    write_register_response(IRQ_ENABLE, 32'(STROBE_MISSED), 4'b0001, OKAY);
    wait_lite(3);
    checks++;
    if (!irq)
      fail("irq low with STROBE_MISSED set and enabled by byte strobe 0 alone");
    expect_register(IRQ_ENABLE, 32'(STROBE_MISSED), "IRQ_ENABLE write with byte strobe 0 alone");
    write_register_response(IRQ_ENABLE, 32'h0, 4'b1110, OKAY);
    wait_lite(3);
    checks++;
    if (!irq)
      fail("irq low after an IRQ_ENABLE clear with byte strobe 0 low");
    expect_register(IRQ_ENABLE, 32'(STROBE_MISSED), "IRQ_ENABLE clear with byte strobe 0 low");
    write_register_response(IRQ_STATUS, 32'hffff_ffff, 4'b1110, OKAY);
    wait_lite(3);
    checks++;
    if (!irq)
      fail("irq low after an IRQ_STATUS write with byte strobe 0 low");
    expect_register(IRQ_STATUS, 32'(STROBE_MISSED), "IRQ_STATUS write with byte strobe 0 low");

    write_register(IRQ_STATUS, 32'(STROBE_MISSED));
    wait_lite(3);
    checks++;
    if (irq)
      fail("irq high after STROBE_MISSED was cleared");
    expect_register(IRQ_STATUS, 0, "IRQ_STATUS after clearing");

    // A COMMAND write with byte strobe 0 low starts and arms nothing
    write_register_response(COMMAND, 32'(MOTION_START | FIELD_ARM), 4'b1110, OKAY);
    wait_lite(8);
    expect_register(COMMAND, 0, "COMMAND write with byte strobe 0 low");
    expect_register(STATUS, 0, "STATUS after a COMMAND write with byte strobe 0 low");

    configure();
  endtask

  // ==========================================================================
  // Field strobes
  // ==========================================================================

  // The case is moved up by 8008_0000h, so its field rows, whose stride of
  // 320 bytes lets some of them cross a 4 KB page, carry address bits 19
  // and 31
  task automatic test_strobes();
    begin_test(pick_case("workload"), 64'h8008_0000);
    if (field_count < 2)
      fail("strobes: the case needs two field jobs");
    configure_field(0);

    // Idle with no field job armed
    pulse_strobe();
    wait_events(STROBE_MISSED, 200, "idle strobe");
    expect_events(STROBE_MISSED, "idle strobe");
    expect_register(STROBES_MISSED, 1, "idle strobe");

    // Motion job: the first strobe waits, the second is missed
    start_motion();
    wait_lite(4);
    expect_register_masked(STATUS, BUSY | FIELD_JOB, BUSY, "motion job running");
    write_register(COMMAND, FIELD_ARM);
    pulse_strobe();
    expect_register(STATUS, BUSY | STROBE_WAITING, "first strobe during a job");
    pulse_strobe();
    wait_events(STROBE_MISSED, 200, "second strobe during a job");
    expect_events(STROBE_MISSED, "second strobe during a job");
    expect_register(STROBES_MISSED, 2, "second strobe during a job");
    expect_register(STATUS, BUSY | STROBE_WAITING, "after the second strobe");

    // Job end with a strobe waiting starts the armed field job at once
    watch_count_begin();
    wait_events(MOTION_DONE, motion_timeout(), "motion job");
    watch_count_end("motion job");
    expect_events(MOTION_DONE, "motion job");
    expect_register(STATUS, BUSY | FIELD_JOB, "field job started by the waiting strobe");
    expect_register(COMMAND, 0, "FIELD_ARM taken");
    check_candidates("motion job");
    check_outputs(MOTION_OWNER, "motion job: vector field");

    // Configuration for the next field job, MOTION_START and a strobe wait
    configure_field(1);
    write_register(COMMAND, MOTION_START | FIELD_ARM);
    pulse_strobe();
    expect_register(STATUS, BUSY | FIELD_JOB | STROBE_WAITING, "strobe during a field job");
    wait_events(FIELD_DONE, field_timeout(), "field job 0");
    expect_events(FIELD_DONE, "field job 0");
    check_outputs(0, "field job 0 with new configuration written: field buffer 0");

    // The waiting strobe goes before the waiting MOTION_START
    expect_register(STATUS, BUSY | FIELD_JOB, "waiting strobe preferred");
    expect_register(COMMAND, MOTION_START, "MOTION_START still waiting");
    wait_events(FIELD_DONE, field_timeout(), "field job 1");
    expect_events(FIELD_DONE, "field job 1");
    check_outputs(1, "field job 1: field buffer 1");

    // Then the motion job, with a strobe waiting and no field job armed
    motion_beats_start = u_memory.read_beats;
    expect_register_masked(STATUS, BUSY | FIELD_JOB, BUSY, "motion job after the field jobs");
    expect_register(COMMAND, 0, "MOTION_START taken");
    pulse_strobe();
    expect_register(STATUS, BUSY | STROBE_WAITING, "strobe with no field job armed");
    watch_count_begin();
    wait_events(MOTION_DONE | STROBE_MISSED, motion_timeout(), "motion job with an unarmed strobe");
    watch_count_end("motion job with an unarmed strobe");
    expect_events(MOTION_DONE | STROBE_MISSED, "motion job with an unarmed strobe");
    expect_register(STROBES_MISSED, 3, "unarmed waiting strobe");
    expect_register(STATUS, 0, "idle after the unarmed strobe");
    check_quiet("motion job with an unarmed strobe");
    check_candidates("second motion job");
    check_outputs(MOTION_OWNER, "second motion job: vector field");

    // Idle with a field job armed
    if (field_count > 2)
      run_field(2, "field job 2");
    else
      run_field(1, "field job 1 again");
    expect_register(STROBES_MISSED, 3, "STROBES_MISSED at the end");
  endtask

  // ==========================================================================
  // Frame height not a multiple of 16
  // ==========================================================================

  // The case is moved up by 8006_0000h, so address bit 31 is used on every
  // port and the field buffer crosses a 512 KB boundary
  task automatic test_odd_height();
    begin_test(pick_case("odd_height"), 64'h8006_0000);
    checks++;
    if (frame_height % 16 == 0)
      fail("odd_height: the case height is a multiple of 16");
    run_motion(0, "motion job");
    for (int field = 0; field < field_count; field++)
      run_field(field, $sformatf("field job %0d", field));
    if (field_count == 0)
      fail("odd_height: the case has no field job");
    frame_size_limits();
  endtask

  // ==========================================================================
  // Frame sizes outside the range
  // ==========================================================================

  // Planes of up to 8,192 pixels a row at 16 MB, with a vector row that
  // starts 256 bytes before a 4 KB page. Vectors are undefined at these
  // sizes, so any address may be read or written, and only the job's end
  // and the burst rules are checked.
  localparam longint SCRATCH_BASE = 64'h0100_0000;

  task automatic configure_scratch(logic [31:0] size);
    write_register(FRAME_SIZE, size);
    write_register(CUR_FULL_BASE, 32'(SCRATCH_BASE));
    write_register(CUR_HALF_BASE, 32'(SCRATCH_BASE + 64'h2_0000));
    write_register(CUR_QUARTER_BASE, 32'(SCRATCH_BASE + 64'h2_8000));
    write_register(REF_FULL_BASE, 32'(SCRATCH_BASE + 64'h3_0000));
    write_register(REF_HALF_BASE, 32'(SCRATCH_BASE + 64'h5_0000));
    write_register(REF_QUARTER_BASE, 32'(SCRATCH_BASE + 64'h5_8000));
    write_register(FULL_STRIDE, 32'd8192);
    write_register(HALF_STRIDE, 32'd4096);
    write_register(QUARTER_STRIDE, 32'd2048);
    write_register(VECTOR_BASE, 32'(SCRATCH_BASE + 64'h6_0f00));
    write_register(VECTOR_STRIDE, 32'd8192);
  endtask

  // Each job has its own deadline, so a hang ends the run early
  task automatic out_of_range_job(logic [31:0] size);
    logic [31:0] value;
    longint across;
    longint down;
    string  what;
    what   = $sformatf("motion job on a %0dx%0d frame", size[12:0], size[28:16]);
    across = (size[12:0] < 16) ? 1 : longint'(size[12:0]) / 16;
    down   = (size[28:16] < 16) ? 1 : (longint'(size[28:16]) + 15) / 16;
    configure_scratch(size);
    start_motion();
    wait_idle(across * down * 400 + 8000, what);
    read_register(IRQ_STATUS, value);
    write_register(IRQ_STATUS, 32'(ALL_EVENTS));
    checks += 2;
    if ((value & ~32'(MOTION_DONE)) != 0)
      fail($sformatf("%s: events %b", what, value[5:0]));
    if (!u_memory.quiet())
      fail($sformatf("%s: AXI4 transfers still outstanding when idle", what));
    note($sformatf("%s ended, %0d read beats, %0d write bursts", what, u_memory.read_beats - motion_beats_start,
                   u_memory.write_bursts));
  endtask

  task automatic frame_size_limits();
    logic [31:0] sizes[$];
    sizes = '{32'h0000_0000, 32'h0020_0000, 32'h0000_0040, 32'h0010_0010, 32'h0010_0070, 32'h0010_00f0,
              32'h0010_1fe0, 32'h0010_0ff0};
    u_memory.regions_clear();
    u_memory.add_read_region(0, 0, 64'h1_0000_0000, 1);
    u_memory.add_write_region(0, 0, 64'h1_0000_0000, 1);
    write_register(IRQ_ENABLE, 32'h0);
    foreach (sizes[i])
      out_of_range_job(sizes[i]);

    // The case again, bit-exact
    derive();
    configure();
    run_motion(0, "motion job after the out-of-range sizes");
  endtask

  // ==========================================================================
  // Whole 1920x1080 field
  // ==========================================================================

  logic [31:0] line_signatures [int unsigned];
  logic [31:0] source_seed;
  logic [31:0] preload_seed;

  // Top byte of lowbias32(seed ^ {y, x}), as the model's pattern_plane
  function automatic logic [7:0] pattern_byte(logic [31:0] seed, int x, int y);
    logic [31:0] value;
    value = seed ^ {16'(y), 16'(x)};
    value = value ^ (value >> 16);
    value = value * 32'h7feb_352d;
    value = value ^ (value >> 15);
    value = value * 32'h846c_a68b;
    value = value ^ (value >> 16);
    return value[31:24];
  endfunction

  function automatic void fill_pattern(longint base, longint stride, logic [31:0] seed);
    logic [255:0] word;
    for (int y = 0; y < frame_height; y++)
      for (int column = 0; column < frame_width; column += word_bytes) begin
        for (int i = 0; i < word_bytes; i++)
          word[8 * i +: 8] = pattern_byte(seed, column + i, y);
        u_memory.set_word((base + longint'(y) * stride + column) >> 5, word);
      end
  endfunction

  // 32-bit FNV-1a over the bytes of one line, as the model's line_signature.
  // Lines start on a 32-byte word.
  function automatic logic [31:0] line_signature(longint address, int length);
    logic [31:0]  value;
    logic [255:0] word;
    value = 32'h811c_9dc5;
    word  = '0;
    for (int i = 0; i < length; i++) begin
      if (i % word_bytes == 0)
        word = u_memory.word_at((address + i) >> 5);
      value = (value ^ {24'd0, word[8 * (i % word_bytes) +: 8]}) * 32'h0100_0193;
    end
    return value;
  endfunction

  // The case holds the configuration, the vector field and one signature a
  // line. The seeds of the source plane and the preload follow the field job
  // in config.hex.
  task automatic load_field_case(string name);
    string path;
    case_name = name;
    path = {"tests/cases/", name};
    config_words = '{default: '0};
    config_words[0] = 32'hffff_ffff;
    expected_words.delete();
    expected_owner.delete();
    line_signatures.delete();
    $readmemh({path, "/config.hex"}, config_words);
    $readmemh({path, "/lines.hex"}, line_signatures);
    u_memory.load({path, "/memory.hex"});
    if (config_words[0] != 1)
      fail($sformatf("case %s: config.hex is missing or gives %0d field jobs, expected 1", name, config_words[0]));
    if (u_memory.words.size() == 0)
      fail($sformatf("case %s: memory.hex is missing or empty", name));
    derive();
    if (line_signatures.size() != frame_height)
      fail($sformatf("case %s: lines.hex holds %0d signatures for %0d lines", name, line_signatures.size(),
                     frame_height));
    source_seed  = config_words[17 + 3 * field_count];
    preload_seed = config_words[18 + 3 * field_count];

    // A field job reads only the vectors and the source, and writes only the field
    u_memory.regions_clear();
    u_memory.add_read_region(config_register(VECTOR_BASE), config_register(VECTOR_STRIDE), 8 * blocks_x, blocks_y);
    u_memory.add_read_region(field_source(0), config_register(CHANNEL_STRIDE), frame_width, frame_height);
    u_memory.add_write_region(field_dest(0), config_register(CHANNEL_STRIDE), frame_width, frame_height);
    $display("case %s: %0dx%0d, %0d blocks, one field job, %0d vector words, %0d line signatures", name,
             frame_width, frame_height, blocks(), u_memory.words.size(), line_signatures.size());
  endtask

  task automatic check_line_signatures(string what);
    logic [31:0] signature;
    longint      stride;
    int          mismatches;
    stride     = config_register(CHANNEL_STRIDE);
    mismatches = 0;
    for (int row = 0; row < frame_height; row++) begin
      signature = line_signature(field_dest(0) + longint'(row) * stride, frame_width);
      if (signature !== line_signatures[row]) begin
        mismatches++;
        if (mismatches <= 6)
          $display("  line %0d: signature %h, lines.hex gives %h", row, signature, line_signatures[row]);
      end
    end
    checks += frame_height;
    if (mismatches > 0)
      fail($sformatf("%s: %0d of %0d line signatures differ from lines.hex", what, mismatches, frame_height));
    else
      $display("%s: %0d line signatures match lines.hex at cycle %0d", what, frame_height, cycle);
  endtask

  // +corrupt_pixel=X,Y flips one byte of the written field before the
  // comparison, which must then fail on line Y
  task automatic corrupt_field();
    string  text;
    int     x;
    int     y;
    longint address;
    if (!$value$plusargs("corrupt_pixel=%s", text))
      return;
    if ($sscanf(text, "%d,%d", x, y) != 2 || x < 0 || x >= frame_width || y < 0 || y >= frame_height) begin
      fail($sformatf("corrupt_pixel=%s is not X,Y inside the frame", text));
      return;
    end
    address = field_dest(0) + longint'(y) * config_register(CHANNEL_STRIDE) + x;
    u_memory.set_byte(address, ~u_memory.byte_at(address));
    note($sformatf("field pixel (%0d, %0d) at %h inverted", x, y, 32'(address)));
  endtask

  task automatic test_field_1080p();
    logic [31:0] cycles;
    load_field_case(pick_case("field_1080p"));
    checks++;
    if (blocks() != FIELD_BLOCKS_1080P)
      fail($sformatf("field_1080p: the case has %0d blocks, not the %0d of a 1920x1080 field", blocks(),
                     FIELD_BLOCKS_1080P));
    fill_pattern(field_source(0), config_register(CHANNEL_STRIDE), source_seed);
    fill_pattern(field_dest(0), config_register(CHANNEL_STRIDE), preload_seed);
    initial_reset();
    check_reset_values(1, "reset values");
    configure();

    compare_outputs = 0;
    run_field(0, "1080p field job");
    compare_outputs = 1;
    read_register(FIELD_CYCLES, cycles);
    $display("1080p field job: FIELD_CYCLES %0d for %0d blocks, %0d measured from the strobe to irq", cycles,
             blocks(), irq_rise_cycle - strobe_cycle);
    $display("1080p field job: %.4f ms at %.3f GHz, planned %.2f ms", real'(cycles) / (CORE_CLOCK_GHZ * 1.0e6),
             CORE_CLOCK_GHZ, FIELD_MS_PLANNED);
    $display("FIGURE field_1080p_cycles %0d", cycles);
    $display("FIGURE field_1080p_block_cycles %.1f", real'(cycles) / real'(blocks()));
    $display("FIGURE field_1080p_ms %.4f", real'(cycles) / (CORE_CLOCK_GHZ * 1.0e6));

    corrupt_field();
    check_line_signatures("1080p field job");
  endtask

  // ==========================================================================
  // Projection geometry
  // ==========================================================================

  function automatic int scale_component(int component, int ratio);
    longint product;
    longint quotient;
    longint remainder;
    product   = longint'(component) * longint'(ratio);
    quotient  = product >>> 15;
    remainder = product - (quotient <<< 15);
    if (remainder > 16384 || (remainder == 16384 && quotient[0]))
      quotient++;
    return int'(quotient);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  int last_uncovered;

  initial
    last_uncovered = 0;

  // Projects one field in the bench from the source plane and the vectors
  // in memory (interior vectors replaced by the known motion when given)
  // and compares the whole field buffer, uncovered pixels included.
  task automatic check_projection(int field, int ratio, logic [7:0] original[], bit known, int known_dx,
                                  int known_dy, string what);
    logic [7:0] source[];
    logic [7:0] result[];
    bit         covered[];
    logic [63:0] entry;
    longint source_base;
    longint dest_base;
    longint stride;
    int     vx;
    int     vy;
    int     ex;
    int     ey;
    int     ix;
    int     iy;
    int     fx;
    int     fy;
    int     x;
    int     y;
    int     px;
    int     py;
    int     mismatches;
    int     uncovered;
    logic [7:0] seen;

    source_base = field_source(field);
    dest_base   = field_dest(field);
    stride      = config_register(CHANNEL_STRIDE);
    source  = new[frame_width * frame_height];
    result  = new[frame_width * frame_height];
    covered = new[frame_width * frame_height];
    for (int row = 0; row < frame_height; row++)
      for (int column = 0; column < frame_width; column++) begin
        source[row * frame_width + column]  = u_memory.byte_at(source_base + row * stride + column);
        result[row * frame_width + column]  = original[row * frame_width + column];
        covered[row * frame_width + column] = 0;
      end

    for (int by = 0; by < blocks_y; by++)
      for (int bx = 0; bx < blocks_x; bx++) begin
        entry = vector_at(bx, by);
        vx = int'($signed(entry[15:0]));
        vy = int'($signed(entry[31:16]));
        if (known && bx >= 1 && by >= 1) begin
          vx = known_dx;
          vy = known_dy;
        end
        ex = scale_component(vx, ratio);
        ey = scale_component(vy, ratio);
        ix = ex >>> 2;
        iy = ey >>> 2;
        fx = ex & 3;
        fy = ey & 3;
        for (int j = 0; j < block_size; j++)
          for (int i = 0; i < block_size; i++) begin
            x = block_size * bx + i;
            y = block_size * by + j;
            px = x + ix;
            py = y + iy;
            if (x < frame_width && y < frame_height && px >= 0 && px < frame_width && py >= 0 && py < frame_height) begin
              result[py * frame_width + px] = 8'((
                  (4 - fx) * (4 - fy) * int'(source[y * frame_width + x])
                + fx * (4 - fy) * int'(source[y * frame_width + clamp(x - 1, 0, frame_width - 1)])
                + (4 - fx) * fy * int'(source[clamp(y - 1, 0, frame_height - 1) * frame_width + x])
                + fx * fy * int'(source[clamp(y - 1, 0, frame_height - 1) * frame_width + clamp(x - 1, 0, frame_width - 1)])
                + 8) >> 4);
              covered[py * frame_width + px] = 1;
            end
          end
      end

    mismatches = 0;
    uncovered  = 0;
    for (int row = 0; row < frame_height; row++)
      for (int column = 0; column < frame_width; column++) begin
        if (!covered[row * frame_width + column])
          uncovered++;
        seen = u_memory.byte_at(dest_base + row * stride + column);
        if (seen !== result[row * frame_width + column]) begin
          mismatches++;
          if (mismatches <= 6)
            $display("  field %0d pixel (%0d, %0d): %0d, bench projection %0d (%s)", field, column, row, seen,
                     result[row * frame_width + column],
                     covered[row * frame_width + column] ? "covered" : "uncovered");
        end
      end
    checks += frame_width * frame_height;
    if (mismatches > 0)
      fail($sformatf("%s: %0d pixels differ from the bench's own projection", what, mismatches));
    else
      $display("%s: bench projection matches, %0d pixels uncovered", what, uncovered);
    last_uncovered = uncovered;
  endtask

  task automatic snapshot_field(int field, output logic [7:0] plane[]);
    longint base;
    longint stride;
    base   = field_dest(field);
    stride = config_register(CHANNEL_STRIDE);
    plane  = new[frame_width * frame_height];
    for (int row = 0; row < frame_height; row++)
      for (int column = 0; column < frame_width; column++)
        plane[row * frame_width + column] = u_memory.byte_at(base + row * stride + column);
  endtask

  // The latest frame of the shift case is the previous one moved by (+8, +4)
  // pixels, so every block that touches no exposed left column or top row
  // has the vector (+32, +16) in quarter pixels.
  task automatic check_shift_vectors();
    logic [63:0] entry;
    int interior;
    int wrong;
    interior = 0;
    wrong    = 0;
    for (int by = 1; by < blocks_y; by++)
      for (int bx = 1; bx < blocks_x; bx++) begin
        entry = vector_at(bx, by);
        interior++;
        if ($signed(entry[15:0]) != 32 || $signed(entry[31:16]) != 16) begin
          wrong++;
          if (wrong <= 6)
            $display("  block (%0d, %0d): %s, expected dx 32 dy 16", bx, by, vector_text(entry));
        end
      end
    checks += interior;
    if (interior == 0)
      fail("shift: the frame has no interior block");
    if (wrong > 0)
      fail($sformatf("shift: %0d of %0d interior vectors differ from (+32, +16)", wrong, interior));
    else
      $display("shift: %0d interior vectors are (+32, +16)", interior);
  endtask

  // A field job of field 0 at any time ratio, checked against the bench's
  // own projection only
  task automatic projected_field(int ratio, bit shift, string what);
    logic [7:0] original[];
    snapshot_field(0, original);
    compare_outputs = 0;
    configure_field(0);
    write_register(TIME_RATIO, 32'(ratio));
    arm_field();
    pulse_strobe();
    finish_field(0, what);
    compare_outputs = 1;
    check_projection(0, ratio, original, shift, 32, 16, what);
  endtask

  // These ratios put scaled components of the case vectors exactly on a
  // half (512, 1536, 2560, 25088), just above one (513), and near the top
  // of the range (65535), so the rounding of the extrapolator is seen.
  task automatic extra_ratios(bit shift);
    int ratios[$];
    ratios = '{512, 513, 1536, 2560, 25088, 65535};
    foreach (ratios[i])
      projected_field(ratios[i], shift, $sformatf("%s: TIME_RATIO %0d", case_name, ratios[i]));
  endtask

  task automatic projection_case(bit shift);
    logic [7:0] original[];
    run_motion(0, {case_name, ": motion job"});
    if (shift)
      check_shift_vectors();
    for (int field = 0; field < field_count; field++) begin
      snapshot_field(field, original);
      run_field(field, $sformatf("%s: field job %0d", case_name, field));
      check_projection(field, int'(field_ratio(field) & 32'hffff), original, shift, 32, 16,
                       $sformatf("%s: field job %0d", case_name, field));
      if (!shift) begin
        checks++;
        if (last_uncovered == 0)
          fail($sformatf("%s: field job %0d leaves no pixel uncovered", case_name, field));
      end
    end
    if (field_count == 0)
      fail($sformatf("%s: the case has no field job", case_name));
    else
      extra_ratios(shift);
  endtask

  // The left 96 columns of the shift case form a frame of six blocks a
  // row, whose vector rows of 48 bytes end inside a 32-byte word
  task automatic narrow_frame();
    config_words[1] = (config_register(FRAME_SIZE) & 32'h1fff_0000) | 32'd96;
    derive();
    write_register(FRAME_SIZE, config_register(FRAME_SIZE));
    compare_outputs = 0;
    run_motion(0, "narrow frame: motion job");
    compare_outputs = 1;
    check_shift_vectors();
    projected_field(int'(field_ratio(0) & 32'hffff), 1, "narrow frame: field job");
  endtask

  // Candidate signature of a frame in which every candidate scores 0, so
  // every level's winner is its centre
  function automatic logic [31:0] flat_signature();
    logic [31:0] sum;
    sum = '0;
    for (int qy = -search_range; qy <= search_range; qy++)
      for (int qx = -search_range; qx <= search_range; qx++)
        sum += {2'd1, 5'(qy + 8), 5'(qx + 8), 20'd0};
    for (int level = 2; level <= 3; level++)
      for (int oy = -refine_range; oy <= refine_range; oy++)
        for (int ox = -refine_range; ox <= refine_range; ox++)
          sum += {2'(level), 5'(oy + 8), 5'(ox + 8), 20'd0};
    return sum * 32'(blocks());
  endfunction

  // Every plane of both luma frames set to one value
  function automatic void fill_luma(logic [7:0] value);
    u_memory.fill(config_register(CUR_FULL_BASE), config_register(FULL_STRIDE), frame_width, frame_height, value);
    u_memory.fill(config_register(CUR_HALF_BASE), config_register(HALF_STRIDE), frame_width / 2,
                  (frame_height + 1) / 2, value);
    u_memory.fill(config_register(CUR_QUARTER_BASE), config_register(QUARTER_STRIDE), frame_width / 4,
                  (frame_height + 3) / 4, value);
    u_memory.fill(config_register(REF_FULL_BASE), config_register(FULL_STRIDE), frame_width, frame_height, value);
    u_memory.fill(config_register(REF_HALF_BASE), config_register(HALF_STRIDE), frame_width / 2,
                  (frame_height + 1) / 2, value);
    u_memory.fill(config_register(REF_QUARTER_BASE), config_register(QUARTER_STRIDE), frame_width / 4,
                  (frame_height + 3) / 4, value);
  endfunction

  // Both luma frames of the diverging case made flat, so every candidate
  // ties and the distance and raster tie-breaks decide every level
  task automatic flat_frame();
    logic [63:0] entry;
    int wrong;
    fill_luma(8'h80);
    compare_outputs = 0;
    run_motion(0, "flat frame: motion job");
    compare_outputs = 1;
    expect_register(CANDIDATE_SIGNATURE, flat_signature(), "flat frame: CANDIDATE_SIGNATURE");
    wrong = 0;
    for (int by = 0; by < blocks_y; by++)
      for (int bx = 0; bx < blocks_x; bx++) begin
        entry = vector_at(bx, by);
        if (entry != '0) begin
          wrong++;
          if (wrong <= 6)
            $display("  block (%0d, %0d): %s, expected dx 0 dy 0 cost 0", bx, by, vector_text(entry));
        end
      end
    checks += blocks();
    if (wrong > 0)
      fail($sformatf("flat frame: %0d of %0d vectors are not zero", wrong, blocks()));
    projected_field(int'(field_ratio(0) & 32'hffff), 0, "flat frame: field job");
  endtask

  // Both luma frames of the diverging case made a function of x + y, the
  // latest one 32 pixels further along it. Every quarter-level candidate on
  // the line dx + dy = 8 then scores 0, and the raster order must pick
  // (+8, 0), which only the rounds of dx +8 score. Blocks whose winning
  // windows stay inside the frame end at (+32, 0), stored as dx -128.
  task automatic diagonal_frame();
    int   line[];
    int   coarser[];
    int   length;
    int   width;
    int   height;
    int   wrong;
    int   checked;
    logic [63:0] entry;
    logic [63:0] wanted;
    longint current_base[3];
    longint previous_base[3];
    longint stride[3];

    current_base[0]  = config_register(CUR_FULL_BASE);
    current_base[1]  = config_register(CUR_HALF_BASE);
    current_base[2]  = config_register(CUR_QUARTER_BASE);
    previous_base[0] = config_register(REF_FULL_BASE);
    previous_base[1] = config_register(REF_HALF_BASE);
    previous_base[2] = config_register(REF_QUARTER_BASE);
    stride[0] = config_register(FULL_STRIDE);
    stride[1] = config_register(HALF_STRIDE);
    stride[2] = config_register(QUARTER_STRIDE);

    // Pixel values along x + y, each level a 1-2-1 average of the one above
    length = frame_width + frame_height + 64;
    line = new[length];
    for (int t = 0; t < length; t++)
      line[t] = int'(((32'(t) * 32'h9e37_79b1) >> 11) & 32'hff);
    for (int level = 0; level < 3; level++) begin
      width  = frame_width >> level;
      height = (frame_height + (1 << level) - 1) >> level;
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          u_memory.set_byte(previous_base[level] + y * stride[level] + x, 8'(line[x + y]));
          u_memory.set_byte(current_base[level] + y * stride[level] + x, 8'(line[x + y + (32 >> level)]));
        end
      coarser = new[line.size() / 2 - 1];
      for (int t = 0; t < coarser.size(); t++)
        coarser[t] = (line[2 * t] + 2 * line[2 * t + 1] + line[2 * t + 2] + 2) >> 2;
      line = coarser;
    end

    compare_outputs = 0;
    run_motion(0, "diagonal frame: motion job");
    compare_outputs = 1;
    wanted  = {16'd0, 16'd0, 16'd0, 16'hff80};
    wrong   = 0;
    checked = 0;
    for (int by = 0; by < blocks_y; by++)
      for (int bx = 0; 16 * bx + 47 < frame_width; bx++) begin
        entry = vector_at(bx, by);
        checked++;
        if (entry !== wanted) begin
          wrong++;
          if (wrong <= 6)
            $display("  block (%0d, %0d): %s, expected dx -128 dy 0 cost 0", bx, by, vector_text(entry));
        end
      end
    checks += checked;
    if (wrong > 0)
      fail($sformatf("diagonal frame: %0d of %0d vectors differ from (-128, 0) with cost 0", wrong, checked));
    else
      $display("diagonal frame: %0d vectors are (-128, 0) with cost 0", checked);
    projected_field(int'(field_ratio(0) & 32'hffff), 0, "diagonal frame: field job");
  endtask

  task automatic test_shift();
    begin_test(pick_case("shift"));
    projection_case(1);
    narrow_frame();
  endtask

  task automatic test_diverging();
    begin_test(pick_case("diverging"));
    projection_case(0);
    flat_frame();
    diagonal_frame();
  endtask

  // ==========================================================================
  // ARREADY held late in a job
  // ==========================================================================

  logic [63:0] unheld_vectors[$];
  logic [31:0] unheld_count;
  logic [31:0] unheld_signature;
  longint      unheld_bursts;
  longint      job_bursts_start;
  longint      job_waits_start;

  // Vector entries never have bits 63:48 set, so a row that a job fails to
  // write keeps this filling and shows as a mismatch
  function automatic void spoil_vectors();
    u_memory.fill(config_register(VECTOR_BASE), config_register(VECTOR_STRIDE), 8 * blocks_x, blocks_y, 8'ha5);
  endfunction

  function automatic void save_vectors();
    unheld_vectors.delete();
    for (int by = 0; by < blocks_y; by++)
      for (int bx = 0; bx < blocks_x; bx++)
        unheld_vectors.push_back(vector_at(bx, by));
  endfunction

  function automatic void compare_vectors(string what);
    logic [63:0] entry;
    int wrong;
    wrong = 0;
    for (int by = 0; by < blocks_y; by++)
      for (int bx = 0; bx < blocks_x; bx++) begin
        entry = vector_at(bx, by);
        if (entry !== unheld_vectors[by * blocks_x + bx]) begin
          wrong++;
          if (wrong <= 6) begin
            $display("  block (%0d, %0d): %s", bx, by, vector_text(entry));
            $display("  unheld job: %s", vector_text(unheld_vectors[by * blocks_x + bx]));
          end
        end
      end
    checks += blocks();
    if (wrong > 0)
      fail($sformatf("%s: %0d of %0d vectors differ from the unheld job", what, wrong, blocks()));
  endfunction

  task automatic start_counted_motion();
    job_bursts_start = u_memory.read_bursts;
    job_waits_start  = u_memory.address_wait_cycles;
    start_motion();
  endtask

  // A job still busy at the bound fails and is stopped, and the run ends
  // 200 cycles after the failure as every failing run does
  task automatic await_idle(longint bound, string what, output bit ended);
    logic [31:0] status;
    logic [31:0] stalled;
    wait_until_cycle(job_start_cycle + COMMAND_LATENCY);
    do
      read_register(STATUS, status);
    while ((status & BUSY) != 0 && cycle < job_start_cycle + bound);
    ended = (status & BUSY) == 0;
    checks++;
    if (ended)
      return;
    read_register(STALL_CYCLES, stalled);
    fail($sformatf("%s: still busy %0d cycles after MOTION_START, STATUS %h, STALL_CYCLES %0d, %0d AR handshakes",
                   what, cycle - job_start_cycle, status, stalled, u_memory.read_bursts - job_bursts_start));
    stop_job();
    finish_stopped(STOPPED, bound, {what, ": STOP"});
  endtask

  // The job just ended with MOTION_DONE alone and nothing outstanding
  task automatic check_motion_end(string what);
    wait_lite(4);
    if (irq)
      collect_events();
    expect_events(MOTION_DONE, what);
    check_quiet(what);
    expect_register(READ_BEATS, 32'(u_memory.read_beats - motion_beats_start), {what, ": READ_BEATS"});
  endtask

  // The unheld job gives the AR handshake count that places the holds, and
  // the vectors, count and signature that every held job must repeat
  task automatic unheld_job(string what, output bit ended);
    spoil_vectors();
    start_counted_motion();
    await_idle(motion_timeout(), what, ended);
    if (!ended)
      return;
    check_motion_end(what);
    unheld_bursts = u_memory.read_bursts - job_bursts_start;
    read_register(CANDIDATE_COUNT, unheld_count);
    read_register(CANDIDATE_SIGNATURE, unheld_signature);
    checks++;
    if (unheld_count != CANDIDATES_PER_BLOCK * blocks())
      fail($sformatf("%s: CANDIDATE_COUNT %0d, expected %0d", what, unheld_count, CANDIDATES_PER_BLOCK * blocks()));
    save_vectors();
    $display("%s: %0d AR handshakes, count %0d, signature %h", what, unheld_bursts, unheld_count, unheld_signature);
  endtask

  task automatic held_job(int handshake, int length, string name, output bit ended);
    string what;
    logic [31:0] cycles;
    longint waited;
    what = $sformatf("%s, ARREADY low %0d cycles after AR handshake %0d of %0d", name, length, handshake,
                     unheld_bursts);
    spoil_vectors();
    u_memory.read_address_hold_after(u_memory.read_bursts + handshake, length);
    start_counted_motion();
    await_idle(motion_timeout(), what, ended);
    u_memory.read_address_hold_after(-1, 0);
    u_memory.read_address_hold(-1, 0);
    if (!ended)
      return;
    check_motion_end(what);
    expect_register(CANDIDATE_COUNT, unheld_count, {what, ": CANDIDATE_COUNT"});
    expect_register(CANDIDATE_SIGNATURE, unheld_signature, {what, ": CANDIDATE_SIGNATURE"});
    compare_vectors(what);
    waited = u_memory.address_wait_cycles - job_waits_start;
    checks++;
    if (waited == 0)
      fail($sformatf("%s: ARVALID never waited, so the hold tested nothing", what));
    read_register(MOTION_CYCLES, cycles);
    $display("%s: ended in %0d cycles, ARVALID waited %0d", what, cycles, waited);
  endtask

  // A hold starts after each of the unheld job's last handshakes, which
  // request the last block's full window
  task automatic held_jobs(string name, int last, int length);
    bit ended;
    ended = 1;
    for (int remaining = last; remaining >= 1 && ended; remaining--)
      held_job(int'(unheld_bursts) - remaining, length, name, ended);
  endtask

  // Frames of one block lie outside the frame ranges, so only the end of
  // each job is checked, under long ARREADY spells and latencies of 20 to
  // 200 cycles
  task automatic bursty_one_block(logic [31:0] size, int high, int low, int unsigned seed, longint bound);
    string what;
    bit    ended;
    logic [31:0] cycles;
    what = $sformatf("%0dx%0d frame, ARREADY spells of %0d high and %0d low", size[12:0], size[28:16], high, low);
    configure_scratch(size);
    u_memory.seed(seed * 32'h9e37_79b9);
    u_memory.read_backpressure(20, 181, 0, 0);
    u_memory.read_address_spells(high, low);
    start_counted_motion();
    await_idle(bound, what, ended);
    u_memory.read_backpressure(60, 0, 0, 0);
    u_memory.read_address_spells(0, 0);
    if (!ended)
      return;
    wait_lite(4);
    if (irq)
      collect_events();
    checks += 2;
    if ((events_seen & ~MOTION_DONE) != 0)
      fail($sformatf("%s: events %b", what, events_seen));
    if (u_memory.read_bursts == job_bursts_start)
      fail($sformatf("%s: the job read nothing", what));
    events_seen = '0;
    check_quiet(what);
    read_register(MOTION_CYCLES, cycles);
    $display("%s: ended in %0d cycles, %0d AR handshakes, ARVALID waited %0d", what, cycles,
             u_memory.read_bursts - job_bursts_start, u_memory.address_wait_cycles - job_waits_start);
  endtask

  task automatic test_read_hold();
    bit ended;
    int wrong;
    begin_test(pick_case("small"));
    u_memory.defaults();
    slow            = 1;
    compare_outputs = 0;

    // Flat 64x32 pair, whose vectors and signature are known
    fill_luma(8'h80);
    unheld_job("flat frame, unheld", ended);
    if (ended) begin
      wrong = 0;
      foreach (unheld_vectors[i])
        wrong += int'(unheld_vectors[i] != '0);
      checks += 2;
      if (wrong > 0)
        fail($sformatf("flat frame: %0d of %0d vectors are not zero", wrong, blocks()));
      if (unheld_signature != flat_signature())
        fail($sformatf("flat frame: CANDIDATE_SIGNATURE %h, expected %h", unheld_signature, flat_signature()));
      held_jobs("flat frame", 24, 100);
    end
    if (total_errors() > 0)
      return;

    // Noise pair cut to 128x48
    load_case("noise", 0);
    config_words[1] = 32'h0030_0080;
    derive();
    configure();
    unheld_job("noise 128x48, unheld", ended);
    if (ended)
      held_jobs("noise 128x48", 24, 100);
    if (total_errors() > 0)
      return;

    // One-block frames
    u_memory.regions_clear();
    u_memory.add_read_region(0, 0, 64'h1_0000_0000, 1);
    u_memory.add_write_region(0, 0, 64'h1_0000_0000, 1);
    for (int pass = 0; pass < 2 && total_errors() == 0; pass++) begin
      bursty_one_block(32'h0010_0010, 2, 40, 4 * pass + 1, 50000);
      bursty_one_block(32'h0010_0010, 5, 200, 4 * pass + 2, 50000);
      bursty_one_block(32'h0001_0010, 2, 40, 4 * pass + 3, 50000);
      bursty_one_block(32'h0001_0010, 5, 200, 4 * pass + 4, 50000);
    end
  endtask

  // Sign-off allows twelve runs, so +read_hold adds the holds to the
  // stall_phases run. Both resets are asserted between the two sequences,
  // as in the resets run.
  task automatic test_read_stalls();
    test_stall_phases();
    if (!$test$plusargs("read_hold") || total_errors() > 0)
      return;
    note("rst_n and lite_rst_n together before the ARREADY holds");
    wait_lite_phase();
    #(DRIVE_DELAY);
    rst_n      = 0;
    lite_rst_n = 0;
    test_read_hold();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // Each test runs in its own process, which keeps the compiled bench small
  function automatic bit selected(string name);
    string chosen;
    if (!$value$plusargs("test=%s", chosen))
      chosen = "workload";
    return chosen == name;
  endfunction

  task automatic conclude();
    wait_clk(20);
    finish();
  endtask

  initial begin
    slow = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s", test_name);
    if (!(test_name inside {"workload", "field_1080p", "backpressure", "write_backpressure", "stall_phases",
                            "resets", "stop", "strobes", "odd_height", "shift", "diverging",
                            "read_hold", "throughput"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish();
    end
  end

  initial
    if (selected("workload")) begin
      test_workload(0);
      conclude();
    end

  initial
    if (selected("field_1080p")) begin
      test_field_1080p();
      conclude();
    end

  initial
    if (selected("backpressure")) begin
      test_workload(1);
      conclude();
    end

  initial
    if (selected("write_backpressure")) begin
      test_write_backpressure();
      conclude();
    end

  initial
    if (selected("stall_phases")) begin
      test_read_stalls();
      conclude();
    end

  initial
    if (selected("resets")) begin
      test_resets();
      conclude();
    end

  initial
    if (selected("stop")) begin
      test_stop();
      conclude();
    end

  initial
    if (selected("strobes")) begin
      test_strobes();
      conclude();
    end

  initial
    if (selected("odd_height")) begin
      test_odd_height();
      conclude();
    end

  initial
    if (selected("shift")) begin
      test_shift();
      conclude();
    end

  initial
    if (selected("diverging")) begin
      test_diverging();
      conclude();
    end

  initial
    if (selected("read_hold")) begin
      test_read_hold();
      conclude();
    end

  initial
    if (selected("throughput")) begin
      test_throughput();
      conclude();
    end

endmodule
