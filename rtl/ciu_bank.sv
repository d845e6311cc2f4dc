// Wrapper of one 512x32 sample bank: port 0 writes, port 1 reads

module ciu_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_select,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_select,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic write_clk;
  logic read_clk;
  logic write_chip_select_n;
  logic read_chip_select_n;

  // Both chip selects are forced off during scan shift, so shifting never
  // writes a bank even though the gates pass the clock.
  assign write_chip_select_n = ~write_select | scan_en;
  assign read_chip_select_n = ~read_select | scan_en;

  // port clocks
  ciu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_select),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  ciu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_select),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (write_chip_select_n),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (read_chip_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
