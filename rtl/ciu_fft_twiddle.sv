// Twiddle multiply between stages B and C. Position q = 16 k1 + 8 k2 + n3 is multiplied by
// W(n3 (k1 + 2 k2)) in Q2.14 with rounding, (a w + 8192) >> 14 on each component. As in the
// rotator, each product is split on the bytes of the twiddle, so a point takes three cycles.
module ciu_fft_twiddle #(
  parameter int INPUT_WIDTH = 18
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          in_valid,
  input  logic                          in_first,
  input  logic                          in_first_next,
  input  logic signed [INPUT_WIDTH-1:0] in_re,
  input  logic signed [INPUT_WIDTH-1:0] in_im,
  output logic                          out_valid,
  output logic                          out_first,
  output logic signed [INPUT_WIDTH:0]   out_re,
  output logic signed [INPUT_WIDTH:0]   out_im
);

  localparam int STAGES = 3;
  localparam int PRODUCT_WIDTH = INPUT_WIDTH + 8;
  localparam int LOW_WIDTH = PRODUCT_WIDTH + 1;
  localparam int RESULT_WIDTH = INPUT_WIDTH + 7;
  localparam logic signed [RESULT_WIDTH-1:0] ROUNDING = 32;

  // W(m) = (floor(16384 cos(2 pi m / 32) + 0.5), floor(-16384 sin(2 pi m / 32) + 0.5)), packed
  // as {real, imaginary}. Only m up to 21 occurs here.
  function automatic logic [31:0] twiddle(input logic [4:0] index);
    case (index)
      5'd0:    return {16'sd16384, 16'sd0};
      5'd1:    return {16'sd16069, -16'sd3196};
      5'd2:    return {16'sd15137, -16'sd6270};
      5'd3:    return {16'sd13623, -16'sd9102};
      5'd4:    return {16'sd11585, -16'sd11585};
      5'd5:    return {16'sd9102, -16'sd13623};
      5'd6:    return {16'sd6270, -16'sd15137};
      5'd7:    return {16'sd3196, -16'sd16069};
      5'd8:    return {16'sd0, -16'sd16384};
      5'd9:    return {-16'sd3196, -16'sd16069};
      5'd10:   return {-16'sd6270, -16'sd15137};
      5'd11:   return {-16'sd9102, -16'sd13623};
      5'd12:   return {-16'sd11585, -16'sd11585};
      5'd13:   return {-16'sd13623, -16'sd9102};
      5'd14:   return {-16'sd15137, -16'sd6270};
      5'd15:   return {-16'sd16069, -16'sd3196};
      5'd16:   return {-16'sd16384, 16'sd0};
      5'd17:   return {-16'sd16069, 16'sd3196};
      5'd18:   return {-16'sd15137, 16'sd6270};
      5'd19:   return {-16'sd13623, 16'sd9102};
      5'd20:   return {-16'sd11585, 16'sd11585};
      5'd21:   return {-16'sd9102, 16'sd13623};
      default: return {16'sd16384, 16'sd0};
    endcase
  endfunction

  function automatic logic [4:0] twiddle_index(input logic [4:0] position);
    logic [4:0] column;
    logic [4:0] row;
    column = {2'b00, position[2:0]};
    row = {3'b000, position[3], position[4]};
    return column * row;
  endfunction

  // position counter, realigned at every first
  logic [4:0] count;
  logic [4:0] position;

  assign position = in_first ? 5'd0 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
    end else begin
      count <= position + 5'd1;
    end
  end

  // The twiddle is looked up one position ahead, so that the table and the first stay out of the
  // multiplier path. in_first_next is in_first one cycle early, and a first is position 0.
  logic [31:0] next_weight;

  assign next_weight = in_first_next ? twiddle(5'd0) : twiddle(twiddle_index(position + 5'd1));

  // The imaginary parts up to W(21) lie in -16384 .. 13623, so their bit 15 only repeats bit 14
  // and is not stored.
  logic [30:0] weight;

  always_ff @(posedge clk) begin
    weight <= {next_weight[31:16], next_weight[14:0]};
  end

  // twiddle bytes
  logic signed [7:0] weight_re_high;
  logic [7:0]        weight_re_low;
  logic signed [7:0] weight_im_high;
  logic [7:0]        weight_im_low;

  assign weight_re_high = weight[30:23];
  assign weight_re_low = weight[22:15];
  assign weight_im_high = {weight[14], weight[14:8]};
  assign weight_im_low = weight[7:0];

  // byte products
  // The high parts are kept to the bits that reach the result. They may wrap, which is harmless
  // because the result fits its width.
  logic signed [RESULT_WIDTH-1:0]  rr_high;
  logic signed [PRODUCT_WIDTH-1:0] rr_low;
  logic signed [RESULT_WIDTH-1:0]  ii_high;
  logic signed [PRODUCT_WIDTH-1:0] ii_low;
  logic signed [RESULT_WIDTH-1:0]  ri_high;
  logic signed [PRODUCT_WIDTH-1:0] ri_low;
  logic signed [RESULT_WIDTH-1:0]  ir_high;
  logic signed [PRODUCT_WIDTH-1:0] ir_low;

  always_ff @(posedge clk) begin
    rr_high <= in_re * weight_re_high;
    rr_low <= in_re * signed'({1'b0, weight_re_low});
    ii_high <= in_im * weight_im_high;
    ii_low <= in_im * signed'({1'b0, weight_im_low});
    ri_high <= in_re * weight_im_high;
    ri_low <= in_re * signed'({1'b0, weight_im_low});
    ir_high <= in_im * weight_re_high;
    ir_low <= in_im * signed'({1'b0, weight_re_low});
  end

  // real and imaginary sums per byte, the low byte already shifted by 8
  logic signed [RESULT_WIDTH-1:0] real_high;
  logic signed [RESULT_WIDTH-1:0] imaginary_high;
  logic signed [LOW_WIDTH-1:0]    real_low_full;
  logic signed [LOW_WIDTH-1:0]    imaginary_low_full;
  logic signed [LOW_WIDTH-9:0]    real_low;
  logic signed [LOW_WIDTH-9:0]    imaginary_low;

  assign real_low_full = LOW_WIDTH'(rr_low) - LOW_WIDTH'(ii_low);
  assign imaginary_low_full = LOW_WIDTH'(ri_low) + LOW_WIDTH'(ir_low);

  always_ff @(posedge clk) begin
    real_high <= rr_high - ii_high;
    imaginary_high <= ri_high + ir_high;
    real_low <= (LOW_WIDTH-8)'(real_low_full >>> 8);
    imaginary_low <= (LOW_WIDTH-8)'(imaginary_low_full >>> 8);
  end

  // rounding shift by 14 as (high + (low >> 8) + 32) >> 6
  logic signed [RESULT_WIDTH-1:0] real_sum;
  logic signed [RESULT_WIDTH-1:0] imaginary_sum;

  assign real_sum = real_high + RESULT_WIDTH'(real_low) + ROUNDING;
  assign imaginary_sum = imaginary_high + RESULT_WIDTH'(imaginary_low) + ROUNDING;

  always_ff @(posedge clk) begin
    out_re <= (INPUT_WIDTH+1)'(real_sum >>> 6);
    out_im <= (INPUT_WIDTH+1)'(imaginary_sum >>> 6);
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
