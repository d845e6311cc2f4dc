// Streaming 32-point radix-2^2 FFT, single-path delay feedback, decimation in frequency. Five
// butterfly stages with spans 16 down to 1 and a twiddle multiply after the second and the fourth
// stage. Each stage grows by one bit, so no stage can overflow at full-scale input with no
// scaling. Bins leave in bit-reversed order, 42 cycles after their cell came in.
module ciu_fft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [4:0]         in_scale,
  input  logic [11:0]        in_tag,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [21:0] out_re,
  output logic signed [21:0] out_im,
  output logic [11:0]        out_tag
);

  // stage A, span 16
  logic               a_valid;
  logic               a_first;
  logic signed [16:0] a_re;
  logic signed [16:0] a_im;
  logic [4:0]         a_scale;
  logic [11:0]        a_tag;

  ciu_fft_stage #(
    .SPAN        (16),
    .INPUT_WIDTH (16),
    .ROTATE      (1'b0),
    .SCALE_BIT   (0)
  ) u_stage_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_re          (in_re),
    .in_im          (in_im),
    .in_scale       (in_scale),
    .in_tag         (in_tag),
    .out_valid      (a_valid),
    .out_first      (a_first),
    .out_first_next (),
    .out_re         (a_re),
    .out_im         (a_im),
    .out_scale      (a_scale),
    .out_tag        (a_tag)
  );

  // stage B, span 8, -j on the second block of 16
  logic               b_valid;
  logic               b_first;
  logic               b_first_next;
  logic signed [17:0] b_re;
  logic signed [17:0] b_im;
  logic [4:0]         b_scale;
  logic [11:0]        b_tag;

  ciu_fft_stage #(
    .SPAN        (8),
    .INPUT_WIDTH (17),
    .ROTATE      (1'b1),
    .SCALE_BIT   (1)
  ) u_stage_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (a_valid),
    .in_first       (a_first),
    .in_re          (a_re),
    .in_im          (a_im),
    .in_scale       (a_scale),
    .in_tag         (a_tag),
    .out_valid      (b_valid),
    .out_first      (b_first),
    .out_first_next (b_first_next),
    .out_re         (b_re),
    .out_im         (b_im),
    .out_scale      (b_scale),
    .out_tag        (b_tag)
  );

  // first twiddle
  logic               t1_valid;
  logic               t1_first;
  logic signed [18:0] t1_re;
  logic signed [18:0] t1_im;

  ciu_fft_twiddle #(
    .INPUT_WIDTH (18)
  ) u_twiddle (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (b_valid),
    .in_first      (b_first),
    .in_first_next (b_first_next),
    .in_re         (b_re),
    .in_im         (b_im),
    .out_valid     (t1_valid),
    .out_first     (t1_first),
    .out_re        (t1_re),
    .out_im        (t1_im)
  );

  // stage C, span 4
  logic               c_valid;
  logic               c_first;
  logic signed [19:0] c_re;
  logic signed [19:0] c_im;
  logic [4:0]         c_scale;
  logic [11:0]        c_tag;

  ciu_fft_stage #(
    .SPAN        (4),
    .INPUT_WIDTH (19),
    .ROTATE      (1'b0),
    .SCALE_BIT   (2)
  ) u_stage_c (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (t1_valid),
    .in_first       (t1_first),
    .in_re          (t1_re),
    .in_im          (t1_im),
    .in_scale       (b_scale),
    .in_tag         (b_tag),
    .out_valid      (c_valid),
    .out_first      (c_first),
    .out_first_next (),
    .out_re         (c_re),
    .out_im         (c_im),
    .out_scale      (c_scale),
    .out_tag        (c_tag)
  );

  // stage D, span 2, -j on every second block of 4
  logic               d_valid;
  logic               d_first;
  logic signed [20:0] d_re;
  logic signed [20:0] d_im;
  logic [4:0]         d_scale;
  logic [11:0]        d_tag;

  ciu_fft_stage #(
    .SPAN        (2),
    .INPUT_WIDTH (20),
    .ROTATE      (1'b1),
    .SCALE_BIT   (3)
  ) u_stage_d (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (c_valid),
    .in_first       (c_first),
    .in_re          (c_re),
    .in_im          (c_im),
    .in_scale       (c_scale),
    .in_tag         (c_tag),
    .out_valid      (d_valid),
    .out_first      (d_first),
    .out_first_next (),
    .out_re         (d_re),
    .out_im         (d_im),
    .out_scale      (d_scale),
    .out_tag        (d_tag)
  );

  // The second twiddle has a gain of 1, so it keeps D's width.
  logic               t2_valid;
  logic               t2_first;
  logic signed [20:0] t2_re;
  logic signed [20:0] t2_im;

  ciu_fft_twiddle_eighth #(
    .WIDTH (21)
  ) u_twiddle_eighth (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (d_valid),
    .in_first  (d_first),
    .in_re     (d_re),
    .in_im     (d_im),
    .out_valid (t2_valid),
    .out_first (t2_first),
    .out_re    (t2_re),
    .out_im    (t2_im)
  );

  // stage E, span 1
  ciu_fft_stage #(
    .SPAN        (1),
    .INPUT_WIDTH (21),
    .ROTATE      (1'b0),
    .SCALE_BIT   (4)
  ) u_stage_e (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (t2_valid),
    .in_first       (t2_first),
    .in_re          (t2_re),
    .in_im          (t2_im),
    .in_scale       (d_scale),
    .in_tag         (d_tag),
    .out_valid      (out_valid),
    .out_first      (out_first),
    .out_first_next (),
    .out_re         (out_re),
    .out_im         (out_im),
    .out_scale      (),
    .out_tag        (out_tag)
  );

endmodule
