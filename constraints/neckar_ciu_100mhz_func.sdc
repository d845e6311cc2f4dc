# Functional mode of the 100 MHz grade of neckar_ciu

# The grade keeps the B stepping's hold uncertainty and transition limit, and every bound that
# follows from the core period is written from it. The period variable is removed even when the
# sourced file stops, so that a later read of another level's constraints in the same session
# keeps its own period.
set grade_core_period 10.0
set failed [catch {source [file join [file dirname [info script]] neckar_ciu_b_func.sdc]} message options]
unset grade_core_period
if {$failed} {
  return -options $options $message
}
