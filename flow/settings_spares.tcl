# Spare cells for later metal-only fixes, in the C stepping and the 100 MHz grade

set spare(columns) 10
set spare(rows) 8
set spare(macro_clearance) 20.0
set spare(mix) {
  sky130_fd_sc_hd__inv_2 2
  sky130_fd_sc_hd__buf_4 1
  sky130_fd_sc_hd__nand2_2 2
  sky130_fd_sc_hd__nor2_2 2
  sky130_fd_sc_hd__a21oi_2 1
  sky130_fd_sc_hd__o21ai_2 1
  sky130_fd_sc_hd__mux2_2 1
  sky130_fd_sc_hd__xor2_2 1
  sky130_fd_sc_hd__dfrtp_2 2
}
