// CMU register FIFO

module cmu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // The head is a register of its own, so the consumer sees no read mux.
  // The store holds the other DEPTH - 1 entries.
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);

  logic [STORE_DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    stored;
  logic                    load;
  logic                    store_push;
  logic                    store_pop;

  // refill the head from the store, or straight from the input
  assign load = ~out_valid | pop;
  assign store_pop = load & stored;
  assign store_push = push & (stored | ~load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= stored | push;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= stored ? entries[read_pointer] : push_data;
    end
  end

  // Write every pushed word at the write pointer, so that the store's enables
  // never wait for pop. A word that goes straight to the head is written into
  // a free entry and the pointer stays, so it is overwritten later.
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  assign count_next = count + COUNT_BITS'(store_push) - COUNT_BITS'(store_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      stored <= 1'b0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      stored <= count_next != '0;
    end
  end

endmodule
