# Scan shift mode of the 100 MHz grade of neckar_ciu, as for the B stepping

source [file join [file dirname [info script]] neckar_ciu_b_shift.sdc]
