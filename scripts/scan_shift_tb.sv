// Scan shift test: a pattern through every chain of the stitched netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real SHIFT_HALF = 20.0;
  localparam int  PATTERN_EXTRA = 256;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [7:0]  scan_in = 8'bx;
  logic [7:0]  scan_out;
  logic        pc_ready;
  logic        det_valid;
  logic [63:0] det_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  // Resets stay released: with test_mode high they reach the flops directly and would clear
  // the chains.
  neckar_ciu dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pc_valid       (1'b0),
    .pc_ready       (pc_ready),
    .pc_data        (32'd0),
    .pc_last        (1'b0),
    .det_valid      (det_valid),
    .det_ready      (1'b0),
    .det_data       (det_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // shift clocks, both at 40 ns, the ring clock a quarter period behind
  always #(SHIFT_HALF) clk = ~clk;

  initial begin
    #(SHIFT_HALF / 2);
    forever #(SHIFT_HALF) ring_clk = ~ring_clk;
  end

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + PATTERN_EXTRA;

  int failures = 0;
  int finished = 0;

  initial begin
    if (CHAINS != 8) begin
      $display("scan: expected 8 chains, the netlist has %0d", CHAINS);
      failures++;
    end
  end

  // One process a chain drives a pseudo-random sequence on the falling edge of the chain's
  // clock and compares scan_out there with the bit driven CHAIN_LENGTH cycles before. From the
  // unknown start every earlier output must still be X, so a shorter chain shows as well.
  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    bit pattern [$];
    logic [15:0] lfsr;
    int cycle;
    int errors;
    int known_early;

    initial begin
      lfsr = 16'hace1 ^ (16'd4099 * chain);
      errors = 0;
      known_early = 0;
      for (cycle = 0; cycle < CYCLES; cycle++) begin
        if (CHAIN_ON_RING_CLOCK[chain]) @(negedge ring_clk);
        else @(negedge clk);

        if (cycle >= CHAIN_LENGTH[chain]) begin
          if (scan_out[chain] !== (pattern[cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain])) begin
            errors++;
            if (errors <= 5) begin
              $display("scan: chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain]);
            end
          end
        end else if (!$isunknown(scan_out[chain])) begin
          known_early++;
          if (known_early <= 5) begin
            $display("scan: chain %0d cycle %0d: scan_out is %b before the first bit can arrive", chain, cycle,
                     scan_out[chain]);
          end
        end

        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        pattern.push_back(lfsr[0]);
        scan_in[chain] = lfsr[0];
      end
      $display("scan: chain %0d length %0d: %0d mismatches, %0d early known outputs, %0d bits compared", chain,
               CHAIN_LENGTH[chain], errors, known_early, CYCLES - CHAIN_LENGTH[chain]);
      failures += errors + known_early;
      finished++;
    end
  end

  initial begin
    wait (finished == 8);
    if (failures == 0) begin
      $display("scan: PASS");
    end else begin
      $display("scan: FAIL, %0d errors", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
