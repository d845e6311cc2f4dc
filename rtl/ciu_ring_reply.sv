// Reply sequencer, overrun flag and ring output register.
// A reply is a header with the reply flag set, a status word and, for a
// read, two data words. The overrun flag collects the packets lost before
// the reply header goes out, and later losses go into the next reply.
// The node stays busy while the last reply word is on ring_out, so that a
// forwarded packet never follows a reply without an idle cycle.

module ciu_ring_reply #(
  parameter logic [3:0] NODE_ID = 4'h3
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        start,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [1:0]  code,
  input  logic [31:0] data,
  input  logic        forward_valid,
  input  logic [15:0] forward_data,
  input  logic        packet_lost,
  output logic        busy,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  logic       sending;
  logic       last_on_output;
  logic [1:0] word_index;
  logic       last_word;
  logic       overrun;
  logic       reply_overrun;
  logic [15:0] reply_word;

  assign last_word = write ? word_index == 2'd1 : word_index == 2'd3;

  // Word sequence
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sending <= 1'b0;
      last_on_output <= 1'b0;
      word_index <= 2'd0;
    end else begin
      last_on_output <= sending && last_word;
      if (start) begin
        sending <= 1'b1;
        word_index <= 2'd1;
      end else if (sending) begin
        sending <= !last_word;
        word_index <= word_index + 2'd1;
      end
    end
  end

  // Overrun flag
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      overrun <= 1'b0;
      reply_overrun <= 1'b0;
    end else if (start) begin
      overrun <= 1'b0;
      reply_overrun <= overrun | packet_lost;
    end else if (packet_lost) begin
      overrun <= 1'b1;
    end
  end

  // Reply words
  always_comb begin
    case (word_index)
      2'd1: reply_word = {reply_overrun, 13'd0, code};
      2'd2: reply_word = data[31:16];
      default: reply_word = data[15:0];
    endcase
  end

  // Output register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (start) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {NODE_ID, 1'b1, write, address};
    end else if (sending) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= reply_word;
    end else begin
      ring_out_valid <= forward_valid;
      ring_out_data <= forward_data;
    end
  end

  assign busy = sending | last_on_output;

endmodule
