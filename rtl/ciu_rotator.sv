// Phase correction and taper of one point. The interpolated sample is multiplied by the table
// entry (cos, sin in Q1.15), shifted down by 15 and saturated, then multiplied by the window
// coefficient and shifted down by 16. Every 16x16 product is split into two 16x8 products on the
// bytes of the coefficient and summed in the following stages, so the point takes five cycles.
module ciu_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [31:0]        in_trig,
  input  logic [15:0]        in_window,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int STAGES = 5;

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7FFF;
    end
    if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // table entry bytes
  logic signed [7:0] cos_high;
  logic [7:0]        cos_low;
  logic signed [7:0] sin_high;
  logic [7:0]        sin_low;

  assign cos_high = in_trig[31:24];
  assign cos_low = in_trig[23:16];
  assign sin_high = in_trig[15:8];
  assign sin_low = in_trig[7:0];

  // byte products
  logic signed [23:0] ic_high;
  logic signed [23:0] ic_low;
  logic signed [23:0] qs_high;
  logic signed [23:0] qs_low;
  logic signed [23:0] is_high;
  logic signed [23:0] is_low;
  logic signed [23:0] qc_high;
  logic signed [23:0] qc_low;

  always_ff @(posedge clk) begin
    ic_high <= in_re * cos_high;
    ic_low <= in_re * signed'({1'b0, cos_low});
    qs_high <= in_im * sin_high;
    qs_low <= in_im * signed'({1'b0, sin_low});
    is_high <= in_re * sin_high;
    is_low <= in_re * signed'({1'b0, sin_low});
    qc_high <= in_im * cos_high;
    qc_low <= in_im * signed'({1'b0, cos_low});
  end

  // I cos - Q sin and I sin + Q cos per byte, the low byte already shifted by 8
  logic signed [24:0] real_high;
  logic signed [24:0] imaginary_high;
  logic signed [24:0] real_low_full;
  logic signed [24:0] imaginary_low_full;
  logic signed [16:0] real_low;
  logic signed [16:0] imaginary_low;

  assign real_low_full = 25'(ic_low) - 25'(qs_low);
  assign imaginary_low_full = 25'(is_low) + 25'(qc_low);

  always_ff @(posedge clk) begin
    real_high <= 25'(ic_high) - 25'(qs_high);
    imaginary_high <= 25'(is_high) + 25'(qc_high);
    real_low <= 17'(real_low_full >>> 8);
    imaginary_low <= 17'(imaginary_low_full >>> 8);
  end

  // shift by 15 and saturate
  logic signed [18:0] real_shifted;
  logic signed [18:0] imaginary_shifted;
  logic signed [15:0] rotated_re;
  logic signed [15:0] rotated_im;

  assign real_shifted = 19'((26'(real_high) + 26'(real_low)) >>> 7);
  assign imaginary_shifted = 19'((26'(imaginary_high) + 26'(imaginary_low)) >>> 7);

  always_ff @(posedge clk) begin
    rotated_re <= saturate(real_shifted);
    rotated_im <= saturate(imaginary_shifted);
  end

  // window coefficient delay
  logic [15:0] window_delay [3];

  always_ff @(posedge clk) begin
    window_delay[0] <= in_window;
    window_delay[1] <= window_delay[0];
    window_delay[2] <= window_delay[1];
  end

  // window byte products, the low byte already shifted by 8
  logic signed [23:0] taper_re_high;
  logic signed [23:0] taper_im_high;
  logic signed [23:0] taper_re_low_full;
  logic signed [23:0] taper_im_low_full;
  logic signed [15:0] taper_re_low;
  logic signed [15:0] taper_im_low;

  assign taper_re_low_full = rotated_re * signed'({1'b0, window_delay[2][7:0]});
  assign taper_im_low_full = rotated_im * signed'({1'b0, window_delay[2][7:0]});

  always_ff @(posedge clk) begin
    taper_re_high <= rotated_re * signed'({1'b0, window_delay[2][15:8]});
    taper_im_high <= rotated_im * signed'({1'b0, window_delay[2][15:8]});
    taper_re_low <= 16'(taper_re_low_full >>> 8);
    taper_im_low <= 16'(taper_im_low_full >>> 8);
  end

  // shift by 16
  always_ff @(posedge clk) begin
    out_re <= 16'((25'(taper_re_high) + 25'(taper_re_low)) >>> 8);
    out_im <= 16'((25'(taper_im_high) + 25'(taper_im_low)) >>> 8);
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
