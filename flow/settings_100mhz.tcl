# Layout settings of the 100 MHz grade, read after the A stepping's

# footprint
# Every signal pin stands where the A layout has it, so the grade drops into the chip's floorplan.
set floorplan(pin_def) $::env(FLOW_PIN_DEF)

# spare cells, as the C stepping carries them
source [file join [file dirname [info script]] settings_spares.tcl]

# static IR drop
# The specification's macro estimates are for 90 MHz and scale with the clock.
set ir(bank_mw) 5.56
set ir(table_mw) 2.22

# last repair on the routed database
# At 0.02 ns the ECO's hold repair padded ends that met hold narrowly, among them the D inputs of
# det_valid and read_row[6], and took 0.029 ns from the det_ready paths (run 22). Just under zero
# it repairs only what fails.
set eco(hold_margin) -0.01

# Sign-off read the scan enable nets 7% slower than the ECO's check did on the router's own
# extraction (1.158 against 1.08 ns on u_bank_b0.u_write_gate.u_cell/SCE), and nine more pins at
# 1.001 ns that the check passed (run 22), so the check holds the nets to 0.92 ns.
set eco(slew_check_limit) 0.92
