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
  longint write_taken_cycle;
  longint read_taken_cycle;
  int     reset_cycles;
  int     writes_owed;
  int     reads_owed;

  initial begin
    errors            = 0;
    checking          = 0;
    write_taken_cycle = 0;
    read_taken_cycle  = 0;
    reset_cycles      = 0;
    writes_owed       = 0;
    reads_owed        = 0;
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
  // Requests
  // ==========================================================================

  // One process serves each channel, so the callers' tasks stay small. An
  // immediate access is offered in the lite_clk cycle under way, otherwise
  // from the next edge. Ports are sampled at a lite_clk edge and driven
  // DRIVE_DELAY later, so the design never sees an input change on the edge
  // that samples it.
  typedef struct {
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  expected;
    bit          immediate;
    bit          compare;
    logic [31:0] mask;
    string       what;
  } request_t;

  request_t    write_queue[$];
  request_t    read_queue[$];
  int          write_tickets;
  int          read_tickets;
  int          writes_finished;
  int          reads_finished;
  bit          write_completed;
  bit          read_completed;
  logic [31:0] read_result;
  bit          write_active;
  bit          read_active;
  bit          offering;
  int          accesses;
  event        write_done;
  event        read_done;

  initial begin
    write_tickets   = 0;
    read_tickets    = 0;
    writes_finished = 0;
    reads_finished  = 0;
    write_completed = 0;
    read_completed  = 0;
    read_result     = '0;
    write_active    = 0;
    read_active     = 0;
    offering        = 0;
    accesses        = 0;
  end

  // Each access must complete with the expected response. A check reads a
  // register and compares the bits under mask with value.
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input logic [1:0] expected, input bit immediate);
    request_t request;
    int       ticket;
    request.address   = address;
    request.data      = data;
    request.strobe    = strobe;
    request.expected  = expected;
    request.immediate = immediate;
    request.compare   = 0;
    request.mask      = '0;
    request.what      = "";
    ticket = write_tickets;
    write_tickets++;
    write_queue.push_back(request);
    while (writes_finished <= ticket)
      @(write_done);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, input logic [1:0] expected,
                      input bit immediate);
    request_t request;
    int       ticket;
    request.address   = address;
    request.data      = '0;
    request.strobe    = '0;
    request.expected  = expected;
    request.immediate = immediate;
    request.compare   = 0;
    request.mask      = '0;
    request.what      = "";
    ticket = read_tickets;
    read_tickets++;
    read_queue.push_back(request);
    while (reads_finished <= ticket)
      @(read_done);
    data = read_result;
  endtask

  task automatic check(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                       input string what);
    request_t request;
    int       ticket;
    request.address   = address;
    request.data      = value;
    request.strobe    = '0;
    request.expected  = OKAY;
    request.immediate = 0;
    request.compare   = 1;
    request.mask      = mask;
    request.what      = what;
    ticket = read_tickets;
    read_tickets++;
    read_queue.push_back(request);
    while (reads_finished <= ticket)
      @(read_done);
  endtask

  // ==========================================================================
  // Write channel
  // ==========================================================================

  initial begin
    request_t request;
    int       waited;
    bit       taken;
    forever begin
      wait (write_queue.size() > 0 && !offering);
      request = write_queue.pop_front();
      write_active    = 1;
      write_completed = 0;
      if (!request.immediate)
        @(posedge lite_clk);
      #(DRIVE_DELAY);
      awaddr  = request.address;
      wdata   = request.data;
      wstrb   = request.strobe;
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
            fail($sformatf("AWREADY %0d and WREADY %0d differ for write to %h", awready, wready, request.address));
          if (bvalid)
            fail($sformatf("BVALID before the write to %h was taken", request.address));
          if (awready && wready) begin
            taken = 1;
            write_taken_cycle = cycle;
            #(DRIVE_DELAY);
            awvalid = 0;
            wvalid  = 0;
          end
        end else if (bvalid) begin
          if (bresp != request.expected)
            fail($sformatf("write of %h to %h answered %s, expected %s", request.data, request.address,
                           response_name(bresp), response_name(request.expected)));
          write_completed = 1;
          #(DRIVE_DELAY);
          bready = 0;
          break;
        end
        waited++;
        if (waited > TIMEOUT) begin
          fail($sformatf("write to %h not answered in %0d cycles", request.address, TIMEOUT));
          #(DRIVE_DELAY);
          awvalid = 0;
          wvalid  = 0;
          bready  = 0;
          break;
        end
      end
      if (!write_completed)
        fail($sformatf("write to %h did not complete", request.address));
      accesses++;
      write_active = 0;
      writes_finished++;
      -> write_done;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  initial begin
    request_t request;
    int       waited;
    bit       taken;
    forever begin
      wait (read_queue.size() > 0 && !offering);
      request = read_queue.pop_front();
      read_active    = 1;
      read_completed = 0;
      read_result    = '0;
      if (!request.immediate)
        @(posedge lite_clk);
      #(DRIVE_DELAY);
      araddr  = request.address;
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
            fail($sformatf("RVALID before the read of %h was taken", request.address));
          if (arready) begin
            taken = 1;
            read_taken_cycle = cycle;
            #(DRIVE_DELAY);
            arvalid = 0;
          end
        end else if (rvalid) begin
          read_result = rdata;
          if (rresp != request.expected)
            fail($sformatf("read of %h answered %s, expected %s", request.address,
                           response_name(rresp), response_name(request.expected)));
          if (rresp == DECERR && rdata != '0)
            fail($sformatf("read of unmapped %h returned %h, expected 0", request.address, rdata));
          read_completed = 1;
          #(DRIVE_DELAY);
          rready = 0;
          break;
        end
        waited++;
        if (waited > TIMEOUT) begin
          fail($sformatf("read of %h not answered in %0d cycles", request.address, TIMEOUT));
          #(DRIVE_DELAY);
          arvalid = 0;
          rready  = 0;
          break;
        end
      end
      if (!read_completed)
        fail($sformatf("read of %h did not complete", request.address));
      else if (request.compare && (read_result & request.mask) !== request.data)
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", request.what,
                       request.address, read_result, request.data, request.mask));
      accesses++;
      read_active = 0;
      reads_finished++;
      -> read_done;
    end
  end

  // ==========================================================================
  // Accesses across a reset edge
  // ==========================================================================

  // Offers a write and a read in the next cycle and keeps them offered for
  // two cycles whatever the reset does, then withdraws them. The testbench
  // asserts lite_rst_n for the second of the two cycles.
  task automatic offer_across_reset(input logic [7:0] write_address, input logic [31:0] data,
                                    input logic [7:0] read_address);
    wait (!write_active && !read_active && write_queue.size() == 0 && read_queue.size() == 0);
    offering = 1;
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
    offering = 0;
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
