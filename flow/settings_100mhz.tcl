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
