// Jekabpils-CMU top-level testbench

module cmu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CMD = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] FLAGS = 12'h00C;
  localparam logic [11:0] ORIGIN = 12'h010;
  localparam logic [11:0] MESH = 12'h014;
  localparam logic [11:0] ATOMS = 12'h020;
  localparam logic [11:0] DROPS = 12'h024;
  localparam logic [11:0] STEPS = 12'h028;
  localparam logic [11:0] OVERFLOWS = 12'h02C;
  localparam logic [11:0] ERRORS = 12'h030;

  localparam logic [31:0] MESH_RESET = 32'h00FF_7F7F;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // vector sizes
  localparam int NODE_WORDS = 4096;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 6 * NODE_WORDS;
  localparam int MAX_SEGMENTS = 8;
  localparam int SEGMENT_FIELDS = 12;

  // segment fields in the info vectors
  localparam int SEG_ORIGIN = 0;
  localparam int SEG_MESH = 1;
  localparam int SEG_FIRST = 2;
  localparam int SEG_COUNT = 3;
  localparam int SEG_MARKERS = 4;
  localparam int SEG_ATOMS = 5;
  localparam int SEG_DROPS = 6;
  localparam int SEG_STEPS = 7;
  localparam int SEG_OVERFLOWS = 8;
  localparam int SEG_ERRORS = 9;
  localparam int SEG_FLAGS = 10;
  localparam int SEG_PARAM = 11;

  localparam longint WATCHDOG_CYCLES = 300000;

  // A segment without a marker is checked after the link has been idle this
  // long, which covers every atom that the queues and tile FIFOs can hold.
  localparam int SETTLE_CYCLES = 1000;
  localparam int MAX_REPORTS = 12;
  localparam int QUEUE = 64;

  // ports
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic rtr_valid = 1'b0;
  logic [127:0] rtr_data = '0;
  logic rtr_ready;
  logic fft_valid;
  logic [63:0] fft_data;
  logic fft_last;
  logic fft_ready = 1'b0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [5:0] scan_in = '0;
  logic [5:0] scan_out;

  cmu dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .rtr_valid(rtr_valid),
    .rtr_data(rtr_data),
    .rtr_ready(rtr_ready),
    .fft_valid(fft_valid),
    .fft_data(fft_data),
    .fft_last(fft_last),
    .fft_ready(fft_ready),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [127:0] beats [MAX_BEATS];
  logic [63:0] words [MAX_WORDS];
  logic [31:0] info [3 + SEGMENT_FIELDS * MAX_SEGMENTS];

  string test = "workload";
  int errors = 0;
  int reports = 0;
  longint cycle = 0;
  int period_ps = 909;
  logic [31:0] random_state = 32'h1;

  // report a failed check
  function automatic void fail(string what);
    errors++;
    if (reports < MAX_REPORTS)
      $display("ERROR [cycle %0d] %s", cycle, what);
    reports++;
  endfunction

  // stop the run on an error that leaves nothing more to check
  task automatic abort(string what);
    $display("ERROR [cycle %0d] %s", cycle, what);
    $display("BENCH FAIL %s: %s", test, what);
    $finish;
  endtask

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [31:0] seg(int s, int field);
    return info[3 + SEGMENT_FIELDS * s + field];
  endfunction

  // core and AXI clocks with aligned rising edges, aclk rising at odd edges
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b1;
      aclk = ~aclk;
      cycle = cycle + 1;
      #((period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  // Reset control and checks. rst_n is low for edges rst_from to rst_until - 1.
  // It is also low from time 0, so the first reset begins at edge 1, ahead of
  // the first sample.

  longint rst_from = 1;
  longint rst_until = 17;
  bit in_reset = 1'b1;
  bit reset_pending = 1'b1;
  bit armed = 1'b0;
  bit lost_words_judged = 1'b0;
  longint reset_first_edge = 1;
  longint reset_last_edge = 0;

  function automatic void drive_reset();
    rst_n = !((cycle + 1) >= rst_from && (cycle + 1) < rst_until);
  endfunction

  // Reset windows. E and L are the first and last edges with rst_n low, A is
  // the first aclk edge at or after E, and R the first aclk edge after L + 6.
  // aclk rises at odd edges. A transfer at E on the router link, or at A on
  // AXI4-Lite, may still complete and is lost.
  localparam int FFT_STOP = 3;
  localparam int AXI_VALID_STOP = 5;
  localparam int RESET_RELEASE = 6;
  localparam int FIRST_BEAT = 79;

  function automatic longint axi_lost_edge();
    return reset_first_edge | 1;
  endfunction

  function automatic longint axi_rise_edge();
    return (reset_last_edge + RESET_RELEASE + 1) | 1;
  endfunction

  // edge from first to last, where last is open while rst_n is low
  function automatic bit in_window(longint edge_number, longint first, longint last);
    return edge_number >= first && (in_reset || edge_number <= last);
  endfunction

  // shared logic out of reset at this edge
  function automatic bit released(longint edge_number);
    return !in_reset && edge_number > reset_last_edge + RESET_RELEASE;
  endfunction

  // no AXI handshake after A up to R
  function automatic bit axi_blocked(longint edge_number);
    return in_window(edge_number, axi_lost_edge() + 1, axi_rise_edge());
  endfunction

  // handshakes that the reset loses or forbids, ignored so that the transfer is offered again
  function automatic bit axi_lost(longint edge_number);
    return in_window(edge_number, axi_lost_edge(), axi_rise_edge());
  endfunction

  // no router beat from E + 1 up to the edge before L + 79
  function automatic bit router_blocked();
    return in_window(cycle + 1, reset_first_edge + 1, reset_last_edge + FIRST_BEAT - 1);
  endfunction

  function automatic void sample_reset(bit axi_phase);
    longint edge_number = cycle + 1;

    // record E and L
    if (!rst_n && !in_reset) begin
      in_reset = 1'b1;
      reset_pending = 1'b1;
      lost_words_judged = armed;
      reset_first_edge = edge_number;
    end
    if (rst_n && in_reset) begin
      in_reset = 1'b0;
      reset_last_edge = cycle;
    end

    // close the lost step once the FFT link has stopped
    if (reset_pending && edge_number >= reset_first_edge + FFT_STOP) begin
      reset_pending = 1'b0;
      armed = 1'b1;
      reset_lost_steps();
    end

    // check the outputs that the reset holds
    if (in_window(edge_number, reset_first_edge + FFT_STOP, reset_last_edge + RESET_RELEASE) && fft_valid)
      fail($sformatf("fft_valid at edge %0d (E + %0d) in the reset from edge %0d", edge_number,
                     edge_number - reset_first_edge, reset_first_edge));
    if (in_window(edge_number, axi_lost_edge() + AXI_VALID_STOP, reset_last_edge + RESET_RELEASE) &&
        (axil_bvalid || axil_rvalid))
      fail($sformatf("AXI valid at edge %0d (A + %0d) in the reset from edge %0d: bvalid %b rvalid %b",
                     edge_number, edge_number - axi_lost_edge(), reset_first_edge, axil_bvalid, axil_rvalid));
    if (axi_phase && axi_blocked(edge_number) && (axil_awready || axil_wready || axil_arready))
      fail($sformatf("AXI ready at edge %0d, after the lost edge %0d, before the rise at %0d: aw %b w %b ar %b",
                     edge_number, axi_lost_edge(), axi_rise_edge(), axil_awready, axil_wready, axil_arready));
    if (!in_reset && cycle == axi_rise_edge() && !(axil_awready && axil_wready && axil_arready))
      fail($sformatf("AXI readies did not rise at edge %0d after the reset: awready %b wready %b arready %b",
                     cycle, axil_awready, axil_wready, axil_arready));
    if (router_blocked() && rtr_ready)
      fail($sformatf("rtr_ready at edge %0d, before L + %0d, in or after the reset from edge %0d", edge_number,
                     FIRST_BEAT, reset_first_edge));
  endfunction

  // router link

  bit rtr_present = 1'b0;
  int rtr_index = 0;
  int rtr_stop = 0;
  int rtr_gap_percent = 0;
  int markers_accepted = 0;
  int atoms_accepted = 0;
  longint atom_edge [MAX_BEATS];
  longint first_atom_cycle = -1;
  longint last_atom_cycle = -1;
  longint first_accept_cycle = -1;
  realtime first_atom_time = 0;
  realtime last_atom_time = 0;
  longint disable_edge = -1;
  longint disable_until = -1;
  int beats_after_disable = 0;

  function automatic void drive_router();
    if (!rst_n)
      rtr_present = 1'b0;
    else if (!rtr_present && rtr_index < rtr_stop && random_below(100) >= rtr_gap_percent)
      rtr_present = 1'b1;
    rtr_valid = rtr_present;
    rtr_data = rtr_present ? beats[rtr_index] : {random32(), random32(), random32(), random32()};
  endfunction

  function automatic void sample_router();
    logic [15:0] kind;
    if (!(armed && rtr_valid && rtr_ready) || router_blocked())
      return;
    if (disable_edge >= 0 && cycle + 1 > disable_edge && cycle < disable_until) begin
      beats_after_disable++;
      if (cycle + 1 > disable_edge + 3)
        fail($sformatf("beat accepted at edge %0d, more than three edges after CTRL.ENABLE was cleared at edge %0d",
                       cycle + 1, disable_edge));
    end
    kind = beats[rtr_index][127:112];
    if (first_accept_cycle < 0)
      first_accept_cycle = cycle + 1;
    if (kind == 16'h0001)
      markers_accepted++;
    if (kind == 16'h0000) begin
      atom_edge[atoms_accepted % MAX_BEATS] = cycle + 1;
      atoms_accepted++;
      if (first_atom_cycle < 0) begin
        first_atom_cycle = cycle + 1;
        first_atom_time = $realtime;
      end
      last_atom_cycle = cycle + 1;
      last_atom_time = $realtime;
    end
    rtr_index++;
    rtr_present = 1'b0;
  endfunction

  // FFT link, checked word by word against the model

  int fft_word = 0;
  longint fft_edge [NODE_WORDS];
  int stall_position [32];
  int stall_length [32];
  int stall_count = 0;
  int stall_next = 0;
  int stall_left = 0;
  int fft_random_from = 1 << 30;
  int fft_random_percent = 0;
  bit fft_hold = 1'b0;
  int fft_held_cycles = 0;
  logic [63:0] fft_hold_data = '0;
  logic fft_hold_last = 1'b0;
  int lost_steps = 0;

  function automatic void drive_fft();
    bit ready = 1'b1;
    if (stall_left > 0) begin
      ready = 1'b0;
      stall_left--;
    end else if (armed && fft_valid && stall_next < stall_count && fft_word >= stall_position[stall_next]) begin
      ready = 1'b0;
      stall_left = stall_length[stall_next] - 1;
      stall_next++;
    end else if (fft_word >= fft_random_from && random_below(100) < fft_random_percent) begin
      ready = 1'b0;
    end
    fft_ready = ready;
  endfunction

  function automatic void receive_word();
    int n = fft_word % NODE_WORDS;
    bit last = n == NODE_WORDS - 1;
    if (fft_word >= markers_accepted * NODE_WORDS) begin
      fail($sformatf("FFT word %h before the marker of its step", fft_data));
      return;
    end
    fft_edge[n] = cycle + 1;
    if (fft_data !== words[fft_word] || fft_last !== last) begin
      fail($sformatf("step %0d tile %0d word %0d (x %0d y %0d z %0d): got %h last %b, expected %h last %b",
                     fft_word / NODE_WORDS, n / 512, n % 512, (n >> 6) & 7, (n >> 3) & 7, 2 * (n & 7),
                     fft_data, fft_last, words[fft_word], last));
    end
    fft_word++;
  endfunction

  // Judge the link as usual up to E + 2 of a reset, where words of the lost
  // step can still move, and again once the shared logic is released.
  function automatic void sample_fft();
    bit checked = released(cycle + 1) || lost_words_judged && cycle + 1 < reset_first_edge + FFT_STOP;
    if (checked && fft_hold && !(fft_valid && fft_data === fft_hold_data && fft_last === fft_hold_last))
      fail("FFT word changed or withdrawn while fft_ready was low");
    if (checked && fft_valid && fft_ready)
      receive_word();
    fft_hold = checked && fft_valid && !fft_ready;
    if (fft_hold)
      fft_held_cycles++;
    fft_hold_data = fft_data;
    fft_hold_last = fft_last;
  endfunction

  // every step whose marker went in before a reset is lost
  function automatic void reset_lost_steps();
    if (fft_word < markers_accepted * NODE_WORDS) begin
      lost_steps += markers_accepted - fft_word / NODE_WORDS;
      fft_word = markers_accepted * NODE_WORDS;
    end
    stall_left = 0;
  endfunction

  // AXI4-Lite master, one write and one read at a time, each from its own queue

  logic [11:0] write_addr [QUEUE];
  logic [31:0] write_data [QUEUE];
  logic [3:0] write_strb [QUEUE];
  int write_aw_delay [QUEUE];
  int write_w_delay [QUEUE];
  int write_b_delay [QUEUE];
  logic [1:0] write_resp [QUEUE];
  longint write_edge [QUEUE];
  longint write_done_edge [QUEUE];
  int write_head = 0;
  int write_tail = 0;
  bit write_active = 1'b0;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  longint aw_edge = 0;
  longint w_edge = 0;
  int write_age = 0;
  int b_age = 0;
  bit b_hold = 1'b0;
  logic [1:0] b_hold_resp = '0;

  logic [11:0] read_addr [QUEUE];
  int read_ar_delay [QUEUE];
  int read_r_delay [QUEUE];
  logic [31:0] read_data [QUEUE];
  logic [1:0] read_resp [QUEUE];
  longint read_edge [QUEUE];
  int read_head = 0;
  int read_tail = 0;
  bit read_active = 1'b0;
  bit ar_done = 1'b0;
  int read_age = 0;
  int r_age = 0;
  bit r_hold = 1'b0;
  logic [31:0] r_hold_data = '0;
  logic [1:0] r_hold_resp = '0;

  // drop the transfers that a reset interrupts
  function automatic void drop_axi();
    if (write_active)
      write_head++;
    if (read_active)
      read_head++;
    write_active = 1'b0;
    read_active = 1'b0;
    b_hold = 1'b0;
    r_hold = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  endfunction

  function automatic void drive_axi();
    int w;
    int r;

    // start queued transfers
    if (rst_n && !write_active && write_head < write_tail) begin
      write_active = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      write_age = 0;
      b_age = 0;
    end
    if (rst_n && !read_active && read_head < read_tail) begin
      read_active = 1'b1;
      ar_done = 1'b0;
      read_age = 0;
      r_age = 0;
    end
    w = write_head % QUEUE;
    r = read_head % QUEUE;

    // write channels
    axil_awvalid = write_active && !aw_done && write_age >= write_aw_delay[w];
    axil_awaddr = axil_awvalid ? write_addr[w] : 12'(random32());
    axil_wvalid = write_active && !w_done && write_age >= write_w_delay[w];
    axil_wdata = axil_wvalid ? write_data[w] : random32();
    axil_wstrb = axil_wvalid ? write_strb[w] : 4'(random32());
    axil_bready = write_active && aw_done && w_done && b_age >= write_b_delay[w];
    if (write_active)
      write_age++;
    if (write_active && aw_done && w_done)
      b_age++;

    // read channels
    axil_arvalid = read_active && !ar_done && read_age >= read_ar_delay[r];
    axil_araddr = axil_arvalid ? read_addr[r] : 12'(random32());
    axil_rready = read_active && ar_done && r_age >= read_r_delay[r];
    if (read_active)
      read_age++;
    if (read_active && ar_done)
      r_age++;
  endfunction

  function automatic void sample_axi();
    int w = write_head % QUEUE;
    int r = read_head % QUEUE;
    bit checked = released(cycle + 1);

    // response rules
    if (checked && axil_bvalid && !(write_active && aw_done && w_done))
      fail("bvalid with no write outstanding");
    if (checked && axil_rvalid && !(read_active && ar_done))
      fail("rvalid with no read outstanding");
    if (checked && b_hold && !(axil_bvalid && axil_bresp === b_hold_resp))
      fail("write response changed or withdrawn while bready was low");
    if (checked && r_hold && !(axil_rvalid && axil_rdata === r_hold_data && axil_rresp === r_hold_resp))
      fail("read data changed or withdrawn while rready was low");
    b_hold = checked && axil_bvalid && !axil_bready;
    b_hold_resp = axil_bresp;
    r_hold = checked && axil_rvalid && !axil_rready;
    r_hold_data = axil_rdata;
    r_hold_resp = axil_rresp;
    if (!armed || !rst_n)
      return;
    if (axi_lost(cycle + 1)) begin
      if (cycle + 1 == axi_lost_edge() && (axil_awvalid && axil_awready || axil_wvalid && axil_wready ||
                                           axil_arvalid && axil_arready))
        $display("[cycle %0d] AXI handshake at edge %0d lost to the reset, offered again after it", cycle,
                 cycle + 1);
      return;
    end

    // handshakes at the coming aclk edge
    if (axil_awvalid && axil_awready) begin
      aw_done = 1'b1;
      aw_edge = cycle + 1;
    end
    if (axil_wvalid && axil_wready) begin
      w_done = 1'b1;
      w_edge = cycle + 1;
    end
    if (write_active && aw_done && w_done && write_edge[w] == 0)
      write_edge[w] = aw_edge > w_edge ? aw_edge : w_edge;
    if (write_active && aw_done && w_done && axil_bvalid && axil_bready) begin
      write_resp[w] = axil_bresp;
      write_done_edge[w] = cycle + 1;
      write_active = 1'b0;
      write_head++;
    end
    if (axil_arvalid && axil_arready) begin
      ar_done = 1'b1;
      read_edge[r] = cycle + 1;
    end
    if (read_active && ar_done && axil_rvalid && axil_rready) begin
      read_data[r] = axil_rdata;
      read_resp[r] = axil_rresp;
      read_active = 1'b0;
      read_head++;
    end
  endfunction

  // drive after the falling edge, sample a quarter period later

  always @(negedge clk) begin
    bit axi_phase;
    axi_phase = !aclk;
    drive_reset();
    drive_router();
    drive_fft();
    if (!rst_n)
      drop_axi();
    else if (axi_phase)
      drive_axi();
    #((period_ps / 4) * 1ps);
    sample_reset(axi_phase);
    sample_router();
    sample_fft();
    if (axi_phase)
      sample_axi();
    if (cycle > WATCHDOG_CYCLES)
      abort("watchdog: the run did not finish");
  end

  // Test program helpers. tick() returns just after the drive of a falling edge.

  task automatic tick();
    @(negedge clk);
    #1ps;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) tick();
  endtask

  task automatic post_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int aw_delay, int w_delay,
                            int b_delay, output int slot);
    slot = write_tail;
    write_addr[slot % QUEUE] = addr;
    write_data[slot % QUEUE] = data;
    write_strb[slot % QUEUE] = strb;
    write_aw_delay[slot % QUEUE] = aw_delay;
    write_w_delay[slot % QUEUE] = w_delay;
    write_b_delay[slot % QUEUE] = b_delay;
    write_edge[slot % QUEUE] = 0;
    write_tail++;
  endtask

  task automatic post_read(logic [11:0] addr, int ar_delay, int r_delay, output int slot);
    slot = read_tail;
    read_addr[slot % QUEUE] = addr;
    read_ar_delay[slot % QUEUE] = ar_delay;
    read_r_delay[slot % QUEUE] = r_delay;
    read_tail++;
  endtask

  task automatic wait_write(int slot);
    longint limit = cycle + 4000;
    while (write_head <= slot) begin
      tick();
      if (cycle > limit)
        abort($sformatf("AXI write to %h timed out", write_addr[slot % QUEUE]));
    end
  endtask

  task automatic wait_read(int slot);
    longint limit = cycle + 4000;
    while (read_head <= slot) begin
      tick();
      if (cycle > limit)
        abort($sformatf("AXI read of %h timed out", read_addr[slot % QUEUE]));
    end
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                           logic [1:0] resp = OKAY, int aw_delay = 0, int w_delay = 0, int b_delay = 0);
    int slot;
    post_write(addr, data, strb, aw_delay, w_delay, b_delay, slot);
    wait_write(slot);
    if (write_resp[slot % QUEUE] !== resp)
      fail($sformatf("write of %h to %h: response %0d, expected %0d", data, addr, write_resp[slot % QUEUE], resp));
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int ar_delay = 0, input int r_delay = 0);
    int slot;
    post_read(addr, ar_delay, r_delay, slot);
    wait_read(slot);
    data = read_data[slot % QUEUE];
    resp = read_resp[slot % QUEUE];
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                             logic [1:0] resp = OKAY, int ar_delay = 0, int r_delay = 0);
    logic [31:0] data;
    logic [1:0] got;
    axi_read(addr, data, got, ar_delay, r_delay);
    if (got !== resp || (data & mask) !== (expected & mask))
      fail($sformatf("read of %h: %h response %0d, expected %h response %0d (mask %h)", addr, data, got,
                     expected, resp, mask));
  endtask

  // expected counters, from the model's increments of each segment

  logic [31:0] expect_atoms = '0;
  logic [31:0] expect_drops = '0;
  logic [31:0] expect_steps = '0;
  logic [31:0] expect_overflows = '0;
  logic [31:0] expect_errors = '0;
  logic [2:0] expect_flags = '0;

  task automatic expect_clear(bit counters, bit flags);
    if (counters) begin
      expect_atoms = '0;
      expect_drops = '0;
      expect_steps = '0;
      expect_overflows = '0;
      expect_errors = '0;
    end
    if (flags)
      expect_flags = '0;
  endtask

  task automatic expect_segment(int s);
    expect_atoms += seg(s, SEG_ATOMS);
    expect_drops += seg(s, SEG_DROPS);
    expect_steps += seg(s, SEG_STEPS);
    expect_overflows += seg(s, SEG_OVERFLOWS);
    expect_errors += seg(s, SEG_ERRORS);
    expect_flags |= 3'(seg(s, SEG_FLAGS));
  endtask

  task automatic check_counters(string where);
    $display("[cycle %0d] %s: counters ATOMS %0d DROPS %0d STEPS %0d OVERFLOWS %0d ERRORS %0d FLAGS %h",
             cycle, where, expect_atoms, expect_drops, expect_steps, expect_overflows, expect_errors, expect_flags);
    expect_read(ATOMS, expect_atoms);
    expect_read(DROPS, expect_drops);
    expect_read(STEPS, expect_steps);
    expect_read(OVERFLOWS, expect_overflows);
    expect_read(ERRORS, expect_errors);
    expect_read(FLAGS, 32'(expect_flags));
  endtask

  // every register at its reset value, READY aside
  task automatic check_reset_values();
    expect_read(CTRL, 32'h0);
    expect_read(CMD, 32'h0);
    expect_read(STATUS, 32'h0, 32'hFFFF_FFFE);
    expect_read(FLAGS, 32'h0);
    expect_read(ORIGIN, 32'h0);
    expect_read(MESH, MESH_RESET);
    expect_read(ATOMS, 32'h0);
    expect_read(DROPS, 32'h0);
    expect_read(STEPS, 32'h0);
    expect_read(OVERFLOWS, 32'h0);
    expect_read(ERRORS, 32'h0);
  endtask

  // steps, segments and resets

  // offer beats up to first + count, skipping what a reset cut off
  task automatic offer(int first, int count, int gap_percent = 0);
    if (rtr_index < first)
      rtr_index = first;
    rtr_stop = first + count;
    rtr_gap_percent = gap_percent;
  endtask

  task automatic wait_sent(string what);
    longint limit = cycle + 30000;
    int sent = rtr_index;
    while (rtr_index < rtr_stop) begin
      tick();
      if (rtr_index != sent) begin
        sent = rtr_index;
        limit = cycle + 30000;
      end
      if (cycle > limit)
        abort($sformatf("%s: the router link stopped after beat %0d of %0d", what, rtr_index, rtr_stop));
    end
  endtask

  task automatic wait_drained(int steps, string what);
    longint limit = cycle + 30000;
    while (fft_word < steps * NODE_WORDS) begin
      tick();
      if (cycle > limit)
        abort($sformatf("%s: FFT link stopped at word %0d of %0d", what, fft_word, steps * NODE_WORDS));
    end
    $display("[cycle %0d] %s: step %0d drained", cycle, what, steps - 1);
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    logic [1:0] resp;
    longint limit = cycle + 1000;
    do begin
      axi_read(STATUS, data, resp);
      if (cycle > limit)
        abort("STATUS.READY did not rise after reset");
    end while (!data[0]);
  endtask

  // Program the node, then wait four cycles after the last write's aclk edge,
  // the time that a new ORIGIN or MESH may take to reach the filter.
  task automatic program_node(int s);
    int slot;
    axi_write(ORIGIN, seg(s, SEG_ORIGIN));
    post_write(MESH, seg(s, SEG_MESH), 4'hF, 0, 0, 0, slot);
    wait_write(slot);
    if (write_resp[slot % QUEUE] !== OKAY)
      fail($sformatf("write to MESH: response %0d", write_resp[slot % QUEUE]));
    while (cycle < write_edge[slot % QUEUE] + 4)
      tick();
  endtask

  // the read posted for the first cycle after a reset
  task automatic expect_posted_read(int slot, logic [31:0] expected, logic [31:0] mask, string what);
    wait_read(slot);
    if (read_resp[slot % QUEUE] !== OKAY || (read_data[slot % QUEUE] & mask) !== (expected & mask))
      fail($sformatf("%s: read %h response %0d, expected %h (mask %h)", what, read_data[slot % QUEUE],
                     read_resp[slot % QUEUE], expected, mask));
  endtask

  // set CTRL.ENABLE, then check that the beat waiting since reset was not taken before it
  task automatic enable_link(int slot = -1);
    longint enable_edge;
    if (slot < 0)
      post_write(CTRL, 32'h1, 4'hF, 0, 0, 0, slot);
    wait_write(slot);
    enable_edge = write_edge[slot % QUEUE];
    wait_ready();
    while (first_accept_cycle < 0 && rtr_index < rtr_stop)
      tick();
    if (first_accept_cycle >= 0 && first_accept_cycle <= enable_edge)
      fail($sformatf("router beat accepted at edge %0d, before CTRL.ENABLE was written at edge %0d",
                     first_accept_cycle, enable_edge));
    $display("[cycle %0d] link enabled at edge %0d after the reset to edge %0d, first beat at edge %0d (L + %0d)",
             cycle, enable_edge, reset_last_edge, first_accept_cycle, first_accept_cycle - reset_last_edge);
  endtask

  // Post the first accesses of a run before the initial reset ends, so that they
  // and the first router beat are offered in the first cycle with rst_n high.
  task automatic start_run(int beats_to_offer);
    int status_slot;
    int slot;
    post_read(STATUS, 0, 0, status_slot);
    post_write(ORIGIN, seg(0, SEG_ORIGIN), 4'hF, 0, 0, 0, slot);
    post_write(MESH, seg(0, SEG_MESH), 4'hF, 0, 0, 0, slot);
    post_write(CTRL, 32'h1, 4'hF, 0, 0, 0, slot);
    offer(0, beats_to_offer);
    while (cycle < rst_until)
      tick();
    expect_posted_read(status_slot, 32'h0, 32'hFFFF_FFFF, "first STATUS read after reset, during the clear");
    enable_link(slot);
  endtask

  // Drive rst_n low for length edges, the first of them an aclk edge or not.
  // The last edge of the reset is always followed by an aclk edge, so that AXI
  // transfers posted before it are offered in the first cycle with rst_n high.
  // Returns while rst_n is low.
  task automatic reset_begin(int length, bit low_on_aclk_edge);
    longint start;
    tick();
    start = cycle + 2;
    if (start[0] != low_on_aclk_edge)
      start++;
    rst_from = start;
    rst_until = start + length;
    if (!rst_until[0])
      rst_until++;
    while (cycle + 1 < start)
      tick();
    rtr_stop = rtr_index;
    first_accept_cycle = -1;
    $display("[cycle %0d] rst_n low for edges %0d to %0d", cycle, rst_from, rst_until - 1);
  endtask

  task automatic reset_end();
    while (cycle < rst_until)
      tick();
    expect_clear(1'b1, 1'b1);
  endtask

  task automatic run_segment(int s, int gap_percent, string what);
    $display("[cycle %0d] %s: segment %0d, %0d beats", cycle, what, s, seg(s, SEG_COUNT));
    offer(seg(s, SEG_FIRST), seg(s, SEG_COUNT), gap_percent);
    wait_sent(what);
    if (seg(s, SEG_MARKERS) == 0)
      wait_cycles(SETTLE_CYCLES);
    else
      wait_drained(markers_accepted, what);
    wait_cycles(32);
    expect_segment(s);
    check_counters(what);
  endtask

  // Sustained import rate of the workload run at 8 lanes, in atoms per 1000 cycles
  int min_rate = 350;

  function automatic int atoms_per_kcycle();
    if (last_atom_cycle <= first_atom_cycle)
      return 0;
    return int'(longint'(atoms_accepted) * 1000 / (last_atom_cycle - first_atom_cycle + 1));
  endfunction

  // runs

  // sustained import rate with valid held high
  task automatic run_rate(string figure);
    start_run(seg(0, SEG_COUNT));
    run_segment(0, 0, test);
    $display("[cycle %0d] %0d atoms accepted in %0d cycles", cycle, atoms_accepted,
             last_atom_cycle - first_atom_cycle + 1);
    $display("FIGURE %s %0d", figure, atoms_per_kcycle());
    if (figure == "atoms_per_kcycle") begin
      $display("FIGURE window_start_ns %0d", longint'(first_atom_time));
      $display("FIGURE window_end_ns %0d", longint'(last_atom_time));

      // Hold the sustained rate to the specification's floor
      void'($value$plusargs("min_rate=%d", min_rate));
      if (atoms_per_kcycle() < min_rate)
        fail($sformatf("sustained rate %0d atoms/kcycle is below %0d", atoms_per_kcycle(), min_rate));
    end
  endtask

  task automatic run_mix();
    start_run(seg(0, SEG_COUNT));
    run_segment(0, 0, "mix");
  endtask

  task automatic run_wrap();
    start_run(seg(0, SEG_COUNT));
    for (int s = 0; s < info[0]; s++) begin
      if (s > 0)
        program_node(s);
      run_segment(s, 0, "wrap");
    end
  endtask

  task automatic run_steps();
    int total = info[2];
    $display("steps: %0d beats back to back", total);
    start_run(total);
    wait_sent("steps");
    wait_drained(info[1], "steps");
    wait_cycles(32);
    for (int s = 0; s < info[0]; s++)
      expect_segment(s);
    check_counters("steps");
  endtask

  // stalls of 1, 2, 7 and 20 cycles in the first drain, random ready in the second
  task automatic run_backpressure();
    int lengths [4] = '{1, 2, 7, 20};
    int fixed [5] = '{0, 511, 512, 2048, 4095};
    int positions [32];
    int count = 0;
    foreach (fixed[k])
      positions[count++] = fixed[k];
    for (int k = 0; k < 16; k++)
      positions[count++] = 1 + random_below(NODE_WORDS - 2);
    for (int i = 1; i < count; i++)
      for (int j = i; j > 0 && positions[j - 1] > positions[j]; j--) begin
        int swap = positions[j];
        positions[j] = positions[j - 1];
        positions[j - 1] = swap;
      end
    for (int k = 0; k < count; k++) begin
      stall_position[k] = positions[k];
      stall_length[k] = lengths[k % 4];
    end
    stall_count = count;
    stall_next = 0;
    fft_random_from = NODE_WORDS;
    fft_random_percent = 50;
    $display("backpressure: %0d stalls in step 0, random ready in step 1", count);
    rtr_gap_percent = 30;
    start_run(info[2]);
    offer(0, info[2], 30);
    wait_sent("backpressure");
    wait_drained(2, "backpressure");
    $display("[cycle %0d] backpressure: a word waited on fft_ready in %0d cycles", cycle, fft_held_cycles);
    if (fft_held_cycles < 200)
      fail("fft_ready held back too few words to test the drain");
    wait_cycles(32);
    expect_segment(0);
    expect_segment(1);
    check_counters("backpressure");
  endtask

  // counters checked after every atom that overflows a point
  task automatic run_overflow();
    start_run(seg(0, SEG_COUNT));
    for (int s = 0; s < info[0]; s++)
      run_segment(s, 0, "overflow");
    axi_write(CMD, 32'h2);
    expect_clear(1'b0, 1'b1);
    check_counters("overflow, flags cleared");
    axi_write(CMD, 32'h1);
    expect_clear(1'b1, 1'b0);
    check_counters("overflow, counters cleared");
  endtask

  // mid-step reset, reset during a drain by a one-cycle pulse, and a clean step after each
  task automatic run_reset();
    int slot;
    int s;
    int first_step_word;
    start_run(seg(0, SEG_COUNT));
    run_segment(0, 0, "reset");

    // reset while the atoms of segment 1 stream in, with AXI transfers open
    s = 1;
    $display("[cycle %0d] reset: segment 1, reset after %0d beats", cycle, seg(s, SEG_PARAM));
    offer(seg(s, SEG_FIRST), seg(s, SEG_COUNT));
    while (rtr_index < seg(s, SEG_FIRST) + seg(s, SEG_PARAM))
      tick();
    post_read(ATOMS, 0, 40, slot);
    post_write(ORIGIN, 32'h0011_2233, 4'hF, 0, 60, 0, slot);
    wait_cycles(6);
    reset_begin(8, 1'b1);
    post_read(CTRL, 0, 0, slot);
    offer(seg(2, SEG_FIRST), seg(2, SEG_COUNT));
    reset_end();
    expect_posted_read(slot, 32'h0, 32'hFFFF_FFFF, "CTRL in the first cycle after reset");
    check_reset_values();
    enable_link();
    run_segment(2, 0, "reset");

    // one-cycle pulse at an edge without an aclk edge, in the middle of a drain
    s = 3;
    program_node(s);
    axi_write(CTRL, 32'h1);
    axi_write(CMD, 32'h1);
    axi_write(CMD, 32'h2);
    axi_write(CMD, 32'h3);
    expect_clear(1'b1, 1'b1);
    check_counters("reset, after three commands");
    first_step_word = markers_accepted * NODE_WORDS;
    offer(seg(s, SEG_FIRST), seg(s, SEG_COUNT));
    while (fft_word < first_step_word + seg(s, SEG_PARAM))
      tick();
    reset_begin(1, 1'b0);
    post_read(CTRL, 0, 0, slot);
    offer(seg(4, SEG_FIRST), seg(4, SEG_COUNT));
    reset_end();
    expect_posted_read(slot, 32'h0, 32'hFFFF_FFFF, "CTRL in the first cycle after the pulse");
    check_reset_values();
    enable_link();
    run_segment(4, 0, "reset");
    if (lost_steps != 1)
      fail($sformatf("%0d steps lost to resets, expected 1", lost_steps));
  endtask

  // read STATUS while the FFT link holds the given word of the step
  task automatic expect_status_held(int word, logic [31:0] expected);
    int step_word = (markers_accepted - 1) * NODE_WORDS + word;
    longint limit = cycle + 30000;
    while (!(stall_left > 0 && fft_word == step_word)) begin
      tick();
      if (cycle > limit)
        abort($sformatf("no stall at FFT word %0d", word));
    end
    wait_cycles(4);
    expect_read(STATUS, expected);
    if (fft_word != step_word)
      fail($sformatf("FFT word %0d moved before STATUS was read in its stall", word));
  endtask

  // read every register while segment s streams in, counters started from 0
  task automatic check_during_step(int s);
    logic [31:0] data;
    logic [1:0] resp;
    logic [11:0] counters [5] = '{ATOMS, DROPS, STEPS, OVERFLOWS, ERRORS};
    int fields [5] = '{SEG_ATOMS, SEG_DROPS, SEG_STEPS, SEG_OVERFLOWS, SEG_ERRORS};
    expect_read(CTRL, 32'h1);
    expect_read(CMD, 32'h0);
    expect_read(ORIGIN, seg(s, SEG_ORIGIN), 32'hFFFF_FFFF, OKAY, 1, 0);
    expect_read(MESH, seg(s, SEG_MESH), 32'hFFFF_FFFF, OKAY, 0, 2);
    axi_read(STATUS, data, resp);
    if (resp !== OKAY || data[31:2] !== 0 || data[0] !== 1'b1 || (markers_accepted == 0 && data[1] !== 1'b0))
      fail($sformatf("STATUS read %h during the step", data));
    axi_read(FLAGS, data, resp);
    if (resp !== OKAY || (data & ~seg(s, SEG_FLAGS)) !== 0)
      fail($sformatf("FLAGS read %h during the step, the step sets only %h", data, seg(s, SEG_FLAGS)));
    foreach (counters[k]) begin
      axi_read(counters[k], data, resp);
      if (resp !== OKAY || data > seg(s, fields[k]))
        fail($sformatf("counter %h read %0d during the step, at most %0d", counters[k], data, seg(s, fields[k])));
      if (counters[k] == STEPS && markers_accepted == 0 && data !== 0)
        fail($sformatf("STEPS read %0d before the marker", data));
    end
  endtask

  // register traffic in every phase of a step
  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] origin;
    int slot;
    int read_slot;
    longint edge_written;
    int beats_after_clear;
    logic [31:0] sum;
    logic [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h034, 12'h038, 12'h040, 12'h100, 12'h800, 12'hFFC,
                                   12'h001, 12'h016};
    logic [11:0] read_only [7] = '{STATUS, FLAGS, ATOMS, DROPS, STEPS, OVERFLOWS, ERRORS};

    // every register at reset, then programmed in each channel order
    expect_read(CTRL, 32'h0);
    check_reset_values();
    foreach (unmapped[k])
      expect_read(unmapped[k], 32'h0, 32'hFFFF_FFFF, SLVERR);
    origin = seg(0, SEG_ORIGIN);
    axi_write(ORIGIN, origin, 4'hF, OKAY, 0, 3, 0);
    axi_write(MESH, seg(0, SEG_MESH), 4'hF, OKAY, 3, 0, 2);
    expect_read(ORIGIN, origin);
    expect_read(MESH, seg(0, SEG_MESH));

    // byte strobes, unnamed bits, writes outside the map and to read-only registers
    axi_write(ORIGIN, 32'hFFAB_CDEF, 4'hA);
    expect_read(ORIGIN, {8'h00, origin[23:16], 8'hCD, origin[7:0]});
    axi_write(ORIGIN, 32'hEE12_3456, 4'h5);
    expect_read(ORIGIN, {8'h00, 8'h12, 8'hCD, 8'h56});
    axi_write(MESH, 32'h0000_0000, 4'h0);
    expect_read(MESH, seg(0, SEG_MESH));
    axi_write(MESH, 32'hFFFF_FFFF, 4'h8);
    expect_read(MESH, seg(0, SEG_MESH));
    axi_write(CTRL, 32'h1, 4'h0);
    expect_read(CTRL, 32'h0);
    axi_write(CTRL, 32'hFFFF_FFFE);
    expect_read(CTRL, 32'h0);
    foreach (unmapped[k])
      axi_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, SLVERR);
    axi_write(12'h012, 32'h0000_0000, 4'hF, SLVERR);
    expect_read(ORIGIN, {8'h00, 8'h12, 8'hCD, 8'h56});
    foreach (read_only[k])
      axi_write(read_only[k], 32'hFFFF_FFFF);
    expect_read(STATUS, 32'h0, 32'hFFFF_FFFE);
    check_counters("axi, after writes to read-only registers at reset");
    axi_write(ORIGIN, origin, 4'hF, OKAY, 2, 0, 0);
    axi_write(CTRL, 32'hFFFF_FFFF, 4'h1, OKAY, 0, 0, 3);
    expect_read(CTRL, 32'h1);
    wait_ready();

    // step 0 under register traffic, its drain stalled at the first, a middle and the last word
    $display("[cycle %0d] axi: segment 0 under register traffic", cycle);
    offer(seg(0, SEG_FIRST), seg(0, SEG_COUNT));
    stall_position = '{0: 0, 1: 600, 2: NODE_WORDS - 1, default: 0};
    stall_length = '{0: 100, 1: 150, 2: 100, default: 0};
    stall_count = 3;
    stall_next = 0;
    while (rtr_index < seg(0, SEG_FIRST) + 100)
      tick();
    for (int k = 0; k < 2; k++) begin
      check_during_step(0);
      axi_write(MESH, 32'h0, 4'h0, OKAY, 1, 0, 1);
      axi_write(ORIGIN, origin, 4'hF, OKAY, 0, 2, 0);
      axi_write(STATUS, 32'h0);
      axi_write(CMD, 32'h0);
      axi_write(12'h044, 32'h1, 4'hF, SLVERR);
      expect_read(12'h03C, 32'h0, 32'hFFFF_FFFF, SLVERR);
    end

    // clear CTRL.ENABLE mid-step, with beats accepted at most three edges after the write
    post_write(CTRL, 32'h0, 4'hF, 0, 0, 0, slot);
    while (write_edge[slot % QUEUE] == 0 && write_head <= slot)
      tick();
    edge_written = write_edge[slot % QUEUE];
    disable_edge = edge_written;
    disable_until = 64'h4000_0000_0000_0000;
    wait_write(slot);
    wait_cycles(60);
    expect_read(CTRL, 32'h0);
    disable_until = cycle;
    if (rtr_index >= rtr_stop)
      fail("the segment ended while CTRL.ENABLE was clear, so the hold was not tested");
    axi_write(CTRL, 32'h1);
    $display("[cycle %0d] axi: link held by CTRL.ENABLE from edge %0d at beat %0d of %0d, %0d beats after the write",
             cycle, edge_written, rtr_index, rtr_stop, beats_after_disable);
    wait_sent("axi");

    // STATUS.DRAINING from the move of the first word to the move of the last
    expect_status_held(0, 32'h1);
    expect_status_held(600, 32'h3);
    expect_status_held(NODE_WORDS - 1, 32'h3);
    wait_drained(1, "axi");
    wait_cycles(32);
    expect_read(STATUS, 32'h1);
    expect_segment(0);
    check_counters("axi, after step 0");
    foreach (read_only[k])
      axi_write(read_only[k], 32'h0);
    axi_write(CMD, 32'h0);
    check_counters("axi, after writes to read-only registers");

    // CMD without byte 0 strobed, and with only unnamed bits set
    axi_write(CMD, 32'h3, 4'hE);
    axi_write(CMD, 32'hFFFF_FFFC);
    check_counters("axi, CMD writes that must not act");

    // each command alone
    axi_write(CMD, 32'h1);
    expect_clear(1'b1, 1'b0);
    check_counters("axi, CLEAR_COUNTERS");
    axi_write(CMD, 32'h2);
    expect_clear(1'b0, 1'b1);
    check_counters("axi, CLEAR_FLAGS");

    // CLEAR_COUNTERS while misses count every cycle
    $display("[cycle %0d] axi: segment 1, counters cleared while they count", cycle);
    offer(seg(1, SEG_FIRST), seg(1, SEG_COUNT));
    while (rtr_index < seg(1, SEG_FIRST) + 100)
      tick();
    post_write(CMD, 32'h1, 4'hF, 0, 0, 0, slot);
    wait_write(slot);
    beats_after_clear = seg(1, SEG_FIRST) + seg(1, SEG_COUNT) - rtr_index - 4;
    wait_sent("axi");
    wait_cycles(200);
    sum = 0;
    axi_read(ATOMS, data, resp);
    sum += data;
    axi_read(DROPS, data, resp);
    sum += data;
    axi_read(ERRORS, data, resp);
    sum += data;
    if (sum + 32 > seg(1, SEG_ATOMS) + seg(1, SEG_DROPS) + seg(1, SEG_ERRORS) || sum < beats_after_clear)
      fail($sformatf("%0d beats counted after CLEAR_COUNTERS, expected %0d to %0d", sum, beats_after_clear,
                     seg(1, SEG_ATOMS) + seg(1, SEG_DROPS) + seg(1, SEG_ERRORS)));

    // both commands at once, then a read and a write of ORIGIN in one cycle
    axi_write(CMD, 32'h3);
    expect_clear(1'b1, 1'b1);
    check_counters("axi, both commands");
    post_write(ORIGIN, 32'h0055_6677, 4'hF, 0, 0, 0, slot);
    post_read(ORIGIN, 0, 0, read_slot);
    wait_write(slot);
    wait_read(read_slot);
    data = read_data[read_slot % QUEUE];
    if (read_edge[read_slot % QUEUE] == write_edge[slot % QUEUE] && data !== origin)
      fail($sformatf("read of ORIGIN in the cycle of its write returned %h, not the old %h", data, origin));
    if (read_edge[read_slot % QUEUE] > write_done_edge[slot % QUEUE] && data !== 32'h55_6677)
      fail($sformatf("read of ORIGIN after its write returned %h", data));
    $display("[cycle %0d] axi: read accepted at edge %0d, write at edge %0d", cycle,
             read_edge[read_slot % QUEUE], write_edge[slot % QUEUE]);
    expect_read(ORIGIN, 32'h55_6677);
    axi_write(ORIGIN, origin);
    axi_write(CTRL, 32'h1);
    axi_write(MESH, seg(2, SEG_MESH));
    check_counters("axi, no command acts again");
    run_segment(2, 0, "axi");
  endtask

  // Writes at 0x005 to 0x007 are unaligned and get SLVERR. Byte 0 is strobed
  // and the data holds both command bits, so CMD must still not act.
  task automatic run_unaligned();
    logic [11:0] unaligned [3] = '{12'h005, 12'h006, 12'h007};
    start_run(seg(0, SEG_COUNT));
    run_segment(0, 0, "unaligned");
    if (expect_atoms == 0 || expect_errors == 0 || expect_flags == 0)
      abort("the first segment leaves no counter or flag for a command to clear");

    // write each unaligned address with both commands in its data
    foreach (unaligned[k]) begin
      $display("[cycle %0d] unaligned: CMD bits written at %h", cycle, unaligned[k]);
      axi_write(unaligned[k], 32'h3, 4'h1, SLVERR);
      if (aw_edge != w_edge)
        fail($sformatf("write to %h: address at edge %0d and data at edge %0d, expected one edge", unaligned[k],
                       aw_edge, w_edge));
      wait_cycles(12);
      check_counters($sformatf("unaligned, after the write to %h", unaligned[k]));
      expect_read(CTRL, 32'h1);
      expect_read(ORIGIN, seg(0, SEG_ORIGIN));
      expect_read(MESH, seg(0, SEG_MESH));
    end

    // check that the same write at the CMD address clears both
    $display("[cycle %0d] unaligned: CMD bits written at %h", cycle, CMD);
    axi_write(CMD, 32'h3, 4'h1);
    wait_cycles(12);
    expect_clear(1'b1, 1'b1);
    check_counters("unaligned, after the write to CMD");

    // drain the atom's step
    run_segment(1, 0, "unaligned");
  endtask

  // drain rate of an empty step with fft_ready held at 1
  localparam int MAX_TILE_GAP = 14;

  task automatic run_drain();
    longint span;
    longint gap;
    start_run(seg(0, SEG_COUNT));
    run_segment(0, 0, "drain");
    for (int t = 0; t < 8; t++) begin
      span = fft_edge[512 * t + 511] - fft_edge[512 * t] + 1;
      gap = t < 7 ? fft_edge[512 * t + 512] - fft_edge[512 * t + 511] - 1 : 0;
      if (t < 7)
        $display("[cycle %0d] drain: tile %0d from edge %0d over %0d cycles, %0d idle cycles after it", cycle, t,
                 fft_edge[512 * t], span, gap);
      else
        $display("[cycle %0d] drain: tile %0d from edge %0d over %0d cycles", cycle, t, fft_edge[512 * t], span);

      // hold each tile to one word a cycle and each gap to the specification's limit
      if (span != 512)
        fail($sformatf("tile %0d sent its 512 words over %0d cycles with fft_ready at 1, expected 512", t, span));
      if (t < 7 && gap > MAX_TILE_GAP)
        fail($sformatf("%0d idle cycles between tiles %0d and %0d with fft_ready at 1, at most %0d", gap, t, t + 1,
                       MAX_TILE_GAP));
    end
    $display("FIGURE drain_cycles %0d", fft_edge[NODE_WORDS - 1] - fft_edge[0] + 1);
  endtask

  // Import rate with every stencil inside one tile and the tiles in turn, so
  // that the B-spline unit's one atom per two cycles sets it
  localparam int RATE_FROM = 100;
  localparam int RATE_TO = 500;

  task automatic run_interleaved();
    longint span;
    start_run(seg(0, SEG_COUNT));
    run_segment(0, 0, "interleaved");
    if (atoms_accepted < RATE_TO)
      abort($sformatf("%0d atoms accepted, fewer than the %0d of the window", atoms_accepted, RATE_TO));
    span = atom_edge[RATE_TO - 1] - atom_edge[RATE_FROM - 1];
    $display("[cycle %0d] interleaved: atoms %0d to %0d accepted at edges %0d to %0d, %0d cycles", cycle,
             RATE_FROM, RATE_TO, atom_edge[RATE_FROM - 1], atom_edge[RATE_TO - 1], span);
    $display("[cycle %0d] interleaved: %0d atoms accepted in %0d cycles", cycle, atoms_accepted,
             last_atom_cycle - first_atom_cycle + 1);
    $display("FIGURE interleaved_atoms_per_kcycle %0d", longint'(RATE_TO - RATE_FROM) * 1000 / span);
    if (span != 2 * (RATE_TO - RATE_FROM))
      fail($sformatf("atoms %0d to %0d accepted over %0d cycles, expected %0d at one atom per two cycles",
                     RATE_FROM, RATE_TO, span, 2 * (RATE_TO - RATE_FROM)));
  endtask

  // main

  initial begin
    int seed;
    string path;
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5677;
    path = {"tests/cases/", test};
    $readmemh({path, ".beats.hex"}, beats);
    $readmemh({path, ".mesh.hex"}, words);
    $readmemh({path, ".info.hex"}, info);
    $display("cmu_tb: run %s, seed %0d, clk period %0d ps, %0d segments, %0d beats, %0d steps", test, seed,
             period_ps, info[0], info[2], info[1]);
    case (test)
      "workload": run_rate("atoms_per_kcycle");
      "sorted": run_rate("sorted_atoms_per_kcycle");
      "mix": run_mix();
      "backpressure": run_backpressure();
      "steps": run_steps();
      "reset": run_reset();
      "axi": run_axi();
      "overflow": run_overflow();
      "wrap": run_wrap();
      "unaligned": run_unaligned();
      "drain": run_drain();
      "interleaved": run_interleaved();
      default: abort($sformatf("no run named %s", test));
    endcase
    if (fft_word != info[1] * NODE_WORDS)
      fail($sformatf("FFT link ended at word %0d, expected %0d", fft_word, info[1] * NODE_WORDS));
    wait_cycles(16);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("[cycle %0d] %s: %0d steps compared, no errors", cycle, test, info[1] - lost_steps);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
    end
    $finish;
  end

endmodule
