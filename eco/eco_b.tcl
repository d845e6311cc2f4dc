# B stepping timing ECO on the routed A database, and the last repair of the 100 MHz grade
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

set start_db $::env(ECO_START)
set func_sdc $::env(ECO_FUNC_SDC)
set shift_sdc $::env(ECO_SHIFT_SDC)
set eco_dir $::env(ECO_BUILD)
set report_dir $eco_dir/reports
file mkdir $report_dir
set thread_count $::env(ECO_THREADS)
# The 100 MHz grade runs this ECO on its own routed database and names its output.
set output $eco_dir/[expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "${design}_b"}]

# B stepping limits and repair margins
set max_transition 1.0
set instance_share 0.03
set slew_margin 5
set hold_margin 0.02
set repeater sky130_fd_sc_hd__buf_8
# A hold margin of zero or more also pads ends that meet hold narrowly (run 09), which puts hold
# buffers on setup paths that have no slack to give. A layout whose settings name eco(hold_margin)
# takes its own.
if {[info exists eco(hold_margin)]} {
  set hold_margin $eco(hold_margin)
}
set check_rounds 3

# Endpoints that miss setup in the SDC that is read now, from the report of the failing ones
proc setup_violators {file} {
  report_checks -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
    -format end > $file
  set found {}
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[string match "*(VIOLATED)" $line]} { lappend found [lindex [split [string trim $line]] 0] }
  }
  close $report
  return [lsort -unique $found]
}

# Worst slack of each corner and the electrical violations, a line each
proc timing_figures {} {
  set figures {}
  foreach corner {slow fast} {
    lappend figures [format "%s setup %.3f ns (TNS %.3f), hold %.3f ns" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  lappend figures [format "%d slew, %d capacitance, %d fanout violations" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  return $figures
}

load_stage $start_db
set_thread_count $thread_count
set_dont_use $dont_use
set_wire_values
set_routing_layers -signal $layers(signal) -clock $layers(clock)
set_placement_padding -masters $place(padded_masters) -left 1 -right 1
set bottom_layer [lindex [split $layers(signal) -] 0]
set block [ord::get_db_block]

# A layout as it stands
# The wires are extracted here with the sign-off rules, so that the ECO never times against a SPEF
# from another state of the A database.
set ::clock_tree_built 1
extract_corners [list slow $eco_dir/start.spef fast $eco_dir/start_fast.spef]
read_sdc $shift_sdc
set start_shift [timing_figures]
read_sdc $func_sdc
set start_func [timing_figures]
set start_violators [setup_violators $report_dir/start_setup_violators.rpt]

set start_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} { continue }
  dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# clock tree
set clock_nets {}
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  lappend clock_nets $net
  set driver [driver_iterm $net]
  if {$driver ne ""} { dict set clock_cells [[$driver getInst] getName] [$driver getInst] }
}

# A clock buffer whose net misses the limit takes the next size of the tree's own buffers. The
# tree keeps its structure, and no other clock cell may change.
set resized_clock_buffers {}
foreach net $clock_nets {
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} { set slew [expr {max($slew, [get_property $pin slew_max])}] }
  }
  set driver [driver_iterm $net]
  if {$slew <= $max_transition || $driver eq ""} { continue }
  set inst [$driver getInst]
  set size [lsearch $cts(buffers) [[$inst getMaster] getName]]
  if {$size < 0 || $size == [llength $cts(buffers)] - 1} {
    puts "clock net [$net getName] has a slew of $slew ns and a driver that cannot grow"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $cts(buffers) [expr {$size + 1}]]]
  lappend resized_clock_buffers [$inst getName]
}

# Repairs leave the clock nets and the cells that drive them alone.
foreach net $clock_nets { $net setDoNotTouch 1 }
dict for {name inst} $clock_cells { $inst setDoNotTouch 1 }

# Legalizes the new and resized cells, with every other cell locked, and routes the given nets
# again. The incremental session of the global router must be open.
proc route_changes {nets label} {
  detailed_placement
  check_placement -verbose
  global_connect
  foreach net $nets {
    set routed [$net getWire]
    if {$routed ne "NULL"} { odb::dbWire_destroy $routed }
  }
  global_route -end_incremental -congestion_report_file $::report_dir/${label}_congestion.rpt
  detailed_route -output_drc $::report_dir/${label}_route_drc.rpt \
    -bottom_routing_layer $::bottom_layer -top_routing_layer $::layers(signal_top)
}

# Writes the routed layout as a DEF, named to the check by the environment variable def_name, and
# runs an OpenROAD check on it.
proc open_check {def_name script label args} {
  set def $::eco_dir/$label.def
  write_def $def
  set checker [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  exec env $def_name=$def {*}$args $checker -no_splash -threads $::thread_count -exit $script \
    > $::report_dir/$label.log 2>@1
  file delete $def
}

# One round of repair at the B limits on the parasitics that are read: slew, load and hold in both
# modes, and setup only where an endpoint that met in the A layout now misses. Logic stays as it
# is, so that the netlist remains provably equal to the frozen one: no pin swaps, rebuilt cones,
# cloned gates or removed buffers, and no cell moves.
proc repair_round {round slew_margin hold_margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set keep_logic {-skip_pin_swap -skip_remap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_cell_moves}
  set hold_buffer_percent [expr {100 * $::instance_share}]

  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin -case_ports
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$keep_logic

  # Shift paths run from each flop straight to the next one's scan input, so hold is repaired
  # in that mode as well.
  read_sdc $::shift_sdc
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin -case_ports
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$keep_logic
  read_sdc $::func_sdc

  set violators [setup_violators $::report_dir/round${round}_setup_violators.rpt]
  set new_violators [lmap endpoint $violators { if {$endpoint in $::start_violators} { continue } else { set endpoint } }]
  puts "round $round: [llength $new_violators] endpoints newly miss setup after the slew and hold repair"
  if {[llength $new_violators]} {
    repair_timing -setup -setup_margin 0 {*}$keep_logic
  }

  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $::start_cells $name] && [lindex [dict get $::start_cells $name] 0] eq [lindex $now 0]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
    if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  puts "round $round: [dict size $nets] nets of new and resized cells to route again"
  route_changes [dict values $nets] round$round
}

remove_fillers
set_opt_config -keep_logic 1 -copy_registers off

# The first round works on the A wires and leaves a margin for the new routes. The second one
# mends what the routes of the first still miss, on wires extracted afresh.
repair_round 1 $slew_margin $hold_margin
extract_corners [list slow $eco_dir/round1.spef fast $eco_dir/round1_fast.spef]
read_sdc $func_sdc
repair_round 2 0 [expr {min(0.0, $hold_margin)}]

# The slew and antenna rounds below may buffer a data input of a clock gate, such as its scan
# enable, which leaves the tree as it is.
dict for {name inst} $clock_cells { $inst setDoNotTouch 0 }

# slew as sign-off reads it
# On long nets the router's timer reads far end slews up to 40% lower than OpenROAD, which
# sign-off runs, does on the same SPEF (0.65 ns against 1.08 ns on a 2 mm net). Each round checks
# the extracted layout with OpenROAD in both modes, and every net that it names gets a buffer
# halfway between its driver and the failing loads, which takes those loads.
for {set round 1} {1} {incr round} {
  extract_corners [list slow $eco_dir/slew.spef fast $eco_dir/slew_fast.spef]
  set report $report_dir/slew_$round.rpt
  set check_limit [expr {[info exists eco(slew_check_limit)] ? [list SLEW_LIMIT=$eco(slew_check_limit)] : {}}]
  open_check SLEW_DEF [file join $flow_root eco slew_check.tcl] slew_$round SLEW_REPORT=$report \
    SLEW_SPEF_SLOW=$eco_dir/slew.spef SLEW_SPEF_FAST=$eco_dir/slew_fast.spef "SLEW_SDC=$func_sdc $shift_sdc" {*}$check_limit
  set loads [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { continue }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { continue }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] { if {[$load isInputSignal]} { dict set loads $net $load 1 } }
    } else {
      dict set loads $net $iterm 1
    }
  }
  close $file
  puts "slew round $round: [dict size $loads] nets over the limit"
  if {![dict size $loads]} { break }
  if {$round > $check_rounds} { error "[dict size $loads] nets over the slew limit after $check_rounds rounds" }
  global_route -start_incremental
  set dbu [$block getDbUnitsPerMicron]
  dict for {net sinks} $loads {
    set driver [driver_iterm $net]
    set source [expr {$driver ne "" ? [$driver getBBox] : [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]}]
    set x [expr {([$source xMin] + [$source xMax]) / 2.0}]
    set y [expr {([$source yMin] + [$source yMax]) / 2.0}]
    set load_x 0.0
    set load_y 0.0
    set names {}
    foreach iterm [dict keys $sinks] {
      set box [$iterm getBBox]
      set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0 / [dict size $sinks]}]
      set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0 / [dict size $sinks]}]
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    insert_buffer -buffer_cell $repeater -load_pins [get_pins $names] \
      -location [list [expr {($x + $load_x) / 2 / $dbu}] [expr {($y + $load_y) / 2 / $dbu}]] \
      -buffer_name eco_slew_buffer_$round -net_name eco_slew_net_$round
  }
  route_changes [dict keys $loads] slew_$round
}

# antennas
# Sign-off checks antennas with OpenROAD, which counts all the metal that lower layers join to a
# gate and so finds faults that the router's own check passes. A gate pin within reach of its
# limit gets diodes beside it, enough to lift the limit past the ratio. A macro pin, or one far
# over, gets a buffer at the pin, whose larger gate takes the long wire.
set diode [[ord::get_db] findMaster $route(diode)]
for {set round 1} {1} {incr round} {
  set report $report_dir/antenna_$round.rpt
  open_check ANTENNA_DEF [file join $flow_root flow antenna_check.tcl] antenna_$round ANTENNA_REPORT=$report
  set violations [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} { continue }
    if {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} { continue }
    if {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required]} {
      set pin [string map {\\ ""} $pin]
      if {![dict exists $violations $pin] || $ratio / $required > [lindex [dict get $violations $pin] 2]} {
        dict set violations $pin [list $ratio $required [expr {$ratio / $required}]]
      }
    }
  }
  close $file
  puts "antenna round $round: [dict size $violations] pins over the limit"
  if {![dict size $violations]} { break }
  if {$round > $check_rounds} { error "[dict size $violations] antenna violations left after $check_rounds rounds" }
  global_route -start_incremental
  set nets {}
  set count 0
  dict for {pin figures} $violations {
    lassign $figures ratio required over
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]
    lappend nets $net
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock] || $over > $route(antenna_split_over)} {
      insert_buffer -buffer_cell $route(antenna_buffer) -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
        -buffer_name eco_antenna_buffer_$round -net_name eco_antenna_net_$round
      continue
    }
    set diodes [expr {int(ceil(($ratio * (1.0 + $route(diode_margin)) - $required) / $route(diode_ratio_step)))}]
    for {set index 0} {$index < $diodes} {incr index} {
      set cell [odb::dbInst_create $block $diode eco_antenna_diode_${round}_[incr count]]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm DIODE] connect $net
    }
  }
  route_changes $nets antenna_$round
}

foreach net $clock_nets { $net setDoNotTouch 0 }

# finishing
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} { $inst setPlacementStatus [lindex [dict get $start_cells $name] 2] }
}
filler_placement $finish(fillers)
global_connect
check_placement -verbose

# timing on extracted wires, with the port budgets counted from them
extract_corners [list slow $output.spef fast ${output}_fast.spef]
read_sdc $shift_sdc
set final_shift [timing_figures]
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/eco_shift_hold.rpt
read_sdc $func_sdc
set final_func [timing_figures]
set final_violators [setup_violators $report_dir/eco_setup_violators.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
write_metrics eco

# changed instances
set counts [dict create added 0 resized 0 moved 0 removed 0]
set hold_buffers 0
set clock_changes {}
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} { continue }
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    dict incr counts added
    if {[string match hold* $name]} { incr hold_buffers }
    continue
  }
  dict set kept $name 1
  lassign [dict get $start_cells $name] old_master old_location
  set change ""
  if {[$master getName] ne $old_master} {
    set change resized
  } elseif {[$inst getLocation] ne $old_location} {
    set change moved
  }
  if {$change eq ""} { continue }
  dict incr counts $change
  if {[dict exists $clock_cells $name] && $name ni $resized_clock_buffers} { lappend clock_changes $name }
}
dict for {name figures} $start_cells {
  if {![dict exists $kept $name]} { dict incr counts removed }
}
set touched [tcl::mathop::+ {*}[dict values $counts]]
set start_count [dict size $start_cells]
set cap [expr {int(floor($instance_share * $start_count))}]
set new_setup [lmap endpoint $final_violators { if {$endpoint in $start_violators} { continue } else { set endpoint } }]

set summary [open $report_dir/eco_summary.txt w]
foreach line [list \
    "ECO of [file tail $start_db] into [file tail $output]" \
    "" \
    "func before: [join $start_func {; }]" \
    "func after:  [join $final_func {; }]" \
    "shift before: [join $start_shift {; }]" \
    "shift after:  [join $final_shift {; }]" \
    "setup violators: [llength $start_violators] before, [llength $final_violators] after, [llength $new_setup] new" \
    "" \
    [format "instances      %d (taps and fillers left out)" $start_count] \
    [format "added          %d, of them %d hold buffers" [dict get $counts added] $hold_buffers] \
    [format "resized        %d, of them %d clock buffers" [dict get $counts resized] [llength $resized_clock_buffers]] \
    [format "moved          %d" [dict get $counts moved]] \
    [format "removed        %d" [dict get $counts removed]] \
    [format "touched        %d, %.2f %% (cap %.0f %%, %d instances)" $touched \
      [expr {100.0 * $touched / $start_count}] [expr {100 * $instance_share}] $cap] \
    "clock buffers resized: [expr {[llength $resized_clock_buffers] ? [join $resized_clock_buffers] : {none}}]"] {
  puts $summary $line
  puts $line
}
close $summary

write_db $output.odb
write_def $output.def
write_verilog $output.v
write_verilog -include_pwr_gnd ${output}_power.v
write_sdc $output.sdc

if {[llength $clock_changes]} { error "clock cells changed: [lrange $clock_changes 0 9]" }
if {$touched > $cap} { error "$touched instances touched, over the cap of $cap" }
if {[llength $new_setup]} { error "[llength $new_setup] endpoints newly miss setup, such as [lindex $new_setup 0]" }
