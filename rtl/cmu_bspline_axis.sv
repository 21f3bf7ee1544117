// CMU B-spline weights of one axis

module cmu_bspline_axis
  import cmu_pkg::*;
(
  input  logic                         clk,
  input  logic [WEIGHT_WIDTH-1:0]      fraction,
  output logic [3:0][WEIGHT_WIDTH-1:0] weight
);

  // 2731 is 1/6 in units of 2^-14, and 3 * 2731 = 2^13 + 1
  localparam logic [11:0] SIXTH = 12'd2731;
  localparam int SUM_BITS = 50;

  logic [5:0]  high;
  logic [5:0]  low;

  logic [11:0] s1_fraction;
  logic [11:0] s1_high_high;
  logic [11:0] s1_high_low;
  logic [11:0] s1_low_low;
  logic [7:0]  s1_high_3;
  logic [7:0]  s1_low_3;

  logic [11:0] s2_fraction;
  logic [23:0] s2_square;
  logic [3:0][1:0][15:0] s2_cube_digit;

  logic [11:0] s3_fraction;
  logic [23:0] s3_square;
  logic [3:0][19:0] s3_cube_part;

  logic [11:0]         s4_fraction;
  logic [23:0]         s4_square;
  logic [35:0]         s4_cube;
  logic [SUM_BITS-1:0] s4_weight1_part;

  logic [SUM_BITS-1:0] s5_weight0_part;
  logic [47:0]         s5_cube_high;
  logic [41:0]         s5_cube_low;
  logic [11:0]         s5_weight1;

  logic [11:0] s6_weight0;
  logic [11:0] s6_weight1;
  logic [11:0] s6_weight3;
  logic [11:0] weight2;

  // Split f into 6-bit halves h and l, so that no stage holds more than a
  // 12 by 6 bit multiply.
  assign high = fraction[11:6];
  assign low = fraction[5:0];

  // stage 1: h^2, h*l, l^2, 3*h and 3*l
  always_ff @(posedge clk) begin
    s1_fraction <= fraction;
    s1_high_high <= 12'(high) * 12'(high);
    s1_high_low <= 12'(high) * 12'(low);
    s1_low_low <= 12'(low) * 12'(low);
    s1_high_3 <= (8'(high) << 1) + 8'(high);
    s1_low_3 <= (8'(low) << 1) + 8'(low);
  end

  // Stage 2: f^2, and h^3, 3*h^2*l, 3*h*l^2 and l^3 as two products each,
  // one for each 4-bit digit of the second factor
  always_ff @(posedge clk) begin
    s2_fraction <= s1_fraction;
    s2_square <= (24'(s1_high_high) << 12) + (24'(s1_high_low) << 7) + 24'(s1_low_low);
    s2_cube_digit[3][0] <= 16'(s1_high_high) * 16'(s1_fraction[9:6]);
    s2_cube_digit[3][1] <= 16'(s1_high_high) * 16'(s1_fraction[11:10]);
    s2_cube_digit[2][0] <= 16'(s1_high_high) * 16'(s1_low_3[3:0]);
    s2_cube_digit[2][1] <= 16'(s1_high_high) * 16'(s1_low_3[7:4]);
    s2_cube_digit[1][0] <= 16'(s1_low_low) * 16'(s1_high_3[3:0]);
    s2_cube_digit[1][1] <= 16'(s1_low_low) * 16'(s1_high_3[7:4]);
    s2_cube_digit[0][0] <= 16'(s1_low_low) * 16'(s1_fraction[3:0]);
    s2_cube_digit[0][1] <= 16'(s1_low_low) * 16'(s1_fraction[5:4]);
  end

  // stage 3: the four partial cubes
  always_ff @(posedge clk) begin
    s3_fraction <= s2_fraction;
    s3_square <= s2_square;
    s3_cube_part[3] <= (20'(s2_cube_digit[3][1]) << 4) + 20'(s2_cube_digit[3][0]);
    s3_cube_part[2] <= (20'(s2_cube_digit[2][1]) << 4) + 20'(s2_cube_digit[2][0]);
    s3_cube_part[1] <= (20'(s2_cube_digit[1][1]) << 4) + 20'(s2_cube_digit[1][0]);
    s3_cube_part[0] <= (20'(s2_cube_digit[0][1]) << 4) + 20'(s2_cube_digit[0][0]);
  end

  // Stage 4: f^3 = h^3 * 2^18 + 3*h^2*l * 2^12 + 3*h*l^2 * 2^6 + l^3, and the
  // terms of w1 that need no cube. Every sum of weights is exact modulo
  // 2^SUM_BITS, so its terms can be added in any order and stage.
  always_ff @(posedge clk) begin
    s4_fraction <= s3_fraction;
    s4_square <= s3_square;
    s4_cube <= (36'(s3_cube_part[3]) << 18) + (36'(s3_cube_part[2]) << 12) + (36'(s3_cube_part[1]) << 6) + 36'(s3_cube_part[0]);
    s4_weight1_part <= (SUM_BITS'(SIXTH) << 38) + (SUM_BITS'(1) << 37)
                       - (SUM_BITS'(s3_square) << 26) - (SUM_BITS'(s3_square) << 13);
  end

  // Stage 5: 2731 * f^3 as two sums, 2^11 + 2^9 + 2^7 and 2^5 + 2^3 + 2^1 + 1
  // times f^3, which stage 6 adds. w1 from (2^38 - 3 * 2^13 * f^2 + 3 * f^3)
  // * 2731 with 3 * 2731 written as shifts. The terms of w0 that need no cube.
  always_ff @(posedge clk) begin
    s5_cube_high <= (48'(s4_cube) << 11) + (48'(s4_cube) << 9) + (48'(s4_cube) << 7);
    s5_cube_low <= (42'(s4_cube) << 5) + (42'(s4_cube) << 3) + (42'(s4_cube) << 1) + 42'(s4_cube);
    s5_weight1 <= 12'((s4_weight1_part + (SUM_BITS'(s4_cube) << 13) + SUM_BITS'(s4_cube)) >> 38);
    s5_weight0_part <= (SUM_BITS'(SIXTH) << 36) + (SUM_BITS'(1) << 37)
                       - (SUM_BITS'(s4_fraction) << 37) - (SUM_BITS'(s4_fraction) << 24)
                       + (SUM_BITS'(s4_square) << 25) + (SUM_BITS'(s4_square) << 12);
  end

  // Stage 6: w0 from (4096 - f)^3 * 2731, expanded into f, f^2 and 2731 * f^3,
  // and w3 from 2731 * f^3.
  always_ff @(posedge clk) begin
    s6_weight0 <= 12'((s5_weight0_part - SUM_BITS'(s5_cube_high) - SUM_BITS'(s5_cube_low)) >> 38);
    s6_weight1 <= s5_weight1;
    s6_weight3 <= 12'((SUM_BITS'(s5_cube_high) + SUM_BITS'(s5_cube_low) + (SUM_BITS'(1) << 37)) >> 38);
  end

  // Stage 7: w2 = 4096 - w0 - w1 - w3, which lies below 4096, so the
  // difference is taken modulo 4096.
  assign weight2 = 12'd0 - s6_weight0 - s6_weight1 - s6_weight3;

  always_ff @(posedge clk) begin
    weight[0] <= s6_weight0;
    weight[1] <= s6_weight1;
    weight[2] <= weight2;
    weight[3] <= s6_weight3;
  end

endmodule
