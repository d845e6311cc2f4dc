# Setup endpoints of one layout stage by path class, with the worst path of each class

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(CLASSES_DB)
set mode_sdc $::env(CLASSES_SDC)
set out_file $::env(CLASSES_REPORT)
set tree_built [expr {[info exists ::env(CLASSES_TREE)] && $::env(CLASSES_TREE)}]
set spef_file [expr {[info exists ::env(CLASSES_SPEF)] ? $::env(CLASSES_SPEF) : ""}]
set slack_limit [expr {[info exists ::env(CLASSES_SLACK)] ? $::env(CLASSES_SLACK) : 0.5}]
foreach input [concat $database $mode_sdc $spef_file] {
  if {![file exists $input]} { error "$input is missing" }
}

# slow corner only
define_corners slow
read_liberty -corner slow $slow_lib
foreach lib $macro_libs {
  read_liberty -corner slow $lib
}
read_db $database
set_thread_count $thread_count
if {$tree_built} { set ::clock_tree_built 1 }
read_sdc $mode_sdc
if {$tree_built} { set_propagated_clock [all_clocks] }
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} else {
  set_wire_values
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
# Port budgets count from the mean arrival of the registers when the SDC is read.
read_sdc $mode_sdc
if {$tree_built} { set_propagated_clock [all_clocks] }

# classes, first match wins
proc path_class {start end start_clock end_clock} {
  if {$start eq "det_ready"} { return "det_ready to the output register" }
  if {[string match det_* $end]} { return "output register to det_*" }
  if {[string match pc_* $start] || [string match pc_* $end]} { return "pulse-compressor ports" }
  if {[string match ring_* $start] || [string match ring_* $end]} { return "ring ports" }
  if {[string match scan_* $start] || [string match scan_* $end] || $start in {test_mode rst_n ring_rst_n}} {
    return "test and reset ports"
  }
  if {$start_clock ne $end_clock} { return "crossing $start_clock to $end_clock" }
  if {[string match u_bank_*.u_macro/* $start]} { return "bank read, dout1 to capture" }
  if {[string match u_table.u_macro/* $start]} { return "table read" }
  if {[string match u_fabric.* $start] && [string match u_lane0.* $end]} { return "read fabric, capture to lane" }
  if {[regexp {^u_address\.(range_position|slow_position|phase)\[} $end]} { return "accumulator loops" }
  if {[string match u_lane0.u_interpolator* $end]} { return "interpolator" }
  if {[string match *u_macro/* $end]} { return "macro inputs" }
  set unit [lindex [split [lindex [split $end /] 0] .] 0]
  if {$unit eq "u_lane0"} { set unit [join [lrange [split [lindex [split $end /] 0] .] 0 1] .] }
  return "other, ends in $unit"
}

proc pin_or_port {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} { return $pins }
  return [get_ports $name]
}

set counts [dict create]
set worst [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $slack_limit]
foreach path_end $paths {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_clock [get_property [get_property $path_end startpoint_clock] full_name]
  set end_clock [get_property [get_property $path_end endpoint_clock] full_name]
  set slack [get_property $path_end slack]
  set class [path_class $start $end $start_clock $end_clock]
  if {![dict exists $counts $class]} { dict set counts $class {0 0} }
  lassign [dict get $counts $class] failing near
  if {$slack < 0} { incr failing } else { incr near }
  dict set counts $class [list $failing $near]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
}

set report [open $out_file w]
puts $report "stage [file tail $database], [file tail $mode_sdc], ss, $parasitics, clocks [expr {$tree_built ? "propagated" : "ideal"}]"
puts $report "setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
puts $report [format "%-40s %8s %8s %9s  %s" class failing "< $slack_limit" worst "worst path"]
foreach class [lsort [dict keys $counts]] {
  lassign [dict get $counts $class] failing near
  lassign [dict get $worst $class] slack start end
  puts $report [format "%-40s %8d %8d %9.3f  %s -> %s" $class $failing $near $slack $start $end]
}
puts $report ""
foreach class [lsort [dict keys $counts]] {
  lassign [dict get $worst $class] slack start end
  puts $report "== $class"
  with_output_to_variable text {
    report_checks -path_delay max -from [pin_or_port $start] -to [pin_or_port $end] -fields {slew cap fanout} -digits 3
  }
  puts $report [string trim $text]
  puts $report ""
}
close $report
puts [exec sed -n {1,/^$/p} $out_file]
