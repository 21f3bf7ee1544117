// CMU output FIFO

module cmu_output_fifo
  import cmu_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic        word_last,
  input  logic [63:0] word_data,
  output logic        fft_valid,
  output logic [63:0] fft_data,
  output logic        fft_last,
  input  logic        fft_ready,
  output logic        space_return,
  output logic        last_arrived,
  output logic        draining
);

  logic [2:0] tiles_done;
  logic       final_word;
  logic       transfer;

  // the last word of tile 7 ends the step
  assign final_word = word_last & (tiles_done == 3'(TILES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_done <= '0;
    end else if (word_valid & word_last) begin
      tiles_done <= tiles_done + 3'd1;
    end
  end

  // The queue holds DEPTH - 2 words and a two-word output slice the other
  // two, so the collector's DEPTH credits still count every place. The
  // slice takes fft_ready alone: the queue pops on the slice's registered
  // ready, so fft_ready never reaches the queue's store or read mux.
  logic        queue_valid;
  logic [64:0] queue_data;
  logic        queue_pop;
  logic        out_valid;
  logic [64:0] out_data;
  logic        skid_valid;
  logic [64:0] skid_data;
  logic        advance;

  cmu_fifo #(
    .WIDTH (65),
    .DEPTH (DEPTH - 2)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (word_valid),
    .push_data ({final_word, word_data}),
    .pop       (queue_pop),
    .out_valid (queue_valid),
    .out_data  (queue_data)
  );

  // The slice accepts while its skid register is empty. The output
  // register advances when it is empty or the FFT takes its word; a word
  // that arrives while the output stalls waits in the skid register.
  assign queue_pop = queue_valid & ~skid_valid;
  assign advance = ~out_valid | fft_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid | queue_pop;
      skid_valid <= 1'b0;
    end else if (queue_pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_valid ? skid_data : queue_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance & queue_pop) begin
      skid_data <= queue_data;
    end
  end

  assign fft_valid = out_valid;
  assign {fft_last, fft_data} = out_data;
  assign transfer = fft_valid & fft_ready;

  // returns to the collector and the step status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_return <= 1'b0;
      last_arrived <= 1'b0;
      draining <= 1'b0;
    end else begin
      space_return <= transfer;
      last_arrived <= word_valid & word_last;
      if (transfer) begin
        draining <= ~fft_last;
      end
    end
  end

endmodule
