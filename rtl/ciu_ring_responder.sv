// Core side of the ring crossing.
// A rising edge of the synchronized request starts one register access,
// with core_busy raised at once and acknowledge raised when reg_done has
// stored the read data and code. Both fall when the request is seen low.
// request_level is set by the core reset, so a request that is already high
// when the reset ends is ignored until it has fallen.

module ciu_ring_responder (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        request,
  output logic        core_busy,
  output logic        acknowledge,
  output logic        reg_request,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic [1:0]  reg_code,
  output logic [31:0] read_data,
  output logic [1:0]  code
);

  logic request_sync;
  logic request_level;
  logic accept;

  ciu_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign accept = !core_busy && request_sync && !request_level;

  // Handshake
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_level <= 1'b1;
      core_busy <= 1'b0;
      acknowledge <= 1'b0;
      reg_request <= 1'b0;
    end else begin
      request_level <= request_sync;
      reg_request <= accept;
      if (accept) begin
        core_busy <= 1'b1;
      end else if (acknowledge && !request_sync) begin
        core_busy <= 1'b0;
      end
      if (core_busy && !acknowledge && reg_done) begin
        acknowledge <= 1'b1;
      end else if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Read data and code, held until the next access. Read data goes out as
  // zero with any code but OK, and is cleared here so that the ring side
  // never decodes a value from this domain.
  always_ff @(posedge clk) begin
    if (core_busy && !acknowledge && reg_done) begin
      read_data <= (reg_code == 2'd0) ? reg_read_data : '0;
      code <= reg_code;
    end
  end

endmodule
