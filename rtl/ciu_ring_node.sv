// Register ring node: parses packets on ring_clk, forwards foreign packets
// with one cycle of delay, and turns each request to this node into one
// register access in the core domain through a four-phase handshake. The
// request and its reply keep the node busy, and a packet that arrives
// meanwhile is lost and reported by the overrun bit of the next reply.

module ciu_ring_node #(
  parameter logic [3:0] NODE_ID = 4'h3
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        reg_request,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic [1:0]  reg_code
);

  logic        ring_reset_n;
  logic        node_busy;
  logic        forward_valid;
  logic [15:0] forward_data;
  logic        packet_lost;
  logic        request_ready;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        requester_busy;
  logic        reply_busy;
  logic        result_valid;
  logic [1:0]  result_code;
  logic [31:0] result_data;
  logic        request;
  logic        core_busy;
  logic        acknowledge;
  logic [31:0] core_read_data;
  logic [1:0]  core_code;

  // Ring reset
  ciu_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  // Ring side
  ciu_ring_parser #(
    .NODE_ID (NODE_ID)
  ) u_parser (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .node_busy       (node_busy),
    .forward_valid   (forward_valid),
    .forward_data    (forward_data),
    .packet_lost     (packet_lost),
    .request_ready   (request_ready),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data)
  );

  ciu_ring_requester u_requester (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .request_ready   (request_ready),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_rst_n      (core_rst_n),
    .core_busy       (core_busy),
    .acknowledge     (acknowledge),
    .core_read_data  (core_read_data),
    .core_code       (core_code),
    .request         (request),
    .cross_write     (reg_write),
    .cross_address   (reg_address),
    .cross_data      (reg_write_data),
    .busy            (requester_busy),
    .result_valid    (result_valid),
    .result_code     (result_code),
    .result_data     (result_data)
  );

  ciu_ring_reply #(
    .NODE_ID (NODE_ID)
  ) u_reply (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .start          (result_valid),
    .write          (request_write),
    .address        (request_address),
    .code           (result_code),
    .data           (result_data),
    .forward_valid  (forward_valid),
    .forward_data   (forward_data),
    .packet_lost    (packet_lost),
    .busy           (reply_busy),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  assign node_busy = requester_busy | reply_busy;

  // Core side
  ciu_ring_responder u_responder (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .request       (request),
    .core_busy     (core_busy),
    .acknowledge   (acknowledge),
    .reg_request   (reg_request),
    .reg_done      (reg_done),
    .reg_read_data (reg_read_data),
    .reg_code      (reg_code),
    .read_data     (core_read_data),
    .code          (core_code)
  );

endmodule
