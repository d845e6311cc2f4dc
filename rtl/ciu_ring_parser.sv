// Ring input parser: consumes requests to this node and forwards the rest.
// A word is a header only when ring_in_valid was low in the cycle before,
// and previous_valid keeps tracking through the ring reset so that the
// first packet after the reset is recognized from its first word. A header
// that arrives while the node is busy loses its whole packet. A request is
// reported at the idle cycle after its last word, and only when its length
// matches its type.

module ciu_ring_parser #(
  parameter logic [3:0] NODE_ID = 4'h3
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  input  logic        node_busy,
  output logic        forward_valid,
  output logic [15:0] forward_data,
  output logic        packet_lost,
  output logic        request_ready,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data
);

  typedef enum logic [1:0] {
    IGNORE,
    FORWARD,
    CONSUME
  } mode_t;

  mode_t      mode;
  logic       previous_valid;
  logic [2:0] word_count;
  logic       packet_start;
  logic       packet_end;
  logic       header_for_node;
  logic       length_ok;

  // Packet framing
  always_ff @(posedge ring_clk) begin
    previous_valid <= ring_in_valid;
  end

  assign packet_start = ring_in_valid & ~previous_valid;
  assign packet_end = ~ring_in_valid & previous_valid;
  assign header_for_node = (ring_in_data[15:12] == NODE_ID) & ~ring_in_data[11];

  // Packet mode
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mode <= IGNORE;
    end else if (packet_start) begin
      if (node_busy) begin
        mode <= IGNORE;
      end else if (header_for_node) begin
        mode <= CONSUME;
      end else begin
        mode <= FORWARD;
      end
    end
  end

  // Request words
  always_ff @(posedge ring_clk) begin
    if (packet_start && !node_busy && header_for_node) begin
      request_write <= ring_in_data[10];
      request_address <= ring_in_data[9:0];
      word_count <= 3'd1;
    end else if (ring_in_valid && !packet_start && mode == CONSUME) begin
      if (word_count == 3'd1) begin
        request_data[31:16] <= ring_in_data;
      end
      if (word_count == 3'd2) begin
        request_data[15:0] <= ring_in_data;
      end
      if (word_count != 3'd4) begin
        word_count <= word_count + 3'd1;
      end
    end
  end

  // Length check, the count stops at 4
  assign length_ok = request_write ? word_count == 3'd3 : word_count == 3'd1;
  assign request_ready = packet_end && (mode == CONSUME) && length_ok;

  // Forwarded words and lost packets
  assign forward_valid = ring_in_valid && (packet_start ? !node_busy && !header_for_node : mode == FORWARD);
  assign forward_data = ring_in_data;
  assign packet_lost = packet_start && node_busy;

endmodule
