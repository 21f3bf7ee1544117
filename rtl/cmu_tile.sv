// CMU tile partition

module cmu_tile
  import cmu_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   dsp_valid,
  input  logic [DSP_WIDTH-1:0]   dsp_data,
  output logic                   dsp_credit,
  output logic                   drn_valid,
  output logic [63:0]            drn_data,
  output logic                   drn_last,
  input  logic                   drn_credit,
  input  logic [2:0]             ctl_tile_id,
  output logic                   sts_ready,
  output logic                   sts_overflow,
  input  logic                   scan_en,
  input  logic                   test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TILE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_CHAINS-1:0] scan_out
);

  localparam int WORD_WIDTH = 2 * POINT_WIDTH;
  localparam int PENDING_BITS = 16;

  // input registers
  logic                 reset_n;
  logic                 dsp_valid_q;
  logic [DSP_WIDTH-1:0] dsp_data_q;
  logic                 drn_credit_q;
  logic [2:0]           tile_id;

  logic                 tile_clk;
  logic                 tile_gate_enable;

  logic                 head_valid;
  logic [DSP_WIDTH-1:0] head_data;
  logic                 pop;
  logic                 pop_enable;
  logic                 lanes_busy;
  logic                 marker_at_grant;

  logic [LANES-1:0][BANKS-1:0]            lane_bank;
  logic [LANES-1:0][5:0]                  lane_address;
  logic [LANES-1:0]                       lane_half;
  logic [LANES-1:0][LANE_VALUE_WIDTH-1:0] lane_value;

  logic [BANKS-1:0]                       grant_valid;
  logic [BANKS-1:0][5:0]                  grant_address;
  logic [BANKS-1:0]                       grant_half;
  logic [BANKS-1:0][LANE_VALUE_WIDTH-1:0] grant_value;

  logic                 clear_done;
  logic [BANKS-1:0]     sequencer_valid;
  logic [5:0]           sequencer_address;
  logic                 sequencer_drain;
  logic                 drain_valid;
  logic                 drain_last;
  logic                 sequencer_busy;

  logic [BANKS-1:0][WORD_WIDTH-1:0] drain_word;
  logic [BANKS-1:0]                 bank_overflow;
  logic [WORD_WIDTH-1:0]            drain_data;

  logic [3:0]              overflow_count;
  logic [3:0]              overflow_count_q;
  logic [PENDING_BITS:0]   overflow_total;
  logic [PENDING_BITS-1:0] overflow_pending;

  // Register inputs at the pins. The valid and credit registers take no
  // reset, so that a transfer in the first cycle after rst_n rises is kept.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    dsp_valid_q <= dsp_valid;
    dsp_data_q <= dsp_data;
    drn_credit_q <= drn_credit;
    tile_id <= ctl_tile_id;
  end

  // Open the tile gate one cycle ahead of every edge that changes FIFO,
  // lane or sequencer state, and through reset so that the synchronous
  // reset reaches the gated flops. Input and output registers stay on clk.
  assign tile_gate_enable = ~reset_n | dsp_valid_q | pop | lanes_busy | sequencer_busy;

  cmu_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (tile_gate_enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (tile_clk)
  );

  cmu_tile_atom_fifo u_atom_fifo (
    .clk         (tile_clk),
    .rst_n       (reset_n),
    .write_valid (dsp_valid_q),
    .write_data  (dsp_data_q),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_data   (head_data)
  );

  cmu_tile_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk             (tile_clk),
    .rst_n           (reset_n),
    .tile_id         (tile_id),
    .atom_valid      (head_valid & pop_enable),
    .atom_data       (head_data),
    .pop             (pop),
    .lane_bank       (lane_bank),
    .lane_address    (lane_address),
    .lane_half       (lane_half),
    .lane_value      (lane_value),
    .marker_at_grant (marker_at_grant),
    .busy            (lanes_busy)
  );

  cmu_tile_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .lane_bank    (lane_bank),
    .lane_address (lane_address),
    .lane_half    (lane_half),
    .lane_value   (lane_value),
    .bank_valid   (grant_valid),
    .bank_address (grant_address),
    .bank_half    (grant_half),
    .bank_value   (grant_value)
  );

  // Check that no bank ever has two requests: the bank mapping gives every
  // lane of a group its own bank, and the sequencer runs only between steps.
  // The tile's reset comes through the spine's link stages, so after
  // power-up its registers run on the values they came up with until the
  // reset arrives. The check starts once the tile has been in reset; the
  // flag has no load in the netlist.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    logic [LANES:0] requests;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign requests[l] = lane_bank[l][b];
    end

    assign requests[LANES] = sequencer_valid[b];

    assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) $onehot0(requests))
      else $error("cmu_tile: bank %0d has two requests (%b)", b, requests);
  end

  cmu_tile_sequencer u_sequencer (
    .clk             (tile_clk),
    .rst_n           (reset_n),
    .drain_credit    (drn_credit_q),
    .marker_at_grant (marker_at_grant),
    .pop             (pop),
    .pop_marker      (head_data[DSP_MARKER]),
    .pop_enable      (pop_enable),
    .clear_done      (clear_done),
    .bank_valid      (sequencer_valid),
    .bank_address    (sequencer_address),
    .bank_drain      (sequencer_drain),
    .drain_valid     (drain_valid),
    .drain_last      (drain_last),
    .busy            (sequencer_busy)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cmu_tile_bank u_bank (
      .clk               (clk),
      .rst_n             (reset_n),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .lane_valid        (grant_valid[b]),
      .lane_address      (grant_address[b]),
      .lane_half         (grant_half[b]),
      .lane_value        (grant_value[b]),
      .sequencer_valid   (sequencer_valid[b]),
      .sequencer_address (sequencer_address),
      .sequencer_drain   (sequencer_drain),
      .drain_word        (drain_word[b]),
      .overflow          (bank_overflow[b])
    );
  end

  // merge the drain words, one bank at a time
  always_comb begin
    drain_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      drain_data = drain_data | drain_word[b];
    end
  end

  // Count overflows of several banks in one cycle and send one pulse for
  // each, so none is lost. The count is registered first to keep the
  // pending adder short, and the pending count saturates.
  always_comb begin
    overflow_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      overflow_count = overflow_count + 4'(bank_overflow[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow_count_q <= '0;
    end else begin
      overflow_count_q <= overflow_count;
    end
  end

  assign overflow_total = (PENDING_BITS + 1)'(overflow_pending) + (PENDING_BITS + 1)'(overflow_count_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow_pending <= '0;
    end else if (overflow_total[PENDING_BITS]) begin
      overflow_pending <= '1;
    end else if (overflow_total != '0) begin
      overflow_pending <= overflow_total[PENDING_BITS-1:0] - 1'b1;
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dsp_credit <= 1'b0;
      drn_valid <= 1'b0;
      drn_last <= 1'b0;
      sts_ready <= 1'b0;
      sts_overflow <= 1'b0;
    end else begin
      dsp_credit <= pop;
      drn_valid <= drain_valid;
      drn_last <= drain_last;
      sts_ready <= clear_done;
      sts_overflow <= overflow_total != '0;
    end
  end

  always_ff @(posedge clk) begin
    drn_data <= drain_data;
  end

  // scan chains are inserted after synthesis
  assign scan_out = '0;

endmodule
