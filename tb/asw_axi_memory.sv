// ============================================================================
// asw_axi_memory.sv -- AXI4 memory model with protocol checks
// ============================================================================

module asw_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  // Read slave
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  // Write slave
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  // ==========================================================================
  // Storage and regions
  // ==========================================================================

  typedef struct {
    longint base;
    longint stride;
    longint width;
    longint rows;
  } region_t;

  typedef struct {
    longint word;
    int     length;
    longint due;
  } read_burst_t;

  typedef struct {
    longint word;
    int     length;
    bit     address_taken;
    bit     data_taken;
  } write_burst_t;

  logic [255:0] words [int unsigned];

  region_t read_regions[$];
  region_t write_regions[$];

  int errors;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int     read_latency;
  int     read_latency_spread;
  int     arready_low_percent;
  int     read_gap_percent;
  longint gap_start;
  longint gap_length;
  int     awready_low_percent;
  int     wready_low_percent;
  int     response_latency;
  longint hold_start;
  longint hold_length;
  longint data_hold_start;
  longint data_hold_length;
  longint aw_hold_start;
  longint aw_hold_length;
  longint address_hold_start;
  longint address_hold_length;
  longint hold_after_burst;
  longint hold_after_length;
  int     arready_high_spell;
  int     arready_low_spell;
  bit     arready_spell_low;
  int     read_error_countdown;
  logic [1:0] read_error_code;
  int     write_error_countdown;
  logic [1:0] write_error_code;
  int     stop_margin;
  longint stop_from;
  int unsigned random_state;

  // ==========================================================================
  // Channel state
  // ==========================================================================

  read_burst_t  read_queue[$];
  write_burst_t write_queue[$];
  longint       response_queue[$];

  int     read_beat;
  int     write_position;
  int     write_beat;
  bit     ar_waiting;
  logic [31:0] ar_held_address;
  logic [7:0]  ar_held_length;
  bit     aw_waiting;
  logic [31:0] aw_held_address;
  logic [7:0]  aw_held_length;
  bit     w_waiting;
  logic [255:0] w_held_data;
  logic [31:0]  w_held_strobe;
  logic         w_held_last;
  bit     started;

  logic         arready_q;
  logic         awready_q;
  logic         wready_q;
  logic         rvalid_q;
  logic [255:0] rdata_q;
  logic [1:0]   rresp_q;
  logic         rlast_q;
  logic         bvalid_q;
  logic [1:0]   bresp_q;

  // Statistics
  longint read_beats;
  longint write_beats;
  longint read_bursts;
  longint write_bursts;
  longint responses;
  longint read_errors_sent;
  longint write_errors_sent;
  longint address_wait_cycles;
  longint data_ahead_cycles;
  longint last_transfer_cycle;

  // The NoC side of both masters resets with rst_n, so its VALID and READY
  // outputs drop in the cycle in which the reset is asserted.
  assign arready = arready_q & rst_n;
  assign awready = awready_q & rst_n;
  assign wready  = wready_q & rst_n;
  assign rvalid  = rvalid_q & rst_n;
  assign rdata   = rdata_q;
  assign rresp   = rresp_q;
  assign rlast   = rlast_q;
  assign bvalid  = bvalid_q & rst_n;
  assign bresp   = bresp_q;

  initial begin
    errors = 0;
    started = 0;
    random_state = 32'h2545_f491;
    stop_margin = 16;
    defaults();
    clear_channels();
    clear_statistics();
    arready_q = 0;
    awready_q = 0;
    wready_q  = 0;
    rvalid_q  = 0;
    rdata_q   = '0;
    rresp_q   = 0;
    rlast_q   = 0;
    bvalid_q  = 0;
    bresp_q   = 0;
  end

  // ==========================================================================
  // Control from the testbench
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: memory: %0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void defaults();
    read_latency          = 60;
    read_latency_spread   = 0;
    arready_low_percent   = 0;
    read_gap_percent      = 0;
    gap_start             = -1;
    gap_length            = 0;
    awready_low_percent   = 0;
    wready_low_percent    = 0;
    response_latency      = 8;
    hold_start            = -1;
    hold_length           = 0;
    data_hold_start       = -1;
    data_hold_length      = 0;
    aw_hold_start         = -1;
    aw_hold_length        = 0;
    address_hold_start    = -1;
    address_hold_length   = 0;
    hold_after_burst      = -1;
    hold_after_length     = 0;
    arready_high_spell    = 0;
    arready_low_spell     = 0;
    arready_spell_low     = 0;
    read_error_countdown  = -1;
    read_error_code       = 2'b00;
    write_error_countdown = -1;
    write_error_code      = 2'b00;
    stop_from             = -1;
  endfunction

  function automatic void clear_channels();
    read_queue.delete();
    write_queue.delete();
    response_queue.delete();
    read_beat      = 0;
    write_position = 0;
    write_beat     = 0;
    ar_waiting     = 0;
    aw_waiting     = 0;
    w_waiting      = 0;
  endfunction

  function automatic void clear_statistics();
    read_beats        = 0;
    write_beats       = 0;
    read_bursts       = 0;
    write_bursts      = 0;
    responses         = 0;
    read_errors_sent  = 0;
    write_errors_sent = 0;
    address_wait_cycles = 0;
    data_ahead_cycles   = 0;
    last_transfer_cycle = -1;
  endfunction

  function automatic void seed(int unsigned value);
    random_state = (value == 0) ? 32'h2545_f491 : value;
  endfunction

  // Backpressure of the read side, all percentages per cycle
  function automatic void read_backpressure(int latency, int spread, int address_low, int gap);
    read_latency        = latency;
    read_latency_spread = spread;
    arready_low_percent = address_low;
    read_gap_percent    = gap;
  endfunction

  function automatic void write_response_delay(int cycles);
    response_latency = cycles;
  endfunction

  function automatic void write_backpressure(int address_low, int data_low);
    awready_low_percent = address_low;
    wready_low_percent  = data_low;
  endfunction

  // One R-channel gap: no new beat is offered in the given cycles
  function automatic void read_gap(longint start, longint length);
    gap_start  = start;
    gap_length = length;
  endfunction

  // AWREADY and WREADY are held low in the given cycles
  function automatic void write_hold(longint start, longint length);
    hold_start  = start;
    hold_length = length;
  endfunction

  // ARREADY is held low in the given cycles
  function automatic void read_address_hold(longint start, longint length);
    address_hold_start  = start;
    address_hold_length = length;
  endfunction

  // ARREADY is held low for the given cycles from the edge after the AR
  // handshake that brings read_bursts to the given count
  function automatic void read_address_hold_after(longint burst, longint length);
    hold_after_burst  = burst;
    hold_after_length = length;
  endfunction

  // ARREADY alternates between high and low spells of random length with
  // the given means in cycles, and stays high when either mean is zero
  function automatic void read_address_spells(int high, int low);
    arready_high_spell = high;
    arready_low_spell  = low;
    arready_spell_low  = 0;
  endfunction

  // WREADY alone is held low in the given cycles
  function automatic void write_data_hold(longint start, longint length);
    data_hold_start  = start;
    data_hold_length = length;
  endfunction

  // AWREADY alone is held low in the given cycles
  function automatic void write_address_hold(longint start, longint length);
    aw_hold_start  = start;
    aw_hold_length = length;
  endfunction

  // The beat (or response) offered after the given number of others fails
  function automatic void read_error(int after_beats, logic [1:0] code);
    read_error_countdown = after_beats;
    read_error_code      = code;
  endfunction

  function automatic void write_error(int after_responses, logic [1:0] code);
    write_error_countdown = after_responses;
    write_error_code      = code;
  endfunction

  // From this cycle on, no new AR or AW may be offered and every newly
  // offered W beat must have its strobes low.
  function automatic void stop_after(longint from);
    if (stop_from < 0 || from < stop_from)
      stop_from = from;
  endfunction

  function automatic void stop_clear();
    stop_from = -1;
  endfunction

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    if (percent <= 0)
      return 0;
    return (draw() % 100) < percent;
  endfunction

  // ==========================================================================
  // Image and regions
  // ==========================================================================

  task automatic load(string path);
    words.delete();
    $readmemh(path, words);
  endtask

  // Moves the whole image by a number of words
  function automatic void relocate(longint offset);
    logic [255:0] moved [int unsigned];
    foreach (words[word])
      moved[32'(longint'(word) + offset)] = words[word];
    words = moved;
  endfunction

  // Sets every word that holds a pixel of a plane row to one byte value
  function automatic void fill(longint base, longint stride, longint width, longint rows, logic [7:0] value);
    for (int row = 0; row < rows; row++)
      for (int column = 0; column < width; column += 32)
        words[32'((base + row * stride + column) >> 5)] = {32{value}};
  endfunction

  function automatic void set_word(longint word, logic [255:0] data);
    words[32'(word)] = data;
  endfunction

  function automatic void set_byte(longint address, logic [7:0] value);
    logic [255:0] data;
    data = word_at(address >> 5);
    data[8 * (address & 31) +: 8] = value;
    words[32'(address >> 5)] = data;
  endfunction

  function automatic logic [255:0] word_at(longint word);
    if (words.exists(int'(word)))
      return words[int'(word)];
    return '0;
  endfunction

  function automatic logic [7:0] byte_at(longint address);
    logic [255:0] data;
    data = word_at(address >> 5);
    return data[8 * (address & 31) +: 8];
  endfunction

  function automatic void regions_clear();
    read_regions.delete();
    write_regions.delete();
  endfunction

  function automatic void add_read_region(longint base, longint stride, longint width, longint rows);
    region_t region;
    region.base   = base;
    region.stride = stride;
    region.width  = width;
    region.rows   = rows;
    read_regions.push_back(region);
  endfunction

  function automatic void add_write_region(longint base, longint stride, longint width, longint rows);
    region_t region;
    region.base   = base;
    region.stride = stride;
    region.width  = width;
    region.rows   = rows;
    write_regions.push_back(region);
  endfunction

  // A byte address lies in a region when it falls in the used part of a row
  function automatic bit in_region(region_t region, longint address);
    longint offset;
    offset = address - region.base;
    if (offset < 0 || region.rows <= 0 || region.width <= 0)
      return 0;
    if (region.stride <= 0)
      return region.rows == 1 && offset < region.width;
    return (offset / region.stride) < region.rows && (offset % region.stride) < region.width;
  endfunction

  // Base and stride are multiples of 32, so a word holds a pixel of a row
  // exactly when its first byte lies in the used part of that row.
  function automatic bit readable(longint address);
    foreach (read_regions[i])
      if (in_region(read_regions[i], address))
        return 1;
    return 0;
  endfunction

  function automatic bit writable(longint address);
    foreach (write_regions[i])
      if (in_region(write_regions[i], address))
        return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Queries
  // ==========================================================================

  function automatic int reads_outstanding();
    return read_queue.size();
  endfunction

  function automatic int writes_outstanding();
    return write_queue.size() + response_queue.size() + int'(bvalid_q);
  endfunction

  function automatic bit address_waiting();
    return ar_waiting || aw_waiting || w_waiting;
  endfunction

  function automatic bit write_burst_open();
    foreach (write_queue[i])
      if (write_queue[i].address_taken && !write_queue[i].data_taken)
        return 1;
    return 0;
  endfunction

  function automatic bit quiet();
    return read_queue.size() == 0 && !rvalid_q && !ar_waiting
        && write_queue.size() == 0 && response_queue.size() == 0
        && !bvalid_q && !aw_waiting && !w_waiting;
  endfunction

  // ==========================================================================
  // Burst checks
  // ==========================================================================

  function automatic void check_burst(string channel, logic [31:0] address, logic [7:0] length);
    longint last;
    if (address[4:0] != 5'd0)
      fail($sformatf("%s address %h not 32-byte aligned", channel, address));
    if (length > 8'd15)
      fail($sformatf("%s burst at %h is %0d beats, over 16", channel, address, length + 1));
    last = longint'(address) + 32 * (longint'(length) + 1) - 1;
    if ((last >> 12) != (longint'(address) >> 12))
      fail($sformatf("%s burst at %h of %0d beats crosses 4 KB", channel, address, length + 1));
  endfunction

  function automatic void check_read_region(logic [31:0] address, logic [7:0] length);
    longint word_address;
    for (int beat = 0; beat <= int'(length); beat++) begin
      word_address = longint'(address) + 32 * beat;
      if (!readable(word_address))
        fail($sformatf("read of %h (burst %h, beat %0d) outside the readable planes", word_address, address, beat));
    end
  endfunction

  // ==========================================================================
  // Channels
  // ==========================================================================

  function automatic void read_address_step();
    read_burst_t burst;
    if (arvalid) begin
      if (ar_waiting) begin
        if (araddr != ar_held_address || arlen != ar_held_length)
          fail("ARADDR or ARLEN changed while ARVALID waited");
      end else begin
        check_burst("AR", araddr, arlen);
        check_read_region(araddr, arlen);
        if (stop_from >= 0 && cycle >= stop_from)
          fail($sformatf("new read address %h after the stop", araddr));
      end
      if (arready_q) begin
        burst.word   = longint'(araddr) >> 5;
        burst.length = int'(arlen);
        burst.due    = cycle + read_latency;
        if (read_latency_spread > 0)
          burst.due += draw() % read_latency_spread;
        if (read_queue.size() > 0 && burst.due < read_queue[$].due)
          burst.due = read_queue[$].due;
        read_queue.push_back(burst);
        read_bursts++;
        ar_waiting = 0;
        if (read_bursts == hold_after_burst)
          read_address_hold(cycle + 1, hold_after_length);
      end else begin
        ar_waiting      = 1;
        ar_held_address = araddr;
        ar_held_length  = arlen;
        address_wait_cycles++;
      end
    end else if (ar_waiting) begin
      fail("ARVALID dropped before ARREADY");
      ar_waiting = 0;
    end
  endfunction

  function automatic bit in_read_gap();
    if (gap_start >= 0 && cycle >= gap_start && cycle < gap_start + gap_length)
      return 1;
    return chance(read_gap_percent);
  endfunction

  function automatic void read_data_step();
    bit free;
    free = !rvalid_q;
    if (rvalid_q && rready) begin
      read_beats++;
      last_transfer_cycle = cycle;
      if (rresp_q != 2'b00)
        stop_after(cycle + stop_margin);
      read_beat++;
      if (read_beat > read_queue[0].length) begin
        void'(read_queue.pop_front());
        read_beat = 0;
      end
      free = 1;
    end
    if (!free)
      return;
    if (read_queue.size() > 0 && cycle >= read_queue[0].due && !in_read_gap()) begin
      rvalid_q <= 1;
      rdata_q  <= word_at(read_queue[0].word + read_beat);
      rlast_q  <= (read_beat == read_queue[0].length);
      rresp_q  <= 2'b00;
      if (read_error_countdown == 0) begin
        rresp_q <= read_error_code;
        read_errors_sent++;
      end
      if (read_error_countdown >= 0)
        read_error_countdown--;
    end else begin
      rvalid_q <= 0;
      rlast_q  <= 0;
      rresp_q  <= 2'b00;
    end
  endfunction

  function automatic void write_address_step();
    write_burst_t burst;
    if (awvalid) begin
      if (aw_waiting) begin
        if (awaddr != aw_held_address || awlen != aw_held_length)
          fail("AWADDR or AWLEN changed while AWVALID waited");
      end else begin
        check_burst("AW", awaddr, awlen);
        if (stop_from >= 0 && cycle >= stop_from)
          fail($sformatf("new write address %h after the stop", awaddr));
        burst.word          = longint'(awaddr) >> 5;
        burst.length        = int'(awlen);
        burst.address_taken = 0;
        burst.data_taken    = 0;
        write_queue.push_back(burst);
        write_bursts++;
      end
      if (awready_q) begin
        write_queue[$].address_taken = 1;
        aw_waiting = 0;
      end else begin
        aw_waiting      = 1;
        aw_held_address = awaddr;
        aw_held_length  = awlen;
        // The burst's data went ahead of its address
        if (write_queue[$].data_taken)
          data_ahead_cycles++;
      end
    end else if (aw_waiting) begin
      fail("AWVALID dropped before AWREADY");
      aw_waiting = 0;
    end
  endfunction

  function automatic void store_beat(longint word, logic [255:0] data, logic [31:0] strobe);
    logic [255:0] merged;
    if (strobe == '0)
      return;
    merged = word_at(word);
    for (int i = 0; i < 32; i++) begin
      if (strobe[i]) begin
        if (!writable(word * 32 + i))
          fail($sformatf("write of byte %h outside the vector field and field buffers", word * 32 + i));
        merged[8 * i +: 8] = data[8 * i +: 8];
      end
    end
    words[int'(word)] = merged;
  endfunction

  function automatic void write_data_step();
    longint word;
    if (wvalid) begin
      if (w_waiting) begin
        if (wdata != w_held_data || wstrb != w_held_strobe || wlast != w_held_last)
          fail("WDATA, WSTRB or WLAST changed while WVALID waited");
      end else begin
        if (write_position >= write_queue.size())
          fail("WVALID raised before the AWVALID of its burst");
        if (stop_from >= 0 && cycle >= stop_from && wstrb != '0)
          fail($sformatf("W beat offered after the stop with strobes %h", wstrb));
      end
      if (wready_q) begin
        w_waiting = 0;
        write_beats++;
        if (write_position < write_queue.size()) begin
          word = write_queue[write_position].word + write_beat;
          store_beat(word, wdata, wstrb);
          if (wlast != (write_beat == write_queue[write_position].length))
            fail($sformatf("WLAST %0d on beat %0d of a burst of %0d", wlast, write_beat,
                           write_queue[write_position].length + 1));
          write_beat++;
          if (write_beat > write_queue[write_position].length) begin
            write_queue[write_position].data_taken = 1;
            write_position++;
            write_beat = 0;
          end
        end
      end else begin
        w_waiting     = 1;
        w_held_data   = wdata;
        w_held_strobe = wstrb;
        w_held_last   = wlast;
      end
    end else if (w_waiting) begin
      fail("WVALID dropped before WREADY");
      w_waiting = 0;
    end

    // Responses follow bursts whose address and data are both taken
    while (write_queue.size() > 0 && write_queue[0].address_taken && write_queue[0].data_taken) begin
      void'(write_queue.pop_front());
      write_position--;
      response_queue.push_back(cycle + response_latency);
    end
  endfunction

  function automatic void write_response_step();
    bit free;
    free = !bvalid_q;
    if (bvalid_q && bready) begin
      responses++;
      last_transfer_cycle = cycle;
      if (bresp_q != 2'b00)
        stop_after(cycle + stop_margin);
      free = 1;
    end
    if (!free)
      return;
    if (response_queue.size() > 0 && cycle >= response_queue[0]) begin
      void'(response_queue.pop_front());
      bvalid_q <= 1;
      bresp_q  <= 2'b00;
      if (write_error_countdown == 0) begin
        bresp_q <= write_error_code;
        write_errors_sent++;
      end
      if (write_error_countdown >= 0)
        write_error_countdown--;
    end else begin
      bvalid_q <= 0;
      bresp_q  <= 2'b00;
    end
  endfunction

  function automatic void draw_readies();
    bit hold;
    bit data_hold;
    bit address_hold;
    bit aw_hold;
    hold         = hold_start >= 0 && cycle + 1 >= hold_start && cycle + 1 < hold_start + hold_length;
    data_hold    = data_hold_start >= 0 && cycle + 1 >= data_hold_start
                && cycle + 1 < data_hold_start + data_hold_length;
    address_hold = address_hold_start >= 0 && cycle + 1 >= address_hold_start
                && cycle + 1 < address_hold_start + address_hold_length;
    aw_hold      = aw_hold_start >= 0 && cycle + 1 >= aw_hold_start && cycle + 1 < aw_hold_start + aw_hold_length;
    if (arready_high_spell > 0 && arready_low_spell > 0) begin
      if (arready_spell_low)
        arready_spell_low = (draw() % arready_low_spell) != 0;
      else
        arready_spell_low = (draw() % arready_high_spell) == 0;
    end
    arready_q <= !address_hold && !arready_spell_low && !chance(arready_low_percent);
    awready_q <= !hold && !aw_hold && !chance(awready_low_percent);
    wready_q  <= !hold && !data_hold && !chance(wready_low_percent);
  endfunction

  // ==========================================================================
  // Clocked behaviour
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      if (arvalid || awvalid || wvalid || rready || bready)
        fail("a master VALID or READY is high while rst_n is low");
      clear_channels();
      arready_q <= 0;
      awready_q <= 0;
      wready_q  <= 0;
      rvalid_q  <= 0;
      rlast_q   <= 0;
      rresp_q   <= 2'b00;
      bvalid_q  <= 0;
      bresp_q   <= 2'b00;
      started = 1;
    end else if (started) begin
      if (!rready || !bready)
        fail("RREADY or BREADY low while rst_n is high");
      read_address_step();
      read_data_step();
      write_address_step();
      write_data_step();
      write_response_step();
      draw_readies();
    end
  end

endmodule
