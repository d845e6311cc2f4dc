// One radix-2 butterfly stage of the single-path delay feedback FFT. In the first half of every
// block of 2 * SPAN positions the input goes into the delay line while the line puts out the
// differences it holds from the previous block. In the second half the butterfly adds and subtracts
// the line output and the input, puts out the sum and stores the difference. The output stream is
// the input stream SPAN + 1 cycles later, in the same position order.
module ciu_fft_stage #(
  parameter int SPAN        = 16,
  parameter int INPUT_WIDTH = 16,
  parameter bit ROTATE      = 1'b0,
  parameter int SCALE_BIT   = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          in_valid,
  input  logic                          in_first,
  input  logic signed [INPUT_WIDTH-1:0] in_re,
  input  logic signed [INPUT_WIDTH-1:0] in_im,
  input  logic [4:0]                    in_scale,
  input  logic [11:0]                   in_tag,
  output logic                          out_valid,
  output logic                          out_first,
  output logic                          out_first_next,
  output logic signed [INPUT_WIDTH:0]   out_re,
  output logic signed [INPUT_WIDTH:0]   out_im,
  output logic [4:0]                    out_scale,
  output logic [11:0]                   out_tag
);

  localparam int WIDTH = INPUT_WIDTH + 1;

  function automatic int log2(input int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int HALF_BIT = log2(SPAN);
  localparam int BLOCK_BIT = (HALF_BIT < 4) ? HALF_BIT + 1 : 4;
  localparam int COUNT_WIDTH = ROTATE ? BLOCK_BIT + 1 : HALF_BIT + 1;

  // position counter, realigned at every first
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] position;

  assign position = in_first ? '0 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= position + 1'b1;
    end
  end

  // cell scale and tag, of the scale only the bits of this stage and later ones
  logic [4:SCALE_BIT] cell_scale;

  always_ff @(posedge clk) begin
    if (in_first) begin
      cell_scale <= in_scale[4:SCALE_BIT];
      out_tag <= in_tag;
    end
  end

  assign out_scale = 5'(cell_scale) << SCALE_BIT;

  // butterfly
  logic                    second_half;
  logic                    turn;
  logic                    shift;
  logic signed [WIDTH-1:0] line_re [SPAN];
  logic signed [WIDTH-1:0] line_im [SPAN];
  logic signed [WIDTH-1:0] head_re;
  logic signed [WIDTH-1:0] head_im;
  logic signed [WIDTH-1:0] tail_re;
  logic signed [WIDTH-1:0] tail_im;
  logic signed [WIDTH-1:0] other_re;
  logic signed [WIDTH-1:0] other_im;
  logic signed [WIDTH-1:0] sum_re;
  logic signed [WIDTH-1:0] sum_im;
  logic signed [WIDTH-1:0] difference_re;
  logic signed [WIDTH-1:0] difference_im;

  // The butterfly result is used only in a second half, never at a first, so the swap follows
  // the counter alone. That keeps the first out of the select tree in front of the adders.
  assign second_half = position[HALF_BIT];
  assign turn = ROTATE && count[BLOCK_BIT];
  assign shift = cell_scale[SCALE_BIT];
  assign tail_re = line_re[SPAN-1];
  assign tail_im = line_im[SPAN-1];

  // Multiplying the input by -j swaps its components and negates the new imaginary part. We swap
  // and exchange the imaginary adder and subtractor instead of negating.
  assign other_re = turn ? WIDTH'(in_im) : WIDTH'(in_re);
  assign other_im = turn ? WIDTH'(in_re) : WIDTH'(in_im);
  assign sum_re = tail_re + other_re;
  assign difference_re = tail_re - other_re;
  assign sum_im = turn ? tail_im - other_im : tail_im + other_im;
  assign difference_im = turn ? tail_im + other_im : tail_im - other_im;

  // delay line
  assign head_re = second_half ? (shift ? difference_re >>> 1 : difference_re) : WIDTH'(in_re);
  assign head_im = second_half ? (shift ? difference_im >>> 1 : difference_im) : WIDTH'(in_im);

  always_ff @(posedge clk) begin
    line_re[0] <= head_re;
    line_im[0] <= head_im;
    for (int i = 1; i < SPAN; i++) begin
      line_re[i] <= line_re[i-1];
      line_im[i] <= line_im[i-1];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (second_half) begin
      out_re <= shift ? sum_re >>> 1 : sum_re;
      out_im <= shift ? sum_im >>> 1 : sum_im;
    end else begin
      out_re <= tail_re;
      out_im <= tail_im;
    end
  end

  // valid and first
  logic [SPAN-1:0] valid_delay;
  logic [SPAN-1:0] first_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      first_delay <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      valid_delay[0] <= in_valid;
      first_delay[0] <= in_first;
      for (int i = 1; i < SPAN; i++) begin
        valid_delay[i] <= valid_delay[i-1];
        first_delay[i] <= first_delay[i-1];
      end
      out_valid <= valid_delay[SPAN-1];
      out_first <= first_delay[SPAN-1];
    end
  end

  assign out_first_next = first_delay[SPAN-1];

endmodule
