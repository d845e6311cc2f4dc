// Reset synchronizer, two flops on assertion and release

module ciu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // The port reset is sampled as data, so it asserts and releases on a
  // clock edge and the clock must run while it is low.
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
