// CMU dispatcher

module cmu_dispatch
  import cmu_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 word_valid,
  input  logic [DSP_WIDTH-1:0] word,
  input  logic [TILES-1:0]     word_mask,
  output logic                 word_taken,
  input  logic [TILES-1:0]     tile_credit,
  input  logic [TILES-1:0]     tile_ready,
  input  logic [TILES-1:0]     tile_overflow,
  output logic [TILES-1:0]     dsp_valid,
  output logic [DSP_WIDTH-1:0] dsp_data,
  output logic                 tiles_ready,
  output logic [TILES-1:0]     overflow
);

  localparam int CREDIT_BITS = $clog2(ATOM_FIFO_DEPTH + 1);

  logic                       head_valid;
  logic [DSP_WIDTH-1:0]       head_word;
  logic [TILES-1:0]           head_mask;
  logic                       send;

  logic [TILES-1:0]           armed;
  logic [TILES-1:0]           credit_return;
  logic [TILES-1:0][CREDIT_BITS-1:0] credits;
  logic [TILES-1:0][CREDIT_BITS-1:0] credits_next;
  logic [TILES-1:0]           credit_ok;

  cmu_fifo #(
    .WIDTH (DSP_WIDTH + TILES),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (word_valid),
    .push_data ({word_mask, word}),
    .pop       (send),
    .out_valid (head_valid),
    .out_data  ({head_mask, head_word})
  );

  // the head leaves when every tile in its mask has a credit
  assign send = head_valid & ((head_mask & ~credit_ok) == '0);
  assign word_taken = send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= '0;
    end else begin
      dsp_valid <= send ? head_mask : '0;
    end
  end

  always_ff @(posedge clk) begin
    dsp_data <= head_word;
  end

  // Accept returns from a tile only after its sts_ready has been seen low,
  // so that nothing sent before the tile's own reset counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= '0;
      tiles_ready <= 1'b0;
    end else begin
      armed <= armed | ~tile_ready;
      tiles_ready <= &(armed & tile_ready);
    end
  end

  assign credit_return = tile_credit & armed;
  assign overflow = tile_overflow & armed;

  // dispatch credits, one counter for each tile
  for (genvar t = 0; t < TILES; t++) begin : g_credit
    assign credits_next[t] = credits[t] + CREDIT_BITS'(credit_return[t]) - CREDIT_BITS'(send & head_mask[t]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[t] <= CREDIT_BITS'(ATOM_FIFO_DEPTH);
        credit_ok[t] <= 1'b1;
      end else begin
        credits[t] <= credits_next[t];
        credit_ok[t] <= credits_next[t] != '0;
      end
    end
  end

endmodule
