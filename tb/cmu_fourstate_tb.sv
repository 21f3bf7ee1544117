// CMU four-state reset check

`timescale 1ns/1ps

module cmu_fourstate_tb;

  localparam int PERIOD_PS = 909;
  localparam int QUARTER_PS = PERIOD_PS / 4;
  localparam int NODE_WORDS = 4096;
  localparam int TIMEOUT_CYCLES = 2000;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] LAST_REGISTER = 12'h030;

  // Every input is known from time 0 and only the design's state starts X.
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic rtr_valid = 1'b0;
  logic [127:0] rtr_data = '0;
  logic rtr_ready;
  logic fft_valid;
  logic [63:0] fft_data;
  logic fft_last;
  logic fft_ready = 1'b1;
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
    .clk          (clk),
    .aclk         (aclk),
    .rst_n        (rst_n),
    .rtr_valid    (rtr_valid),
    .rtr_data     (rtr_data),
    .rtr_ready    (rtr_ready),
    .fft_valid    (fft_valid),
    .fft_data     (fft_data),
    .fft_last     (fft_last),
    .fft_ready    (fft_ready),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // core and AXI clocks with aligned rising edges, aclk rising at odd edges
  longint cycle = 0;

  initial begin
    forever begin
      #((PERIOD_PS - PERIOD_PS / 2) * 1ps);
      clk = 1'b1;
      aclk = ~aclk;
      cycle = cycle + 1;
      #((PERIOD_PS / 2) * 1ps);
      clk = 1'b0;
    end
  end

  // output ports, with the valid that qualifies each data port
  localparam int PORTS = 13;
  localparam int CONTROL = -1;

  function automatic string port_name(int port);
    case (port)
      0: return "rtr_ready";
      1: return "fft_valid";
      2: return "fft_last";
      3: return "axil_awready";
      4: return "axil_wready";
      5: return "axil_bvalid";
      6: return "axil_bresp";
      7: return "axil_arready";
      8: return "axil_rvalid";
      9: return "axil_rresp";
      10: return "scan_out";
      11: return "fft_data";
      default: return "axil_rdata";
    endcase
  endfunction

  function automatic logic [63:0] port_value(int port);
    case (port)
      0: return 64'(rtr_ready);
      1: return 64'(fft_valid);
      2: return 64'(fft_last);
      3: return 64'(axil_awready);
      4: return 64'(axil_wready);
      5: return 64'(axil_bvalid);
      6: return 64'(axil_bresp);
      7: return 64'(axil_arready);
      8: return 64'(axil_rvalid);
      9: return 64'(axil_rresp);
      10: return 64'(scan_out);
      11: return fft_data;
      default: return 64'(axil_rdata);
    endcase
  endfunction

  function automatic int port_valid(int port);
    case (port)
      11: return 1;
      12: return 8;
      default: return CONTROL;
    endcase
  endfunction

  // Test bits by reduction, because Icarus gets $isunknown of a
  // concatenation wrong.
  function automatic bit unknown_bits(logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // per-port counts
  longint check_from = -1;
  bit reset_seen = 1'b0;
  int unknown_before [PORTS];
  int samples [PORTS];
  int unknown_samples [PORTS];
  int unknown_valid_low [PORTS];
  int valid_high [PORTS];
  longint first_unknown [PORTS];
  longint last_unknown [PORTS];
  longint first_valid_low [PORTS];
  longint last_valid_low [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      unknown_before[p] = 0;
      samples[p] = 0;
      unknown_samples[p] = 0;
      unknown_valid_low[p] = 0;
      valid_high[p] = 0;
      first_unknown[p] = -1;
      last_unknown[p] = -1;
      first_valid_low[p] = -1;
      last_valid_low[p] = -1;
    end
  end

  // Sample every output three quarters of a period after each rising edge.
  always @(negedge clk) begin
    #(QUARTER_PS * 1ps);
    for (int p = 0; p < PORTS; p++) begin
      logic unknown;
      logic valid;
      logic [63:0] qualifier;
      unknown = unknown_bits(port_value(p));
      if (!reset_seen) begin
        if (unknown)
          unknown_before[p]++;
      end else if (check_from >= 0 && cycle >= check_from) begin
        samples[p]++;
        qualifier = port_valid(p) == CONTROL ? 64'd1 : port_value(port_valid(p));
        valid = qualifier[0];
        if (port_valid(p) != CONTROL && valid === 1'b1)
          valid_high[p]++;
        if (unknown && port_valid(p) != CONTROL && valid !== 1'b1) begin
          unknown_valid_low[p]++;
          if (first_valid_low[p] < 0)
            first_valid_low[p] = cycle;
          last_valid_low[p] = cycle;
        end else if (unknown) begin
          unknown_samples[p]++;
          if (first_unknown[p] < 0)
            first_unknown[p] = cycle;
          last_unknown[p] = cycle;
          if (unknown_samples[p] <= 3)
            $display("[edge %0d] ERROR %s is %b", cycle, port_name(p), port_value(p));
        end
      end
    end
  end

  // wait for the falling edge ahead of the next aclk edge
  task automatic aclk_drive_point();
    do
      @(negedge clk);
    while (aclk !== 1'b0);
  endtask

  int errors = 0;

  task automatic fail(string what);
    errors++;
    $display("[edge %0d] ERROR %s", cycle, what);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    bit done;
    aclk_drive_point();
    axil_arvalid = 1'b1;
    axil_araddr = address;
    axil_rready = 1'b1;
    waited = 0;
    while (axil_arvalid && waited < TIMEOUT_CYCLES) begin
      #(QUARTER_PS * 1ps);
      done = axil_arready === 1'b1;
      aclk_drive_point();
      if (done)
        axil_arvalid = 1'b0;
      waited++;
    end
    do begin
      #(QUARTER_PS * 1ps);
      done = axil_rvalid === 1'b1;
      data = axil_rdata;
      response = axil_rresp;
      aclk_drive_point();
      waited++;
    end while (!done && waited < TIMEOUT_CYCLES);
    axil_rready = 1'b0;
    if (!done)
      fail($sformatf("read of %h timed out", address));
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited;
    bit address_done;
    bit data_done;
    bit done;
    logic [1:0] response;
    aclk_drive_point();
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_bready = 1'b1;
    waited = 0;
    while ((axil_awvalid || axil_wvalid) && waited < TIMEOUT_CYCLES) begin
      #(QUARTER_PS * 1ps);
      address_done = axil_awvalid && axil_awready === 1'b1;
      data_done = axil_wvalid && axil_wready === 1'b1;
      aclk_drive_point();
      if (address_done)
        axil_awvalid = 1'b0;
      if (data_done)
        axil_wvalid = 1'b0;
      waited++;
    end
    do begin
      #(QUARTER_PS * 1ps);
      done = axil_bvalid === 1'b1;
      response = axil_bresp;
      aclk_drive_point();
      waited++;
    end while (!done && waited < TIMEOUT_CYCLES);
    axil_bready = 1'b0;
    if (!done)
      fail($sformatf("write of %h to %h timed out", data, address));
    else if (response !== 2'b00)
      fail($sformatf("write of %h to %h: response %b", data, address, response));
  endtask

  // count the FFT words of the drain
  int words = 0;
  int nonzero_words = 0;
  int last_word = 0;

  always @(negedge clk) begin
    #(QUARTER_PS * 1ps);
    if (check_from >= 0 && fft_valid === 1'b1 && fft_ready === 1'b1) begin
      words++;
      if (fft_data !== '0)
        nonzero_words++;
      if (fft_last === 1'b1)
        last_word = words;
    end
  end

  int reset_cycles = 1;
  int reset_edge = 5;
  longint reset_high;

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    int waited;

    if ($value$plusargs("reset_cycles=%d", reset_cycles))
      ;
    if ($value$plusargs("reset_edge=%d", reset_edge))
      ;
    if (reset_edge % 2)
      $display("four-state run: rst_n low for %0d edge(s) from edge %0d, an aclk edge", reset_cycles, reset_edge);
    else
      $display("four-state run: rst_n low for %0d edge(s) from edge %0d, not an aclk edge", reset_cycles,
               reset_edge);

    // apply the reset
    while (cycle < reset_edge - 1)
      @(negedge clk);
    rst_n = 1'b0;
    reset_seen = 1'b1;
    while (cycle < reset_edge + reset_cycles - 1)
      @(negedge clk);
    rst_n = 1'b1;
    reset_high = reset_edge + reset_cycles;

    // Check from H + 4, with H the first edge with rst_n high. The shared
    // logic stays in reset up to H + 5 (L + 6), so every output must be
    // known while it is still in reset.
    check_from = reset_high + 4;
    $display("[edge %0d] rst_n high, checking every output from edge %0d", reset_high, check_from);

    // read every register once, then wait for STATUS.READY
    while (cycle < check_from)
      @(negedge clk);
    $display("[edge %0d] reading every register", cycle);
    for (logic [11:0] address = CTRL; address <= LAST_REGISTER; address += 12'h4) begin
      axi_read(address, data, response);
      $display("[edge %0d]   %h: %h response %b", cycle, address, data, response);
      if (unknown_bits({30'd0, response, data}))
        fail($sformatf("register %h reads %h response %b", address, data, response));
    end

    waited = 0;
    do begin
      axi_read(STATUS, data, response);
      waited++;
    end while (data[0] !== 1'b1 && waited < 200);
    if (data[0] !== 1'b1)
      fail("STATUS.READY never rose");
    $display("[edge %0d] STATUS.READY is 1", cycle);

    // enable the router link and send one end-of-step marker
    axi_write(CTRL, 32'h1);
    @(negedge clk);
    rtr_valid = 1'b1;
    rtr_data = {16'h0001, 112'd0};
    #(QUARTER_PS * 1ps);
    waited = 0;
    while (rtr_ready !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      #(QUARTER_PS * 1ps);
      waited++;
    end
    @(negedge clk);
    rtr_valid = 1'b0;
    rtr_data = '0;
    if (waited >= TIMEOUT_CYCLES)
      fail("the marker was never accepted");
    $display("[edge %0d] marker accepted, draining", cycle);

    // drain the empty step and settle
    waited = 0;
    while (last_word == 0 && waited < 3 * NODE_WORDS) begin
      @(negedge clk);
      waited++;
    end
    repeat (20)
      @(negedge clk);
    $display("[edge %0d] drain: %0d words, fft_last on word %0d, %0d nonzero", cycle, words, last_word,
             nonzero_words);
    if (words != NODE_WORDS || last_word != NODE_WORDS || nonzero_words != 0)
      fail($sformatf("the empty step drained %0d words, last on %0d, %0d nonzero (expected %0d of zero)",
                     words, last_word, nonzero_words, NODE_WORDS));

    // report every port
    $display("");
    $display("%-13s %-24s %8s %8s %8s %10s  %s", "port", "kind", "X before", "samples", "X", "X, valid 0",
             "result");
    for (int p = 0; p < PORTS; p++) begin
      bit passed;
      string kind;
      string valid_low;
      string note;
      passed = unknown_samples[p] == 0 && samples[p] > 0;
      kind = "control";
      valid_low = "-";
      if (port_valid(p) != CONTROL) begin
        kind = $sformatf("data, valid %s", port_name(port_valid(p)));
        valid_low = $sformatf("%0d", unknown_valid_low[p]);
        if (valid_high[p] == 0) begin
          passed = 1'b0;
          fail($sformatf("%s was never sampled with its valid high", port_name(p)));
        end
      end
      note = "";
      if (unknown_valid_low[p] > 0)
        note = $sformatf(" (X with valid 0 at edges %0d to %0d)", first_valid_low[p], last_valid_low[p]);
      if (unknown_samples[p] > 0) begin
        errors++;
        note = $sformatf(" (X at edges %0d to %0d)", first_unknown[p], last_unknown[p]);
      end
      $display("%-13s %-24s %8d %8d %8d %10s  %s%s", port_name(p), kind, unknown_before[p], samples[p],
               unknown_samples[p], valid_low, passed ? "PASS" : "FAIL", note);
    end
    $display("");

    if (errors) begin
      $display("FOURSTATE FAIL (%0d errors)", errors);
      $fatal(1, "unknown outputs after reset");
    end
    $display("FOURSTATE PASS");
    $finish;
  end

  // Stop a run that hangs.
  initial begin
    #(20000 * PERIOD_PS * 1ps);
    $display("FOURSTATE FAIL (watchdog at edge %0d)", cycle);
    $fatal(1, "watchdog");
  end

endmodule
