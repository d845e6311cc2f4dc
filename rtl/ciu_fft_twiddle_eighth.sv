// Twiddle multiply between stages D and E. Here position q = 4 g + 2 j2 + m3 takes
// W(4 m3 (j1 + 2 j2)) with j1 = g & 1, which is W(0), W(4), W(8) or W(12). W(0) and W(8) = -j are
// exact, so only the diagonal twiddles W(4) and W(12) need a multiply, by the constant 11585.
module ciu_fft_twiddle_eighth #(
  parameter int WIDTH = 21
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic                    out_valid,
  output logic                    out_first,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int STAGES = 3;
  localparam int SUM_WIDTH = WIDTH + 1;
  localparam int LOWER_WIDTH = SUM_WIDTH + 9;
  localparam int TOTAL_WIDTH = WIDTH + 4;

  // position in the block of 8, realigned at every first
  logic [2:0] count;
  logic [2:0] position;

  assign position = in_first ? 3'd0 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= position + 3'd1;
    end
  end

  // twiddle kind
  logic odd;
  logic high_pair;
  logic odd_block;
  logic diagonal;
  logic quarter;

  assign odd = position[0];
  assign high_pair = position[1];
  assign odd_block = position[2];
  assign diagonal = odd && odd_block;
  assign quarter = odd && high_pair && !odd_block;

  // With c = 11585 / 16384, W(4) gives ((a_re + a_im) c, (a_im - a_re) c) and W(12) gives
  // ((a_im - a_re) c, -(a_re + a_im) c). The sum is negated before the multiply, because the
  // rounding of the product is not symmetric about zero.
  logic signed [SUM_WIDTH-1:0] plus;
  logic signed [SUM_WIDTH-1:0] minus;
  logic signed [SUM_WIDTH-1:0] negated;
  logic signed [SUM_WIDTH-1:0] factor_re;
  logic signed [SUM_WIDTH-1:0] factor_im;
  logic signed [WIDTH-1:0]     pass_re_1;
  logic signed [WIDTH-1:0]     pass_im_1;
  logic                        diagonal_1;

  assign plus = SUM_WIDTH'(in_re) + SUM_WIDTH'(in_im);
  assign minus = SUM_WIDTH'(in_im) - SUM_WIDTH'(in_re);
  assign negated = -SUM_WIDTH'(in_re) - SUM_WIDTH'(in_im);

  always_ff @(posedge clk) begin
    factor_re <= high_pair ? minus : plus;
    factor_im <= high_pair ? negated : minus;
    pass_re_1 <= quarter ? in_im : in_re;
    pass_im_1 <= quarter ? -in_re : in_im;
    diagonal_1 <= diagonal;
  end

  // x 11585 + 8192 as (x 11) 1024 + (x 321 + 8192)
  // Only the bits that reach the result are kept. The upper part may wrap, which is harmless
  // because the result fits WIDTH bits.
  logic signed [TOTAL_WIDTH-1:0]  upper_re;
  logic signed [TOTAL_WIDTH-1:0]  upper_im;
  logic signed [LOWER_WIDTH-1:0]  lower_re_full;
  logic signed [LOWER_WIDTH-1:0]  lower_im_full;
  logic signed [LOWER_WIDTH-11:0] lower_re;
  logic signed [LOWER_WIDTH-11:0] lower_im;
  logic signed [WIDTH-1:0]        pass_re_2;
  logic signed [WIDTH-1:0]        pass_im_2;
  logic                           diagonal_2;

  assign lower_re_full = LOWER_WIDTH'(factor_re) * LOWER_WIDTH'(321) + LOWER_WIDTH'(8192);
  assign lower_im_full = LOWER_WIDTH'(factor_im) * LOWER_WIDTH'(321) + LOWER_WIDTH'(8192);

  always_ff @(posedge clk) begin
    upper_re <= TOTAL_WIDTH'(factor_re) * TOTAL_WIDTH'(11);
    upper_im <= TOTAL_WIDTH'(factor_im) * TOTAL_WIDTH'(11);
    lower_re <= (LOWER_WIDTH-10)'(lower_re_full >>> 10);
    lower_im <= (LOWER_WIDTH-10)'(lower_im_full >>> 10);
    pass_re_2 <= pass_re_1;
    pass_im_2 <= pass_im_1;
    diagonal_2 <= diagonal_1;
  end

  // shift by 14 as (upper + (lower >> 10)) >> 4
  logic signed [TOTAL_WIDTH-1:0] total_re;
  logic signed [TOTAL_WIDTH-1:0] total_im;

  assign total_re = upper_re + TOTAL_WIDTH'(lower_re);
  assign total_im = upper_im + TOTAL_WIDTH'(lower_im);

  always_ff @(posedge clk) begin
    if (diagonal_2) begin
      out_re <= WIDTH'(total_re >>> 4);
      out_im <= WIDTH'(total_im >>> 4);
    end else begin
      out_re <= pass_re_2;
      out_im <= pass_im_2;
    end
  end

  // valid and first
  logic [STAGES-1:0] valid_delay;
  logic [STAGES-1:0] first_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[STAGES-2:0], in_valid};
      first_delay <= {first_delay[STAGES-2:0], in_first};
    end
  end

  assign out_valid = valid_delay[STAGES-1];
  assign out_first = first_delay[STAGES-1];

endmodule
