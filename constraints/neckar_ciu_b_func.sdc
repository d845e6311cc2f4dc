# Functional mode of neckar_ciu, B stepping

source [file join [file dirname [info script]] neckar_ciu_func.sdc]

# hold uncertainty
# Fast-corner correlation on the first lot adds 20 ps of hold uncertainty at both corners.
set_clock_uncertainty -hold 0.06 [all_clocks]

# transition limit
# The reliability rule of ten-year marine qualification lowers the limit from 1.5 ns. The SRAM
# address and mask pins are held to it as well.
set_max_transition 1.0 [current_design]
