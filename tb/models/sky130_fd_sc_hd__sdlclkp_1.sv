// Behavioural model of the scan clock-gate cell for simulation

`timescale 1ns / 1ps

module sky130_fd_sc_hd__sdlclkp_1 (
`ifdef USE_POWER_PINS
  input  VPWR,
  input  VGND,
  input  VPB,
  input  VNB,
`endif
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
