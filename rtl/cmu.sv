// CMU top level

module cmu
  import cmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  aclk,
  input  logic                  rst_n,

  input  logic                  rtr_valid,
  input  logic [RTR_WIDTH-1:0]  rtr_data,
  output logic                  rtr_ready,

  output logic                  fft_valid,
  output logic [63:0]           fft_data,
  output logic                  fft_last,
  input  logic                  fft_ready,

  input  logic                  axil_awvalid,
  output logic                  axil_awready,
  input  logic [11:0]           axil_awaddr,
  input  logic                  axil_wvalid,
  output logic                  axil_wready,
  input  logic [31:0]           axil_wdata,
  input  logic [3:0]            axil_wstrb,
  output logic                  axil_bvalid,
  input  logic                  axil_bready,
  output logic [1:0]            axil_bresp,
  input  logic                  axil_arvalid,
  output logic                  axil_arready,
  input  logic [11:0]           axil_araddr,
  output logic                  axil_rvalid,
  input  logic                  axil_rready,
  output logic [31:0]           axil_rdata,
  output logic [1:0]            axil_rresp,

  input  logic                  scan_en,
  input  logic                  test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_CHAINS-1:0] scan_out
);

  // Spine register stages after the dispatcher register, for each group of
  // tiles along the channel. West of the inner corner the groups are tiles
  // 2 and 5, 1 and 4, 0 and 3; east of it tile 6, then tile 7.
  localparam int WEST_NEAR_STAGES = 0;
  localparam int WEST_MIDDLE_STAGES = 1;
  localparam int WEST_FAR_STAGES = 2;
  localparam int EAST_NEAR_STAGES = 1;
  localparam int EAST_FAR_STAGES = 2;

  localparam logic [2*TILES-1:0] TILE_STAGES = {
    2'(EAST_FAR_STAGES), 2'(EAST_NEAR_STAGES),
    2'(WEST_NEAR_STAGES), 2'(WEST_MIDDLE_STAGES), 2'(WEST_FAR_STAGES),
    2'(WEST_NEAR_STAGES), 2'(WEST_MIDDLE_STAGES), 2'(WEST_FAR_STAGES)
  };
  localparam logic [TILES-1:0] TILE_EAST = 8'b1100_0000;

  // first channel reset of each tile's link stages
  function automatic int link_reset(int tile);
    int first = 0;
    for (int t = 0; t < tile; t++) begin
      first += int'(TILE_STAGES[2*t +: 2]);
    end
    return first;
  endfunction

  // channel resets: the link stages, then the return stage, the drain
  // stages, the band stage and the output FIFO
  localparam int LINK_RESETS = link_reset(TILES);
  localparam int RETURN_RESET = LINK_RESETS;
  localparam int DRAIN_EAST_RESET = LINK_RESETS + 1;
  localparam int DRAIN_CORNER_RESET = LINK_RESETS + 2;
  localparam int DRAIN_WEST1_RESET = LINK_RESETS + 3;
  localparam int DRAIN_WEST2_RESET = LINK_RESETS + 4;
  localparam int DRAIN_BAND_RESET = LINK_RESETS + 5;
  localparam int OUTPUT_RESET = LINK_RESETS + 6;
  localparam int CHANNEL_RESETS = LINK_RESETS + 7;

  // Each credit loop holds at least as many credits as its round trip, from
  // a credit's issue to the first cycle at which it can be issued again,
  // carries at the loop's full rate (specification, Credit loops).
  // B-spline unit and dispatch queue: 13 cycles at one atom per two cycles.
  localparam int DISPATCH_DEPTH = 7;
  // Drain collector and output FIFO: up to 17 cycles, for tile 7, at one
  // word per cycle.
  localparam int OUTPUT_DEPTH = 17;

  // reset
  logic                 core_rst_n;
  logic                 rst_request_n;
  logic [TILES-1:0]     reset_tile_n;
  logic [CHANNEL_RESETS-1:0] channel_rst_n;

  // register file
  logic                 enable;
  logic [23:0]          origin;
  logic [23:0]          mesh;
  logic                 clear_counters_request;
  logic                 clear_flags_request;
  logic                 clear_counters;
  logic                 clear_flags;
  logic [2:0]           flags;
  logic [31:0]          atoms;
  logic [31:0]          drops;
  logic [31:0]          steps;
  logic [31:0]          overflows;
  logic [31:0]          errors;

  // import queue and filter
  logic                 beat_valid;
  logic                 beat_atom;
  logic                 beat_marker;
  logic [15:0]          beat_charge;
  logic [59:0]          beat_position;
  logic                 beat_pop;
  logic                 atom_valid;
  logic [35:0]          atom_fraction;
  logic [15:0]          atom_charge;
  logic [18:0]          atom_base;
  logic [TILES-1:0]     atom_mask;
  logic                 atom_marker;
  logic                 atom_pop;
  logic                 count_atom;
  logic                 count_drop;
  logic                 count_marker;
  logic                 count_error;
  logic                 range_error;
  logic                 bad_type;

  // B-spline unit and dispatcher
  logic                 word_valid;
  logic [DSP_WIDTH-1:0] word;
  logic [TILES-1:0]     word_mask;
  logic                 word_taken;
  logic [TILES-1:0]     dsp_valid;
  logic [DSP_WIDTH-1:0] dsp_data;
  logic                 tiles_ready;
  logic [TILES-1:0]     tile_overflow;

  // spine
  logic [DSP_WIDTH-1:0] west_data [WEST_FAR_STAGES + 1];
  logic [DSP_WIDTH-1:0] east_data [EAST_FAR_STAGES + 1];
  logic [TILES-1:0]     return_credit;
  logic [TILES-1:0]     return_ready;
  logic [TILES-1:0]     return_overflow;

  // drain
  logic [TILES-1:0]     drn_credit;
  logic                 east_valid;
  logic                 east_last;
  logic [63:0]          east_word;
  logic                 corner_valid;
  logic                 corner_last;
  logic [63:0]          corner_word;
  logic                 west1_valid;
  logic                 west1_last;
  logic [63:0]          west1_word;
  logic                 west2_valid;
  logic                 west2_last;
  logic [63:0]          west2_word;
  logic                 band_valid;
  logic                 band_last;
  logic [63:0]          band_word;
  logic                 space_return;
  logic                 last_arrived;
  logic                 collector_space_return;
  logic                 collector_last_arrived;
  logic                 draining;

  // tile pins
  logic [TILES-1:0]                  tile_rst_n;
  logic [TILES-1:0]                  tile_dsp_valid;
  logic [DSP_WIDTH-1:0]              tile_dsp_data [TILES];
  logic [TILES-1:0]                  tile_dsp_credit;
  logic [TILES-1:0]                  tile_drn_valid;
  logic [63:0]                       tile_drn_data [TILES];
  logic [TILES-1:0]                  tile_drn_last;
  logic [TILES-1:0]                  tile_drn_credit;
  logic [TILES-1:0]                  tile_sts_ready;
  logic [TILES-1:0]                  tile_sts_overflow;
  logic [TILE_CHAINS-1:0]            tile_scan [TILES + 1];

  cmu_reset #(
    .CHANNEL_RESETS (CHANNEL_RESETS)
  ) u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst_n    (core_rst_n),
    .request_n     (rst_request_n),
    .tile_rst_n    (reset_tile_n),
    .channel_rst_n (channel_rst_n)
  );

  cmu_regfile u_regfile (
    .aclk           (aclk),
    .rst_n          (core_rst_n),
    .rst_request_n  (rst_request_n),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .enable         (enable),
    .origin         (origin),
    .mesh           (mesh),
    .clear_counters (clear_counters_request),
    .clear_flags    (clear_flags_request),
    .ready          (tiles_ready),
    .draining       (draining),
    .flags          (flags),
    .atoms          (atoms),
    .drops          (drops),
    .steps          (steps),
    .overflows      (overflows),
    .errors         (errors)
  );

  cmu_toggle_to_pulse u_clear_counters (
    .aclk    (aclk),
    .clk     (clk),
    .rst_n   (core_rst_n),
    .request (clear_counters_request),
    .pulse   (clear_counters)
  );

  cmu_toggle_to_pulse u_clear_flags (
    .aclk    (aclk),
    .clk     (clk),
    .rst_n   (core_rst_n),
    .request (clear_flags_request),
    .pulse   (clear_flags)
  );

  cmu_counters u_counters (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clear_counters (clear_counters),
    .clear_flags    (clear_flags),
    .count_atom     (count_atom),
    .count_drop     (count_drop),
    .count_marker   (count_marker),
    .count_error    (count_error),
    .range_error    (range_error),
    .bad_type       (bad_type),
    .overflow       (tile_overflow),
    .atoms          (atoms),
    .drops          (drops),
    .steps          (steps),
    .overflows      (overflows),
    .errors         (errors),
    .flags          (flags)
  );

  cmu_import_queue u_import_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_request_n (rst_request_n),
    .enable        (enable),
    .tiles_ready   (tiles_ready),
    .rtr_valid     (rtr_valid),
    .rtr_data      (rtr_data),
    .rtr_ready     (rtr_ready),
    .pop           (beat_pop),
    .beat_valid    (beat_valid),
    .beat_atom     (beat_atom),
    .beat_marker   (beat_marker),
    .beat_charge   (beat_charge),
    .beat_position (beat_position)
  );

  cmu_filter u_filter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .origin        (origin),
    .mesh          (mesh),
    .beat_valid    (beat_valid),
    .beat_atom     (beat_atom),
    .beat_marker   (beat_marker),
    .beat_charge   (beat_charge),
    .beat_position (beat_position),
    .beat_pop      (beat_pop),
    .atom_valid    (atom_valid),
    .atom_fraction (atom_fraction),
    .atom_charge   (atom_charge),
    .atom_base     (atom_base),
    .atom_mask     (atom_mask),
    .atom_marker   (atom_marker),
    .atom_pop      (atom_pop),
    .count_atom    (count_atom),
    .count_drop    (count_drop),
    .count_marker  (count_marker),
    .count_error   (count_error),
    .range_error   (range_error),
    .bad_type      (bad_type)
  );

  cmu_bspline #(
    .OUT_DEPTH (DISPATCH_DEPTH)
  ) u_bspline (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .atom_valid    (atom_valid),
    .atom_fraction (atom_fraction),
    .atom_charge   (atom_charge),
    .atom_base     (atom_base),
    .atom_mask     (atom_mask),
    .atom_marker   (atom_marker),
    .atom_pop      (atom_pop),
    .word_valid    (word_valid),
    .word          (word),
    .word_mask     (word_mask),
    .word_taken    (word_taken)
  );

  cmu_dispatch #(
    .DEPTH (DISPATCH_DEPTH)
  ) u_dispatch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .word_valid    (word_valid),
    .word          (word),
    .word_mask     (word_mask),
    .word_taken    (word_taken),
    .tile_credit   (return_credit),
    .tile_ready    (return_ready),
    .tile_overflow (return_overflow),
    .dsp_valid     (dsp_valid),
    .dsp_data      (dsp_data),
    .tiles_ready   (tiles_ready),
    .overflow      (tile_overflow)
  );

  // spine data, shared by the tiles of each branch
  assign west_data[0] = dsp_data;
  assign east_data[0] = dsp_data;

  for (genvar s = 1; s <= WEST_FAR_STAGES; s++) begin : g_west
    cmu_spine_stage #(
      .WIDTH (DSP_WIDTH)
    ) u_stage (
      .clk      (clk),
      .data_in  (west_data[s-1]),
      .data_out (west_data[s])
    );
  end

  for (genvar s = 1; s <= EAST_FAR_STAGES; s++) begin : g_east
    cmu_spine_stage #(
      .WIDTH (DSP_WIDTH)
    ) u_stage (
      .clk      (clk),
      .data_in  (east_data[s-1]),
      .data_out (east_data[s])
    );
  end

  // control and returns of each tile, staged with its data
  for (genvar t = 0; t < TILES; t++) begin : g_link
    localparam int STAGES = int'(TILE_STAGES[2*t +: 2]);

    logic [2:0] forward [STAGES + 1];
    logic [2:0] backward [STAGES + 1];

    assign forward[0] = {reset_tile_n[t], drn_credit[t], dsp_valid[t]};
    assign {tile_rst_n[t], tile_drn_credit[t], tile_dsp_valid[t]} = forward[STAGES];
    assign backward[STAGES] = {tile_sts_overflow[t], tile_sts_ready[t], tile_dsp_credit[t]};
    assign {return_overflow[t], return_ready[t], return_credit[t]} = backward[0];

    for (genvar s = 1; s <= STAGES; s++) begin : g_stage
      cmu_link_stage #(
        .WIDTH (6)
      ) u_stage (
        .clk      (clk),
        .rst_n    (channel_rst_n[link_reset(t) + s - 1]),
        .data_in  ({forward[s-1], backward[s]}),
        .data_out ({forward[s], backward[s-1]})
      );
    end

    if (TILE_EAST[t]) begin : g_east_data
      assign tile_dsp_data[t] = east_data[STAGES];
    end else begin : g_west_data
      assign tile_dsp_data[t] = west_data[STAGES];
    end
  end

  // tiles, with scan chains 0 to 3 threaded through them in index order
  assign tile_scan[0] = scan_in[TILE_CHAINS-1:0];
  assign scan_out = {{(TOP_CHAINS - TILE_CHAINS){1'b0}}, tile_scan[TILES]};

  cmu_tile u_tile0 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .dsp_valid    (tile_dsp_valid[0]),
    .dsp_data     (tile_dsp_data[0]),
    .dsp_credit   (tile_dsp_credit[0]),
    .drn_valid    (tile_drn_valid[0]),
    .drn_data     (tile_drn_data[0]),
    .drn_last     (tile_drn_last[0]),
    .drn_credit   (tile_drn_credit[0]),
    .ctl_tile_id  (3'd0),
    .sts_ready    (tile_sts_ready[0]),
    .sts_overflow (tile_sts_overflow[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan[0]),
    .scan_out     (tile_scan[1])
  );

  cmu_tile u_tile1 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .dsp_valid    (tile_dsp_valid[1]),
    .dsp_data     (tile_dsp_data[1]),
    .dsp_credit   (tile_dsp_credit[1]),
    .drn_valid    (tile_drn_valid[1]),
    .drn_data     (tile_drn_data[1]),
    .drn_last     (tile_drn_last[1]),
    .drn_credit   (tile_drn_credit[1]),
    .ctl_tile_id  (3'd1),
    .sts_ready    (tile_sts_ready[1]),
    .sts_overflow (tile_sts_overflow[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan[1]),
    .scan_out     (tile_scan[2])
  );

  cmu_tile u_tile2 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .dsp_valid    (tile_dsp_valid[2]),
    .dsp_data     (tile_dsp_data[2]),
    .dsp_credit   (tile_dsp_credit[2]),
    .drn_valid    (tile_drn_valid[2]),
    .drn_data     (tile_drn_data[2]),
    .drn_last     (tile_drn_last[2]),
    .drn_credit   (tile_drn_credit[2]),
    .ctl_tile_id  (3'd2),
    .sts_ready    (tile_sts_ready[2]),
    .sts_overflow (tile_sts_overflow[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan[2]),
    .scan_out     (tile_scan[3])
  );

  cmu_tile u_tile3 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .dsp_valid    (tile_dsp_valid[3]),
    .dsp_data     (tile_dsp_data[3]),
    .dsp_credit   (tile_dsp_credit[3]),
    .drn_valid    (tile_drn_valid[3]),
    .drn_data     (tile_drn_data[3]),
    .drn_last     (tile_drn_last[3]),
    .drn_credit   (tile_drn_credit[3]),
    .ctl_tile_id  (3'd3),
    .sts_ready    (tile_sts_ready[3]),
    .sts_overflow (tile_sts_overflow[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan[3]),
    .scan_out     (tile_scan[4])
  );

  cmu_tile u_tile4 (
    .clk          (clk),
    .rst_n        (tile_rst_n[4]),
    .dsp_valid    (tile_dsp_valid[4]),
    .dsp_data     (tile_dsp_data[4]),
    .dsp_credit   (tile_dsp_credit[4]),
    .drn_valid    (tile_drn_valid[4]),
    .drn_data     (tile_drn_data[4]),
    .drn_last     (tile_drn_last[4]),
    .drn_credit   (tile_drn_credit[4]),
    .ctl_tile_id  (3'd4),
    .sts_ready    (tile_sts_ready[4]),
    .sts_overflow (tile_sts_overflow[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan[4]),
    .scan_out     (tile_scan[5])
  );

  cmu_tile u_tile5 (
    .clk          (clk),
    .rst_n        (tile_rst_n[5]),
    .dsp_valid    (tile_dsp_valid[5]),
    .dsp_data     (tile_dsp_data[5]),
    .dsp_credit   (tile_dsp_credit[5]),
    .drn_valid    (tile_drn_valid[5]),
    .drn_data     (tile_drn_data[5]),
    .drn_last     (tile_drn_last[5]),
    .drn_credit   (tile_drn_credit[5]),
    .ctl_tile_id  (3'd5),
    .sts_ready    (tile_sts_ready[5]),
    .sts_overflow (tile_sts_overflow[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan[5]),
    .scan_out     (tile_scan[6])
  );

  cmu_tile u_tile6 (
    .clk          (clk),
    .rst_n        (tile_rst_n[6]),
    .dsp_valid    (tile_dsp_valid[6]),
    .dsp_data     (tile_dsp_data[6]),
    .dsp_credit   (tile_dsp_credit[6]),
    .drn_valid    (tile_drn_valid[6]),
    .drn_data     (tile_drn_data[6]),
    .drn_last     (tile_drn_last[6]),
    .drn_credit   (tile_drn_credit[6]),
    .ctl_tile_id  (3'd6),
    .sts_ready    (tile_sts_ready[6]),
    .sts_overflow (tile_sts_overflow[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan[6]),
    .scan_out     (tile_scan[7])
  );

  cmu_tile u_tile7 (
    .clk          (clk),
    .rst_n        (tile_rst_n[7]),
    .dsp_valid    (tile_dsp_valid[7]),
    .dsp_data     (tile_dsp_data[7]),
    .dsp_credit   (tile_dsp_credit[7]),
    .drn_valid    (tile_drn_valid[7]),
    .drn_data     (tile_drn_data[7]),
    .drn_last     (tile_drn_last[7]),
    .drn_credit   (tile_drn_credit[7]),
    .ctl_tile_id  (3'd7),
    .sts_ready    (tile_sts_ready[7]),
    .sts_overflow (tile_sts_overflow[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan[7]),
    .scan_out     (tile_scan[8])
  );
  // drain credits
  cmu_drain_collector #(
    .SPACE (OUTPUT_DEPTH)
  ) u_drain_collector (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .space_return (collector_space_return),
    .last_arrived (collector_last_arrived),
    .drn_credit   (drn_credit)
  );

  // Drain chain from the east end to the output FIFO at the west edge. Each
  // stage takes the tiles whose ports lie beside it.
  cmu_drain_stage #(
    .INPUTS (2)
  ) u_drain_east (
    .clk       (clk),
    .rst_n     (channel_rst_n[DRAIN_EAST_RESET]),
    .in_valid  ({tile_drn_valid[7], tile_drn_valid[6]}),
    .in_last   ({tile_drn_last[7], tile_drn_last[6]}),
    .in_data   ({tile_drn_data[7], tile_drn_data[6]}),
    .out_valid (east_valid),
    .out_last  (east_last),
    .out_data  (east_word)
  );

  cmu_drain_stage #(
    .INPUTS (3)
  ) u_drain_corner (
    .clk       (clk),
    .rst_n     (channel_rst_n[DRAIN_CORNER_RESET]),
    .in_valid  ({tile_drn_valid[5], tile_drn_valid[2], east_valid}),
    .in_last   ({tile_drn_last[5], tile_drn_last[2], east_last}),
    .in_data   ({tile_drn_data[5], tile_drn_data[2], east_word}),
    .out_valid (corner_valid),
    .out_last  (corner_last),
    .out_data  (corner_word)
  );

  cmu_drain_stage #(
    .INPUTS (3)
  ) u_drain_west1 (
    .clk       (clk),
    .rst_n     (channel_rst_n[DRAIN_WEST1_RESET]),
    .in_valid  ({tile_drn_valid[4], tile_drn_valid[1], corner_valid}),
    .in_last   ({tile_drn_last[4], tile_drn_last[1], corner_last}),
    .in_data   ({tile_drn_data[4], tile_drn_data[1], corner_word}),
    .out_valid (west1_valid),
    .out_last  (west1_last),
    .out_data  (west1_word)
  );

  cmu_drain_stage #(
    .INPUTS (3)
  ) u_drain_west2 (
    .clk       (clk),
    .rst_n     (channel_rst_n[DRAIN_WEST2_RESET]),
    .in_valid  ({tile_drn_valid[3], tile_drn_valid[0], west1_valid}),
    .in_last   ({tile_drn_last[3], tile_drn_last[0], west1_last}),
    .in_data   ({tile_drn_data[3], tile_drn_data[0], west1_word}),
    .out_valid (west2_valid),
    .out_last  (west2_last),
    .out_data  (west2_word)
  );

  // Stage the drained words again in the north band, because the hop from
  // the channel crosses a tile and the FIFO's write fans out along the band
  cmu_drain_stage #(
    .INPUTS (1)
  ) u_drain_band (
    .clk       (clk),
    .rst_n     (channel_rst_n[DRAIN_BAND_RESET]),
    .in_valid  (west2_valid),
    .in_last   (west2_last),
    .in_data   (west2_word),
    .out_valid (band_valid),
    .out_last  (band_last),
    .out_data  (band_word)
  );

  cmu_output_fifo #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_fifo (
    .clk          (clk),
    .rst_n        (channel_rst_n[OUTPUT_RESET]),
    .word_valid   (band_valid),
    .word_last    (band_last),
    .word_data    (band_word),
    .fft_valid    (fft_valid),
    .fft_data     (fft_data),
    .fft_last     (fft_last),
    .fft_ready    (fft_ready),
    .space_return (space_return),
    .last_arrived (last_arrived),
    .draining     (draining)
  );

  // returns from the west edge to the collector, staged in mid-channel
  cmu_link_stage #(
    .WIDTH (2)
  ) u_return_stage (
    .clk      (clk),
    .rst_n    (channel_rst_n[RETURN_RESET]),
    .data_in  ({last_arrived, space_return}),
    .data_out ({collector_last_arrived, collector_space_return})
  );

endmodule
