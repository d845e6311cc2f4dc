// One lane of the integrator. It takes the 2x2 neighbourhood, weights, table entry and window
// coefficient of one output point per cycle, and turns the 32 points of a range cell into the 32
// Doppler bin magnitudes of that cell in natural bin order. The lane never stalls. A cell enters
// as 32 consecutive points starting with in_first and leaves LATENCY cycles later as 32
// consecutive magnitudes starting with out_first, carrying the tag it came in with.
module ciu_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_s00,
  input  logic [31:0] in_s01,
  input  logic [31:0] in_s10,
  input  logic [31:0] in_s11,
  input  logic [7:0]  in_fx,
  input  logic [7:0]  in_fy,
  input  logic [31:0] in_trig,
  input  logic [15:0] in_window,
  input  logic [4:0]  in_scale,
  input  logic [11:0] in_tag,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_mag,
  output logic [11:0] out_tag
);

  localparam int LATENCY = 85;

  // The read fabric registers every lane input right at the lane, so the lane adds no input
  // register of its own.
  logic        point_first;
  logic [4:0]  cell_scale;
  logic [11:0] cell_tag;

  assign point_first = in_valid & in_first;

  // Scale and tag are constant over a cell, so they are held per cell from here on. Every later
  // holder takes them at its own delayed first, which always comes less than 32 cycles later.
  always_ff @(posedge clk) begin
    if (point_first) begin
      cell_scale <= in_scale;
      cell_tag <= in_tag;
    end
  end

  // interpolation
  logic               blend_valid;
  logic               blend_first;
  logic signed [15:0] blend_re;
  logic signed [15:0] blend_im;
  logic [31:0]        blend_trig;
  logic [15:0]        blend_window;

  ciu_interpolator u_interpolator (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_first   (point_first),
    .in_s00     (in_s00),
    .in_s01     (in_s01),
    .in_s10     (in_s10),
    .in_s11     (in_s11),
    .in_fx      (in_fx),
    .in_fy      (in_fy),
    .in_trig    (in_trig),
    .in_window  (in_window),
    .out_valid  (blend_valid),
    .out_first  (blend_first),
    .out_re     (blend_re),
    .out_im     (blend_im),
    .out_trig   (blend_trig),
    .out_window (blend_window)
  );

  // rotation and window
  logic               taper_valid;
  logic               taper_first;
  logic signed [15:0] taper_re;
  logic signed [15:0] taper_im;

  ciu_rotator u_rotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (blend_valid),
    .in_first  (blend_first),
    .in_re     (blend_re),
    .in_im     (blend_im),
    .in_trig   (blend_trig),
    .in_window (blend_window),
    .out_valid (taper_valid),
    .out_first (taper_first),
    .out_re    (taper_re),
    .out_im    (taper_im)
  );

  // Doppler transform
  logic               bin_valid;
  logic               bin_first;
  logic signed [21:0] bin_re;
  logic signed [21:0] bin_im;
  logic [11:0]        bin_tag;

  ciu_fft u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (taper_valid),
    .in_first  (taper_first),
    .in_re     (taper_re),
    .in_im     (taper_im),
    .in_scale  (cell_scale),
    .in_tag    (cell_tag),
    .out_valid (bin_valid),
    .out_first (bin_first),
    .out_re    (bin_re),
    .out_im    (bin_im),
    .out_tag   (bin_tag)
  );

  // magnitude in bit-reversed order
  logic        magnitude_valid;
  logic        magnitude_first;
  logic [15:0] magnitude;

  ciu_magnitude u_magnitude (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (bin_valid),
    .in_first  (bin_first),
    .in_re     (bin_re),
    .in_im     (bin_im),
    .out_valid (magnitude_valid),
    .out_first (magnitude_first),
    .out_mag   (magnitude)
  );

  // natural bin order
  ciu_reorder u_reorder (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (magnitude_valid),
    .in_first  (magnitude_first),
    .in_mag    (magnitude),
    .in_tag    (bin_tag),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_mag   (out_mag),
    .out_tag   (out_tag)
  );

endmodule
