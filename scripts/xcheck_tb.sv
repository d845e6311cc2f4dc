// Four-state reset check: no control output of neckar_ciu is unknown after both resets

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF = 5.5555;
  localparam real RING_HALF = 25.0;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES = 1000;
  localparam int  READY_LOW_CYCLES = 100;
  localparam int  REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        pc_valid = 1'b0;
  logic        pc_ready;
  logic [31:0] pc_data = 32'd0;
  logic        pc_last = 1'b0;
  logic        det_valid;
  logic        det_ready = 1'b0;
  logic [63:0] det_data;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  neckar_ciu dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pc_valid       (pc_valid),
    .pc_ready       (pc_ready),
    .pc_data        (pc_data),
    .pc_last        (pc_last),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // clocks
  // The ring clock starts 7 ns late so that its edges never line up with the core's.
  always #(CORE_HALF) clk = ~clk;

  initial begin
    #7.0;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // Two variants must fail: early_release releases both resets after one ring cycle, and
  // x_ring_in_valid leaves ring_in_valid unknown outside the request.
  string variant;

  initial begin
    if (!$value$plusargs("variant=%s", variant)) begin
      variant = "normal";
    end
  end

  // checking
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int failures = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int reply_words = 0;
  int core_edges = 0;
  string reply = "";

  int ring_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) core_edges++;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_edges++;
  end

  // Checking starts inside the resets, once three edges have passed the synchronizers, because
  // no port may offer or accept a transfer while the logic behind it is in reset.
  localparam int SETTLE_EDGES = 3;

  initial begin
    wait (core_edges == SETTLE_EDGES);
    @(negedge clk);
    core_checking = 1'b1;
  end

  initial begin
    wait (ring_edges == SETTLE_EDGES);
    @(negedge ring_clk);
    ring_checking = 1'b1;
  end

  task automatic unknown(input string name, input string value);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("xcheck: %0.1f ns: %s is %s", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(pc_ready)) unknown("pc_ready", $sformatf("%b", pc_ready));
      if ($isunknown(det_valid)) unknown("det_valid", $sformatf("%b", det_valid));
      if (det_valid === 1'b1 && $isunknown(det_data)) unknown("det_data", $sformatf("%h", det_data));
      if (!rst_n && pc_ready !== 1'b0) unknown("pc_ready in reset", $sformatf("%b", pc_ready));
      if (!rst_n && det_valid !== 1'b0) unknown("det_valid in reset", $sformatf("%b", det_valid));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (!ring_rst_n && ring_out_valid !== 1'b0) unknown("ring_out_valid in reset", $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        reply_words++;
        reply = {reply, $sformatf(" %h", ring_out_data)};
        if ($isunknown(ring_out_data)) unknown("ring_out_data", $sformatf("%h", ring_out_data));
      end
    end
  end

  // reset, then a status read over the ring
  initial begin
    if (variant == "x_ring_in_valid") begin
      ring_in_valid = 1'bx;
    end

    // Both resets are held for their minimum length, four ring cycles, which also covers the
    // eight core cycles that rst_n needs. They are released on a falling ring edge, so that
    // the four rising edges and the full 200 ns both count.
    repeat (variant == "early_release" ? 1 : RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    if (variant != "early_release" && core_edges < CORE_RESET_CYCLES) begin
      $display("xcheck: only %0d core cycles in reset", core_edges);
      failures++;
    end
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    $display("xcheck: both resets released at %0.1f ns after %0d core cycles", $realtime, core_edges);

    // The detector holds det_ready low through the reset and for a while after it, so that an
    // output register that only a transfer would load stays unknown and is seen.
    fork
      begin
        repeat (READY_LOW_CYCLES) @(posedge clk);
        #1.0;
        det_ready = 1'b1;
      end
    join_none

    // STATUS read of node 3, a one-word request
    repeat (10) @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b1;
    ring_in_data = 16'h3001;
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = variant == "x_ring_in_valid" ? 1'bx : 1'b0;
    ring_in_data = 16'h0000;

    repeat (CHECK_CYCLES) @(posedge clk);

    $display("xcheck: %0d core samples, %0d ring samples, reply%s, pc_ready %b", core_samples, ring_samples,
             reply, pc_ready);
    if (reply_words != 4) begin
      $display("xcheck: expected a reply of 4 words to the status read, saw %0d", reply_words);
      failures++;
    end
    if (failures == 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL, %0d unknown samples or missing replies", failures);
      $error("xcheck failed");
    end
    $finish;
  end

endmodule
