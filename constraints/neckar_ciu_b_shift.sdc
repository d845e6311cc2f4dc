# Scan shift mode of neckar_ciu, B stepping

source [file join [file dirname [info script]] neckar_ciu_shift.sdc]

# hold uncertainty
# Fast-corner correlation on the first lot adds 20 ps of hold uncertainty at both corners.
set_clock_uncertainty -hold 0.06 [all_clocks]

# transition limit
# The reliability rule of ten-year marine qualification lowers the limit from 1.5 ns.
set_max_transition 1.0 [current_design]
