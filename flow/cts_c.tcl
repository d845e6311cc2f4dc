# C stepping: spare cells and the clock distribution on the A stepping's placement, then timing
# repair against the built tree
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

load_stage $start_db
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use
set_thread_count $thread_count
set_routing_layers -signal $layers(signal) -clock $layers(clock)
set_placement_padding -masters $place(padded_masters) -left 1 -right 1

source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]

# Nets of the test enables, from their ports through buffers and inverters
proc enable_tree_nets {ports} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue [lmap port $ports {[$block findBTerm $port] getNet}]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} { continue }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {__(buf|inv|clkbuf|clkinv|bufinv|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $found
}

# clock gates
# Each gate moves to the centre of the clock pins that it drives and takes the strongest size,
# since it drives a subtree, its registers or a macro's clock pin directly.
foreach inst [$block getInsts] {
  if {![string match *lclkp* [[$inst getMaster] getName]]} { continue }
  set items {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend items [concat [tree_point $iterm] $iterm] }
  }
  lassign [tree_center $items] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst swapMaster [[ord::get_db] findMaster $tree(gate)]
}

# clk tree
set tree(count) 0
set tree(cells) {}
set tree(gate_height) [dict create]
set tree(inverted) {}
set clk_net [$block findNet $scan(core_clock)]
lassign [tree_build $clk_net clk $tree(load)] height top_items
set tree(cells) [concat $tree(cells) [dict keys $tree(gate_height)]]
foreach item $top_items { [lindex $item 2] disconnect }

# The port buffer sits at the pin and drives the centre cell, which drives the top level.
lassign [tree_center $top_items] x y
lassign [tree_cell clk_center $tree(buffer) $x $y A X] center_input center_net
foreach item $top_items { [lindex $item 2] connect $center_net }
set pin_box [[lindex [[$block findBTerm $scan(core_clock)] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$pin_box yMax] + int($tree(port_offset) * [$block getDbUnitsPerMicron])}]
lassign [tree_cell clk_port $tree(buffer) $pin_x $pin_y A X] port_input port_net
$center_input connect $port_net
$port_input connect $clk_net

if {$tree(parity) eq "cells"} {
  # Each cell inverts where the plan allows, counted from the port and from every gate's output.
  set roots [list [$block findInst clk_port]]
  foreach gate [dict keys $tree(gate_height)] {
    foreach iterm [[[[$block findInst $gate] findITerm GCLK] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [tree_is_cell $load] && ![string match *lclkp* [[$load getMaster] getName]]} {
        lappend roots $load
      }
    }
  }
  set tree(inverted) [tree_parity $roots]
  foreach name $tree(inverted) {
    tree_invert [$block findInst $name] [expr {[string match *_leaf_* $name] ? $tree(leaf_inverter) : $tree(inverter)}]
  }
  set shared "by cell"
} else {
  # Levels above every gate are shared by all sinks. The centre cell and an odd number of those
  # levels, counted from the top, become inverters, which are about twice as fast as buffers.
  set gate_top [tcl::mathfunc::max {*}[dict values $tree(gate_height)]]
  set inverted [list clk_center]
  set shared {}
  for {set level [expr {$height - 1}]} {$level > $gate_top - 1 && $level > 0} {incr level -1} { lappend shared $level }
  if {[llength $shared] % 2 == 0} { set shared [lrange $shared 0 end-1] }
  if {![llength $shared]} { set inverted {} }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $inverted || ([regexp {^clk_level([0-9]+)_[0-9]+$} $name -> level] && $level in $shared)} {
      tree_invert $inst
    }
  }
  # inverter pairs at the leaves
  foreach name $tree(inverted) {
    tree_invert [$block findInst $name] [expr {[string match *_leaf_* $name] ? $tree(leaf_inverter) : $tree(inverter)}]
  }
}
global_connect
puts "clk tree: [expr {$height + 2}] levels, $tree(count) cells below the centre, inverted levels $shared, [llength $tree(inverted)] inverters"

# ring_clk tree
# The ring clock's 163 registers sit together at the north edge, and the tree builder serves them.
set_max_transition $cts(leaf_transition) -clock_path [all_clocks]
clock_tree_synthesis -clk_nets $scan(ring_clock) -root_buf $cts(root_buffer) -buf_list $cts(buffers)
detailed_placement

# test enables and gate outputs
# The constraints hold scan_en and test_mode constant in both modes, so the timer sees no edge on
# their nets and repair leaves them, while sign-off still checks their slew. The gates' moves
# stretched those nets, which are repaired here without the case analysis. A gate drives less than
# a tree buffer of the same size, so its output nets are repaired here too, ahead of balancing,
# which then sees the buffers that this adds. The other nets keep the repairs of placement and
# routing, whose margin is the A stepping's.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set repaired_nets [enable_tree_nets {scan_en test_mode}]
foreach gate [dict keys $tree(gate_height)] {
  dict set repaired_nets [[[$block findInst $gate] findITerm GCLK] getNet] getName] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $repaired_nets [$net getName]] || [$net isDoNotTouch]} { continue }
  $net setDoNotTouch true
  lappend held_nets $net
}
puts "test enables and gate outputs: [dict size $repaired_nets] nets repaired"
repair_design -slew_margin $cts(enable_slew_margin) -cap_margin $place(cap_margin)
foreach net $held_nets { $net setDoNotTouch false }
detailed_placement

# balancing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
tree_balance
detailed_placement
if {$tree(trim_limit) > 0} {
  estimate_parasitics -placement
  tree_trim $tree(trim_limit)
  detailed_placement
}
foreach group $tree(hold_align) {
  estimate_parasitics -placement
  tree_hold_align {*}$group
  detailed_placement
}

# Port budgets count from the mean arrival of the built tree, so the SDC is read again.
read_sdc $sdc_file
set_max_transition $cts(max_transition) -clock_path [all_clocks]
estimate_parasitics -placement

# Setup repair against the built tree. The layout tool's own step, where it has one, changes the
# cells of failing paths alone; this one may size any cell for slack.
if {[info exists ::env(FLOW_HOOKS)] && [file exists [file join $::env(FLOW_HOOKS) cts_setup_repair.tcl]]} {
  run_hook cts_setup_repair
} else {
  repair_timing -setup -setup_margin $cts(setup_margin)
}
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_clock_skew > $report_dir/5_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_dir/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_cts_electrical.rpt
write_metrics 5_cts

write_db $build_dir/5_cts.odb
