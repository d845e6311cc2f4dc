// Behavioural model of the 256x32 dual-port SRAM macro for simulation

`timescale 1ns / 1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  logic [31:0] memory [0:255];

  // input registers
  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [7:0]  address0;
  logic [31:0] data0;
  logic        select1;
  realtime     port0_edge;
  realtime     port1_edge;
  logic [7:0]  address1;

  logic [31:0] read0;
  logic [31:0] read1;

  assign dout0 = read0;
  assign dout1 = read1;

  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
    port0_edge <= $realtime;
  end

  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
    port1_edge <= $realtime;
  end

  // port 0 write and read
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (mask0[byte_index]) begin
          memory[address0][8*byte_index +: 8] <= data0[8*byte_index +: 8];
        end
      end
    end
    if (select0 && !write0) begin
      read0 <= memory[address0];
    end
  end

  // The macro gives undefined data when port 1 reads the word that port 0
  // writes in the same cycle. We return a corrupted word so that the bench
  // sees the collision in the data it checks. The input registers hold their
  // last values while a port clock is gated, so the edge times tell whether
  // both accesses belong to one cycle.
  always @(negedge clk1) begin
    if (select1) begin
      if (select0 && write0 && address0 == address1 && port0_edge == port1_edge) begin
        read1 <= ~memory[address1] ^ 32'h5a5a_a5a5;
      end else begin
        read1 <= memory[address1];
      end
    end
  end

endmodule
