// Wrapper of the 256x32 cosine and sine table: port 0 for register access, port 1 for the lane

module ciu_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        access_select,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,
  input  logic        read_select,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic access_clk;
  logic read_clk;
  logic access_chip_select_n;
  logic read_chip_select_n;

  // chip selects off in shift
  assign access_chip_select_n = ~access_select | scan_en;
  assign read_chip_select_n = ~read_select | scan_en;

  // port clocks
  ciu_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_select),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  ciu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_select),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (access_clk),
    .csb0   (access_chip_select_n),
    .web0   (~access_write),
    .wmask0 (4'hf),
    .addr0  (access_address),
    .din0   (access_write_data),
    .dout0  (access_read_data),
    .clk1   (read_clk),
    .csb1   (read_chip_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
