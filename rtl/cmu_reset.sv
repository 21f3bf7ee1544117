// CMU reset

module cmu_reset
  import cmu_pkg::*;
#(
  parameter int CHANNEL_RESETS = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  output logic                      core_rst_n,
  output logic                      request_n,
  output logic [TILES-1:0]          tile_rst_n,
  output logic [CHANNEL_RESETS-1:0] channel_rst_n
);

  localparam int HOLD_CYCLES = 4;

  logic       pin_rst_n;
  logic [2:0] hold_count;
  logic       release_reset;

  // sample the pin
  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  // hold the reset for four cycles after the pin rises
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      hold_count <= 3'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  assign release_reset = pin_rst_n & (hold_count == '0);

  // Refuse transfers from the first edge that sees the pin low, ahead of
  // the registered reset.
  assign request_n = rst_n & pin_rst_n;

  // Register the reset once for the top and once for each tile, so that the
  // tile copies can be placed toward their tiles. Each copy is a module of
  // its own, because synthesis merges equal registers within one module.
  cmu_reset_register u_core_register (
    .clk           (clk),
    .release_reset (release_reset),
    .reset_n       (core_rst_n)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    cmu_reset_register u_register (
      .clk           (clk),
      .release_reset (release_reset),
      .reset_n       (tile_rst_n[t])
    );
  end

  // Register it again for each stage of the channel and the north band,
  // whose reset net would otherwise cross the die from the core copy
  for (genvar c = 0; c < CHANNEL_RESETS; c++) begin : g_channel
    cmu_reset_register u_register (
      .clk           (clk),
      .release_reset (release_reset),
      .reset_n       (channel_rst_n[c])
    );
  end

endmodule
