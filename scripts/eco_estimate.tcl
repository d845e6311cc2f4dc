# Instances that a repair at the B stepping's limits would touch on the routed database

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(ECO_DB)
set out_file $::env(ECO_REPORT)
set spef_files [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]
foreach input [list $database {*}[dict values $spef_files]] {
  if {![file exists $input]} { error "$input is missing" }
}

# B stepping limits
set hold_uncertainty 0.06
set max_transition 1.0
set instance_share 0.03

load_stage $database
foreach {corner file} $spef_files { read_spef -corner $corner $file }
set ::clock_tree_built 1
read_sdc $sdc_file
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_max_transition $max_transition [current_design]
set_dont_use $dont_use
set_thread_count $thread_count

set block [ord::get_db_block]
set before [dict create]
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} { continue }
  dict set before [$inst getName] [list [$master getName] [$inst getLocation]]
  incr counted
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set slew_before [sta::max_slew_violation_count]

# The clock tree stays as it is, so only data nets are repaired. Fillers would leave no room.
remove_fillers
repair_design
repair_timing -hold
detailed_placement

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} { continue }
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] old_master old_location
  if {[$master getName] ne $old_master} {
    incr resized
  } elseif {[$inst getLocation] ne $old_location} {
    incr moved
  }
}
set touched [expr {$added + $resized + $moved}]
set cap [expr {int(floor($instance_share * $counted))}]

set report [open $out_file w]
foreach line [list \
    "Repair of [file tail $database] at hold uncertainty $hold_uncertainty ns and maximum transition $max_transition ns" \
    [format "before       setup %.3f ns, hold %.3f ns, %d slew violations" $setup_before $hold_before $slew_before] \
    [format "after        setup %.3f ns, hold %.3f ns, %d slew violations" \
      [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]] \
    [format "instances    %d (taps and fillers left out)" $counted] \
    [format "touched      %d: %d added, %d resized, %d moved" $touched $added $resized $moved] \
    [format "share        %.2f %% (cap %.0f %%, %d instances)" [expr {100.0 * $touched / $counted}] [expr {100 * $instance_share}] $cap]] {
  puts $report $line
  puts $line
}
close $report
if {$touched > $cap} {
  puts "eco-estimate: FAIL, $touched instances over the cap of $cap"
  exit 1
}
puts "eco-estimate: PASS"
