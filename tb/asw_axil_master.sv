// ============================================================================
// asw_axil_master.sv -- AXI4-Lite master with response checks
// ============================================================================

module asw_axil_master (
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  longint      cycle,

  output logic [7:0]  awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [7:0]  araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int  TIMEOUT     = 64;
  localparam real DRIVE_DELAY = 0.1;

  int     errors;
  bit     checking;
  bit     write_busy;
  bit     read_busy;
  longint write_taken_cycle;
  longint read_taken_cycle;
  int     reset_cycles;
  int     writes_owed;
  int     reads_owed;

  initial begin
    errors       = 0;
    checking     = 0;
    write_busy   = 0;
    read_busy    = 0;
    reset_cycles = 0;
    writes_owed  = 0;
    reads_owed   = 0;
    awaddr  = '0;
    awvalid = 0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 0;
    bready  = 0;
    araddr  = '0;
    arvalid = 0;
    rready  = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: lite: %0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic string response_name(logic [1:0] response);
    case (response)
      OKAY:    return "OKAY";
      2'b01:   return "EXOKAY";
      SLVERR:  return "SLVERR";
      default: return "DECERR";
    endcase
  endfunction

  // ==========================================================================
  // Write
  // ==========================================================================

  // Every task samples the ports at a lite_clk edge and drives them
  // DRIVE_DELAY later, so the design never sees an input change on the edge
  // that samples it. An immediate access is offered in the cycle that began
  // at the edge the caller last resumed on, otherwise in the next cycle.
  // The tasks return 0 in completed when lite_rst_n or a time-out dropped
  // the access.
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input logic [1:0] expected, output bit completed, input bit immediate = 0);
    int waited;
    bit taken;
    completed = 0;
    while (write_busy)
      @(posedge lite_clk);
    write_busy = 1;

    if (!immediate)
      @(posedge lite_clk);
    #(DRIVE_DELAY);
    awaddr  = address;
    wdata   = data;
    wstrb   = strobe;
    awvalid = 1;
    wvalid  = 1;
    bready  = 1;
    taken   = 0;
    waited  = 0;

    forever begin
      @(posedge lite_clk);
      if (!lite_rst_n) begin
        #(DRIVE_DELAY);
        awvalid = 0;
        wvalid  = 0;
        bready  = 0;
        break;
      end
      if (!taken) begin
        if (awready != wready)
          fail($sformatf("AWREADY %0d and WREADY %0d differ for write to %h", awready, wready, address));
        if (bvalid)
          fail($sformatf("BVALID before the write to %h was taken", address));
        if (awready && wready) begin
          taken = 1;
          write_taken_cycle = cycle;
          #(DRIVE_DELAY);
          awvalid = 0;
          wvalid  = 0;
        end
      end else if (bvalid) begin
        if (bresp != expected)
          fail($sformatf("write of %h to %h answered %s, expected %s", data, address,
                         response_name(bresp), response_name(expected)));
        completed = 1;
        #(DRIVE_DELAY);
        bready = 0;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("write to %h not answered in %0d cycles", address, TIMEOUT));
        #(DRIVE_DELAY);
        awvalid = 0;
        wvalid  = 0;
        bready  = 0;
        break;
      end
    end
    write_busy = 0;
  endtask

  // ==========================================================================
  // Read
  // ==========================================================================

  task automatic read(input logic [7:0] address, output logic [31:0] data,
                      input logic [1:0] expected, output bit completed, input bit immediate = 0);
    int waited;
    bit taken;
    completed = 0;
    data      = '0;
    while (read_busy)
      @(posedge lite_clk);
    read_busy = 1;

    if (!immediate)
      @(posedge lite_clk);
    #(DRIVE_DELAY);
    araddr  = address;
    arvalid = 1;
    rready  = 1;
    taken   = 0;
    waited  = 0;

    forever begin
      @(posedge lite_clk);
      if (!lite_rst_n) begin
        #(DRIVE_DELAY);
        arvalid = 0;
        rready  = 0;
        break;
      end
      if (!taken) begin
        if (rvalid)
          fail($sformatf("RVALID before the read of %h was taken", address));
        if (arready) begin
          taken = 1;
          read_taken_cycle = cycle;
          #(DRIVE_DELAY);
          arvalid = 0;
        end
      end else if (rvalid) begin
        data = rdata;
        if (rresp != expected)
          fail($sformatf("read of %h answered %s, expected %s", address,
                         response_name(rresp), response_name(expected)));
        if (rresp == DECERR && rdata != '0)
          fail($sformatf("read of unmapped %h returned %h, expected 0", address, rdata));
        completed = 1;
        #(DRIVE_DELAY);
        rready = 0;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("read of %h not answered in %0d cycles", address, TIMEOUT));
        #(DRIVE_DELAY);
        arvalid = 0;
        rready  = 0;
        break;
      end
    end
    read_busy = 0;
  endtask

  // ==========================================================================
  // Accesses across a reset edge
  // ==========================================================================

  // Offers a write and a read in the next cycle and keeps them offered for
  // two cycles whatever the reset does, then withdraws them. The testbench
  // asserts lite_rst_n for the second of the two cycles.
  task automatic offer_across_reset(input logic [7:0] write_address, input logic [31:0] data,
                                    input logic [7:0] read_address);
    while (write_busy || read_busy)
      @(posedge lite_clk);
    write_busy = 1;
    read_busy  = 1;
    @(posedge lite_clk);
    #(DRIVE_DELAY);
    awaddr  = write_address;
    wdata   = data;
    wstrb   = 4'hf;
    awvalid = 1;
    wvalid  = 1;
    araddr  = read_address;
    arvalid = 1;
    repeat (2)
      @(posedge lite_clk);
    #(DRIVE_DELAY);
    awvalid = 0;
    wvalid  = 0;
    arvalid = 0;
    write_busy = 0;
    read_busy  = 0;
  endtask

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // READY outputs are ANDed with lite_rst_n, so they must be low in every
  // cycle of the reset. BVALID and RVALID are registered and may still be
  // high in its first cycle. A response with nothing owed is an error.
  always @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      if (checking) begin
        if (awready || wready || arready)
          fail("AXI4-Lite READY high while lite_rst_n is low");
        if (reset_cycles > 0 && (bvalid || rvalid))
          fail("AXI4-Lite BVALID or RVALID high after the first cycle of lite_rst_n");
      end
      reset_cycles++;
      writes_owed = 0;
      reads_owed  = 0;
      checking    = 1;
    end else if (checking) begin
      reset_cycles = 0;
      if (bvalid && writes_owed == 0)
        fail("AXI4-Lite BVALID with no write outstanding");
      if (rvalid && reads_owed == 0)
        fail("AXI4-Lite RVALID with no read outstanding");
      if (awvalid && wvalid && awready && wready)
        writes_owed++;
      if (bvalid && bready)
        writes_owed--;
      if (arvalid && arready)
        reads_owed++;
      if (rvalid && rready)
        reads_owed--;
    end
  end

endmodule
