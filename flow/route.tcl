# Global and detailed routing on met1 to met4, with antenna repair
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_max_transition $cts(max_transition) -clock_path [all_clocks]
set_wire_values
set_dont_use $dont_use
set_thread_count $thread_count
set_routing_layers -signal $layers(signal) -clock $layers(clock)
set_placement_padding -masters $place(padded_masters) -left 1 -right 1

# global routing
foreach {layer share} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $report_dir/6_congestion.rpt
estimate_parasitics -global_routing
write_metrics 6_global_route
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/6_global_route_setup.rpt

# repair on global routes
global_route -start_incremental
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repair.rpt

# The SRAM inputs carry antenna gate areas from the run-time LEF copies, so nets into them are
# protected here as well.
repair_antennas $route(diode) -iterations $route(antenna_iterations) -ratio_margin $route(antenna_margin)
check_placement -verbose
global_connect

# detailed routing
set bottom_layer [lindex [split $layers(signal) -] 0]
detailed_route -output_drc $report_dir/6_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $layers(signal_top) -save_guide_updates

# repair on extracted wires
# Port budgets count from the register that sits at the mean clock arrival when the SDC is read, so
# the SDC is read again once the wires are extracted.
extract_corners [list slow $build_dir/6_route.spef fast $build_dir/6_route_fast.spef]
read_sdc $sdc_file
set_max_transition $cts(max_transition) -clock_path [all_clocks]
run_hook route_repair

# Sign-off checks antennas with OpenROAD, which counts all the metal that lower layers join to a gate
# and so finds faults that the router's own check passes. Each round writes the routed layout, checks
# it with OpenROAD and returns the failing gate pins with their worst ratio and its limit.
proc open_antenna_check {round} {
  set def $::build_dir/6_route_antenna.def
  set report $::report_dir/6_route_antenna_$round.rpt
  write_def $def
  set ::env(ANTENNA_DEF) $def
  set ::env(ANTENNA_REPORT) $report
  set checker [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  exec $checker -no_splash -threads $::thread_count -exit [file join $::flow_root flow antenna_check.tcl] \
    > $::report_dir/6_route_antenna_$round.log 2>@1
  set violations [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} { continue }
    if {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} { continue }
    if {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required]} {
      if {![dict exists $violations $pin] || $ratio / $required > [lindex [dict get $violations $pin] 2]} {
        dict set violations $pin [list $ratio $required [expr {$ratio / $required}]]
      }
    }
  }
  close $file
  return $violations
}

# A pin within reach of the limit gets diodes beside it, enough to lift the limit past the ratio.
# A macro pin, or one far over, gets a buffer right at the pin, whose larger gate takes the long wire.
# Only the new cells may move while they are legalized, and their nets are routed again.
proc protect_gates {violations round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster $::route(diode)]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  global_route -start_incremental
  set count 0
  dict for {pin figures} $violations {
    lassign $figures ratio required over
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock] || $over > $::route(antenna_split_over)} {
      insert_buffer -buffer_cell $::route(antenna_buffer) -load_pins [get_pins [string map {\\ ""} $pin]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name antenna_buffer_$round -net_name antenna_net_$round
      continue
    }
    set diodes [expr {int(ceil(($ratio * (1.0 + $::route(diode_margin)) - $required) / $::route(diode_ratio_step)))}]
    for {set index 0} {$index < $diodes} {incr index} {
      set cell [odb::dbInst_create $block $diode antenna_diode_${round}_[incr count]]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm DIODE] connect [$iterm getNet]
    }
  }
  detailed_placement
  foreach inst $placed { $inst setPlacementStatus PLACED }
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::layers(signal_top)
}

for {set round 1} {1} {incr round} {
  set violations [open_antenna_check $round]
  puts "antenna round $round: [dict size $violations] pins over the limit"
  if {![dict size $violations]} { break }
  if {$round > $route(antenna_rounds)} { error "[dict size $violations] antenna violations left after $route(antenna_rounds) rounds" }
  protect_gates $violations $round
}
check_placement -verbose

# reports on extracted wires
extract_corners [list slow $build_dir/6_route.spef fast $build_dir/6_route_fast.spef]
read_sdc $sdc_file
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_dir/6_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/6_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_route_electrical.rpt
write_metrics 6_route

write_db $build_dir/6_route.odb
