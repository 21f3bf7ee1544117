// CMU register file

module cmu_regfile (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        rst_request_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        enable,
  output logic [23:0] origin,
  output logic [23:0] mesh,
  output logic        clear_counters,
  output logic        clear_flags,
  input  logic        ready,
  input  logic        draining,
  input  logic [2:0]  flags,
  input  logic [31:0] atoms,
  input  logic [31:0] drops,
  input  logic [31:0] steps,
  input  logic [31:0] overflows,
  input  logic [31:0] errors
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] CMD = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] FLAGS = 10'h003;
  localparam logic [9:0] ORIGIN = 10'h004;
  localparam logic [9:0] MESH = 10'h005;
  localparam logic [9:0] ATOMS = 10'h008;
  localparam logic [9:0] DROPS = 10'h009;
  localparam logic [9:0] STEPS = 10'h00A;
  localparam logic [9:0] OVERFLOWS = 10'h00B;
  localparam logic [9:0] ERRORS = 10'h00C;

  localparam logic [23:0] MESH_RESET = 24'hFF7F7F;

  logic        reset_n;
  logic        write_address_held;
  logic [11:0] write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write;
  logic        write_error;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        read;
  logic        read_error;
  logic [31:0] read_data;

  // decode a word address
  function automatic logic mapped(input logic [11:0] address);
    case (address[11:2])
      CTRL, CMD, STATUS, FLAGS, ORIGIN, MESH, ATOMS, DROPS, STEPS, OVERFLOWS, ERRORS: mapped = address[1:0] == 2'b00;
      default: mapped = 1'b0;
    endcase
  endfunction

  // Sample the reset on aclk, so that the AXI outputs depend on aclk
  // registers alone.
  always_ff @(posedge aclk) begin
    reset_n <= rst_n & rst_request_n;
  end

  // One write and one read in flight. Address and data are taken in either
  // order, and nothing is accepted while the response waits.
  assign axil_awready = reset_n & ~write_address_held & ~axil_bvalid;
  assign axil_wready = reset_n & ~write_data_held & ~axil_bvalid;
  assign axil_arready = reset_n & ~axil_rvalid;

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else if (write) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else begin
      if (axil_awvalid & axil_awready) begin
        write_address_held <= 1'b1;
      end
      if (axil_wvalid & axil_wready) begin
        write_data_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (axil_awvalid & axil_awready) begin
      write_address <= axil_awaddr;
    end
    if (axil_wvalid & axil_wready) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  // write when both halves are held
  assign write = write_address_held & write_data_held;
  assign write_error = ~mapped(write_address);
  assign write_word = write_address[11:2];

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      axil_bvalid <= 1'b0;
      axil_bresp <= OKAY;
    end else if (write) begin
      axil_bvalid <= 1'b1;
      axil_bresp <= write_error ? SLVERR : OKAY;
    end else if (axil_bready) begin
      axil_bvalid <= 1'b0;
    end
  end

  // read-write registers with byte strobes
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      origin <= '0;
      mesh <= MESH_RESET;
    end else if (write & ~write_error) begin
      if (write_word == CTRL && write_strobe[0]) begin
        enable <= write_data[0];
      end
      for (int b = 0; b < 3; b++) begin
        if (write_word == ORIGIN && write_strobe[b]) begin
          origin[8*b +: 8] <= write_data[8*b +: 8];
        end
        if (write_word == MESH && write_strobe[b]) begin
          mesh[8*b +: 8] <= write_data[8*b +: 8];
        end
      end
    end
  end

  // commands toward clk, one strobe for each write of a 1 to CMD; a write
  // to an unmapped or unaligned address acts on nothing
  assign clear_counters = write & ~write_error & (write_word == CMD) & write_strobe[0] & write_data[0];
  assign clear_flags = write & ~write_error & (write_word == CMD) & write_strobe[0] & write_data[1];

  // read, counters and flags are sampled from clk
  assign read = axil_arvalid & axil_arready;
  assign read_word = axil_araddr[11:2];
  assign read_error = ~mapped(axil_araddr);

  always_comb begin
    read_data = '0;
    case (read_word)
      CTRL: read_data = {31'd0, enable};
      STATUS: read_data = {30'd0, draining, ready};
      FLAGS: read_data = {29'd0, flags};
      ORIGIN: read_data = {8'd0, origin};
      MESH: read_data = {8'd0, mesh};
      ATOMS: read_data = atoms;
      DROPS: read_data = drops;
      STEPS: read_data = steps;
      OVERFLOWS: read_data = overflows;
      ERRORS: read_data = errors;
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      axil_rvalid <= 1'b0;
      axil_rresp <= OKAY;
    end else if (read) begin
      axil_rvalid <= 1'b1;
      axil_rresp <= read_error ? SLVERR : OKAY;
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (read) begin
      axil_rdata <= read_error ? '0 : read_data;
    end
  end

endmodule
