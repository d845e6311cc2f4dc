// Bilinear interpolation of the 2x2 neighbourhood, I and Q alike. We blend along range first
// (rows at pulse yi and yi + 1 with weight fx), then between the two rows with weight fy. Each
// blend takes a difference stage and a multiply-add stage, so the point leaves four cycles after it
// came in, with its table entry and window coefficient delayed to match.
module ciu_interpolator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [31:0]        in_s00,
  input  logic [31:0]        in_s01,
  input  logic [31:0]        in_s10,
  input  logic [31:0]        in_s11,
  input  logic [7:0]         in_fx,
  input  logic [7:0]         in_fy,
  input  logic [31:0]        in_trig,
  input  logic [15:0]        in_window,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic [31:0]        out_trig,
  output logic [15:0]        out_window
);

  localparam int STAGES = 4;

  // The result of base + ((step * fraction) >> 8) always lies between the two samples, so it
  // fits 16 bits. The base goes in 8 bits up, ahead of the shift, so it joins the product's
  // adder tree. Both factors are widened to the product's 26 bits first: with a 9-bit signed
  // cast of the fraction, the simulator used by sign-off took it as negative from 128 up.
  function automatic logic signed [15:0] blend(
    input logic signed [15:0] base,
    input logic signed [16:0] step,
    input logic [7:0]         fraction
  );
    logic signed [25:0] wide_step;
    logic signed [25:0] wide_fraction;
    logic signed [25:0] product;
    logic signed [25:0] scaled_base;
    wide_step = 26'(step);
    wide_fraction = $signed({18'd0, fraction});
    product = wide_step * wide_fraction;
    scaled_base = {{2{base[15]}}, base, 8'd0};
    return 16'((product + scaled_base) >>> 8);
  endfunction

  // component 0 is I, component 1 is Q
  logic signed [15:0] sample00 [2];
  logic signed [15:0] sample01 [2];
  logic signed [15:0] sample10 [2];
  logic signed [15:0] sample11 [2];

  assign sample00[0] = in_s00[31:16];
  assign sample00[1] = in_s00[15:0];
  assign sample01[0] = in_s01[31:16];
  assign sample01[1] = in_s01[15:0];
  assign sample10[0] = in_s10[31:16];
  assign sample10[1] = in_s10[15:0];
  assign sample11[0] = in_s11[31:16];
  assign sample11[1] = in_s11[15:0];

  // steps along range
  logic signed [15:0] near_base [2];
  logic signed [15:0] far_base [2];
  logic signed [16:0] near_step [2];
  logic signed [16:0] far_step [2];
  logic [7:0]         range_fraction;
  logic [7:0]         pulse_fraction_1;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      near_base[c] <= sample00[c];
      far_base[c] <= sample10[c];
      near_step[c] <= 17'(sample01[c]) - 17'(sample00[c]);
      far_step[c] <= 17'(sample11[c]) - 17'(sample10[c]);
    end
    range_fraction <= in_fx;
    pulse_fraction_1 <= in_fy;
  end

  // rows at pulse yi and yi + 1
  logic signed [15:0] near_row [2];
  logic signed [15:0] far_row [2];
  logic [7:0]         pulse_fraction_2;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      near_row[c] <= blend(near_base[c], near_step[c], range_fraction);
      far_row[c] <= blend(far_base[c], far_step[c], range_fraction);
    end
    pulse_fraction_2 <= pulse_fraction_1;
  end

  // step between the rows
  logic signed [15:0] row_base [2];
  logic signed [16:0] row_step [2];
  logic [7:0]         pulse_fraction_3;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      row_base[c] <= near_row[c];
      row_step[c] <= 17'(far_row[c]) - 17'(near_row[c]);
    end
    pulse_fraction_3 <= pulse_fraction_2;
  end

  // blend along slow time
  always_ff @(posedge clk) begin
    out_re <= blend(row_base[0], row_step[0], pulse_fraction_3);
    out_im <= blend(row_base[1], row_step[1], pulse_fraction_3);
  end

  // matching delay of table entry and window
  logic [31:0] trig_delay [STAGES];
  logic [15:0] window_delay [STAGES];

  always_ff @(posedge clk) begin
    trig_delay[0] <= in_trig;
    window_delay[0] <= in_window;
    for (int i = 1; i < STAGES; i++) begin
      trig_delay[i] <= trig_delay[i-1];
      window_delay[i] <= window_delay[i-1];
    end
  end

  assign out_trig = trig_delay[STAGES-1];
  assign out_window = window_delay[STAGES-1];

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
