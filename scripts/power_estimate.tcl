# Power estimate of a layout database at tt, for judging trials before sign-off
#
# Reads a database with a SPEF (POWER_SPEF, for a routed stage the flow's slow-corner file), the
# typical Liberty and the switching activity of a workload (POWER_ACTIVITY), and writes the power
# of each instance (POWER_OUT: instance, cell, internal, switching, leakage, total in W) and the
# report by group to the log. The activity file has one line a net end: "port NAME RATE DUTY" or
# "pin INSTANCE/PIN RATE DUTY", RATE in toggles a second. Pins that it does not name get the
# timer's defaults, so new cells of a trial are estimated from their inputs.
#
# This is an estimate, not the sign-off figure: on the run 11 layout, at the route stage with the
# slow-corner SPEF, it read the clock group 5.4% and logic 5.5% above sign-off.

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach input [list $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_ACTIVITY)] {
  if {![file exists $input]} { error "$input is missing" }
}

read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $macro_libs { read_liberty $lib }
read_db $::env(POWER_DB)
set_thread_count 4
set ::clock_tree_built 1
read_sdc $flow_root/constraints/${design}_b_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# activity per clock period of clk
set period 11.111e-9
set file [open $::env(POWER_ACTIVITY)]
set count 0
set lines 0
while {[gets $file line] >= 0} {
  incr lines
  if {[llength $line] != 4} { error "activity line $lines is not 'kind name rate duty': $line" }
  lassign $line kind name rate duty
  set activity [expr {$rate * $period}]
  switch $kind {
    port {
      set objects [get_ports -quiet $name]
      if {[llength $objects]} { set_power_activity -input_ports $objects -activity $activity -duty $duty }
    }
    pin {
      set objects [get_pins -quiet $name]
      if {[llength $objects]} { set_power_activity -pins $objects -activity $activity -duty $duty }
    }
    default { error "activity line $lines has kind $kind" }
  }
  if {[llength $objects]} { incr count }
}
close $file
puts "activity: $count of $lines lines matched"

report_power -digits 3
set out [open $::env(POWER_OUT) w]
foreach inst [sta::network_leaf_instances] {
  puts $out [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $out
