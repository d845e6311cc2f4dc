// Puts the magnitudes of a cell from bit-reversed into natural bin order. We use one buffer of 32
// entries in place, and every entry is read one cycle before the next cell's magnitude is written
// over it. Frames are written in natural and in bit-reversed address order by turns, which works
// because bit reversal is its own inverse. A cell leaves 32 cycles after it came in.
module ciu_reorder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_mag,
  input  logic [11:0] in_tag,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_mag,
  output logic [11:0] out_tag
);

  function automatic logic [4:0] reverse(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // position counter, realigned at every first, and the address order of the frame
  logic [4:0] count;
  logic [4:0] position;
  logic [4:0] next_position;
  logic       reversed;

  assign position = in_first ? 5'd0 : count;
  assign next_position = position + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
      reversed <= 1'b0;
    end else begin
      count <= next_position;
      if (position == 5'd31) begin
        reversed <= !reversed;
      end
    end
  end

  // The read address is the write address of the next cycle. Position 0 maps to address 0 in
  // both orders, so the read at the end of a frame needs no look at the next frame's order.
  logic [15:0] buffer [32];
  logic [4:0]  write_address;
  logic [4:0]  read_address;

  assign write_address = reversed ? reverse(position) : position;
  assign read_address = reversed ? reverse(next_position) : next_position;

  always_ff @(posedge clk) begin
    buffer[write_address] <= in_mag;
    out_mag <= buffer[read_address];
  end

  // cell tag
  logic [11:0] frame_tag;

  always_ff @(posedge clk) begin
    if (in_first) begin
      frame_tag <= in_tag;
    end
    if (position == 5'd31) begin
      out_tag <= frame_tag;
    end
  end

  // A frame that began with a first leaves in the next frame time, bin 0 leading.
  logic filling;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      if (position == 5'd0) begin
        filling <= in_valid && in_first;
      end
      if (position == 5'd31) begin
        out_valid <= filling;
      end
      out_first <= (position == 5'd31) && filling;
    end
  end

endmodule
