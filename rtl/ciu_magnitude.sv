// Bin magnitude estimate max + min/4 + min/8, saturated to 16 bits, in two cycles.
module ciu_magnitude (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [21:0] in_re,
  input  logic signed [21:0] in_im,
  output logic               out_valid,
  output logic               out_first,
  output logic [15:0]        out_mag
);

  // absolute values
  logic [21:0] absolute_re;
  logic [21:0] absolute_im;

  always_ff @(posedge clk) begin
    absolute_re <= in_re[21] ? 22'(-in_re) : 22'(in_re);
    absolute_im <= in_im[21] ? 22'(-in_im) : 22'(in_im);
  end

  // Both orderings are summed while the comparison settles.
  logic        re_larger;
  logic [23:0] total_re_larger;
  logic [23:0] total_im_larger;
  logic [23:0] total;

  assign re_larger = absolute_re >= absolute_im;
  assign total_re_larger = 24'(absolute_re) + 24'(absolute_im >> 2) + 24'(absolute_im >> 3);
  assign total_im_larger = 24'(absolute_im) + 24'(absolute_re >> 2) + 24'(absolute_re >> 3);
  assign total = re_larger ? total_re_larger : total_im_larger;

  always_ff @(posedge clk) begin
    out_mag <= (total[23:16] != 8'd0) ? 16'hFFFF : total[15:0];
  end

  // valid and first
  logic [1:0] valid_delay;
  logic [1:0] first_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[0], in_valid};
      first_delay <= {first_delay[0], in_first};
    end
  end

  assign out_valid = valid_delay[1];
  assign out_first = first_delay[1];

endmodule
