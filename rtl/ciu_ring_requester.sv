// Ring side of the four-phase crossing into the core domain.
// A request waits as pending until the previous handshake is known closed,
// then its address and data are copied into the crossing registers and
// request is raised. The core raises core_busy when it takes the request
// and acknowledge when its read data and code are held, and we lower request
// once acknowledge is seen and reply only after both are seen low again.
// While the core reset is seen, a pending request is answered at once with
// CORE_IN_RESET and a raised request is withdrawn with the same code.

module ciu_ring_requester (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        request_ready,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  input  logic        core_rst_n,
  input  logic        core_busy,
  input  logic        acknowledge,
  input  logic [31:0] core_read_data,
  input  logic [1:0]  core_code,
  output logic        request,
  output logic        cross_write,
  output logic [9:0]  cross_address,
  output logic [31:0] cross_data,
  output logic        busy,
  output logic        result_valid,
  output logic [1:0]  result_code,
  output logic [31:0] result_data
);

  localparam logic [1:0] CODE_CORE_IN_RESET = 2'd1;

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WAITING,
    DRAINING
  } state_t;

  state_t state;
  logic   core_ready_sync;
  logic   core_busy_sync;
  logic   acknowledge_sync;
  logic   core_in_reset;
  logic   crossing_open;
  logic   crossing_closed;
  logic   launch;
  logic [1:0] settle;

  // Core-domain levels
  ciu_sync u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (core_rst_n),
    .data_out (core_ready_sync)
  );

  ciu_sync u_core_busy_sync (
    .clk      (ring_clk),
    .data_in  (core_busy),
    .data_out (core_busy_sync)
  );

  ciu_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign core_in_reset = ~core_ready_sync;
  assign crossing_closed = ~request & ~core_busy_sync & ~acknowledge_sync & (settle == 2'd0);
  assign launch = (state == PENDING) && !core_in_reset && (!crossing_open || crossing_closed);

  // A request that is withdrawn can still be taken by the core until the
  // core sees it low, and core_busy then reaches us two cycles later. We
  // ignore a low core_busy for two cycles after request falls, so that the
  // handshake is never taken as closed while the core starts an access.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      settle <= 2'd2;
    end else if (request) begin
      settle <= 2'd2;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  // The handshake counts as open after our own reset, because the core may
  // still be working on a request that the reset withdrew. The crossing
  // registers are written only when it is closed.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      crossing_open <= 1'b1;
    end else if (launch) begin
      crossing_open <= 1'b1;
    end else if (crossing_closed) begin
      crossing_open <= 1'b0;
    end
  end

  // Transaction state
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_ready) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (core_in_reset) begin
            state <= IDLE;
          end else if (launch) begin
            state <= WAITING;
            request <= 1'b1;
          end
        end
        WAITING: begin
          if (acknowledge_sync || core_in_reset) begin
            state <= DRAINING;
            request <= 1'b0;
          end
        end
        default: begin
          if (crossing_closed) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Crossing registers, held until the handshake closes
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      cross_write <= request_write;
      cross_address <= request_address;
      cross_data <= request_data;
    end
  end

  // Result registers
  always_ff @(posedge ring_clk) begin
    if (state == PENDING && core_in_reset) begin
      result_code <= CODE_CORE_IN_RESET;
      result_data <= '0;
    end else if (state == WAITING && acknowledge_sync) begin
      result_code <= core_code;
      result_data <= core_read_data;
    end else if (state == WAITING && core_in_reset) begin
      result_code <= CODE_CORE_IN_RESET;
      result_data <= '0;
    end
  end

  assign result_valid = ((state == PENDING) && core_in_reset) || ((state == DRAINING) && crossing_closed);
  assign busy = state != IDLE;

endmodule
