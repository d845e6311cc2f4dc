# C1 stepping: the OUTPUT_STALL status bit on C's spare cells, in the metal layers alone
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

set start_db $::env(ECO_START)
set func_sdc $::env(ECO_FUNC_SDC)
set shift_sdc $::env(ECO_SHIFT_SDC)
set eco_dir $::env(ECO_BUILD)
set report_dir $eco_dir/reports
file mkdir $report_dir
set thread_count $::env(ECO_THREADS)
set output $eco_dir/${design}_c1

load_stage $start_db
set_thread_count $thread_count
set_wire_values
set_routing_layers -signal $layers(signal) -clock $layers(clock)
set bottom_layer [lindex [split $layers(signal) -] 0]
set block [ord::get_db_block]
set ::clock_tree_built 1

# wires extracted as sign-off extracts them
# The hand-off views' extraction step runs in OpenROAD on a DEF of the layout. The router's own
# extraction reads about 8% more wire capacitance, which puts setup low and hold high here.
proc extract_as_signoff {label} {
  set folder $::eco_dir/$label
  file mkdir $folder
  set def $folder/$::design.def
  write_def $def
  set extractor [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  foreach {corner view} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    exec env VIEWS_DB=$::start_db VIEWS_OUT=$folder VIEWS_STEP=extract VIEWS_CORNER=$view VIEWS_DEF=$def \
      $extractor -no_splash -no_init -threads $::thread_count -exit [file join $::flow_root flow views.tcl] \
      > $folder/extract_$view.log 2>@1
    read_spef -corner $corner $folder/${::design}_$view.spef
  }
  file delete $def
}

# C as it stands
extract_as_signoff start
read_sdc $func_sdc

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

set start_func [timing_figures]
read_sdc $shift_sdc
set start_shift [timing_figures]
read_sdc $func_sdc

# base layers as they stand: every cell, fill and taps included
set base [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# existing nets that the patch reads
# The C netlist is frozen and its layout rebuilds exactly, so these generated names stay. Each is
# checked against its driver, so that a C database that was built otherwise stops the stage here.
# What each carries is written beside it, and the equivalence of the patched netlist with the
# patched RTL proves it.
proc existing_net {name driver} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "net $name is missing from [file tail $::start_db]" }
  set source [driver_iterm $net]
  if {$source eq "" || [[$source getInst] getName] ne $driver} {
    error "net $name of [file tail $::start_db] is not driven by $driver"
  }
  return $net
}

proc flop_pin_net {flop pin} {
  set inst [$::block findInst $flop]
  if {$inst eq "NULL"} { error "register $flop is missing from [file tail $::start_db]" }
  return [[$inst findITerm $pin] getNet]
}

set due_n [existing_net net3471 rebuffer3471]
set start_pending_n [existing_net net3850 rebuffer3850]
set write_status [existing_net _26228_ _50100_]
set write_data6 [existing_net net2038 rebuffer2038]
set status_read [existing_net _24909_ _48792_]
set read6_flop [$block findInst {u_config.reg_read_data[6]$_DFFE_PP_}]
set read6_d [[$read6_flop findITerm D] getNet]
set config_leaf [[$read6_flop findITerm CLK] getNet]
set address_leaf [existing_net clk_leaf_1118_net clk_leaf_1118]
set config_reset [existing_net net3727 rebuffer3727]
set address_reset [flop_pin_net {u_address.read_select_a[3]$_DFF_PP0_} RESET_B]

# nets that the patch adds
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "net $name exists already" }
  return $net
}

set due [new_net eco_c1_due]
set start_due [new_net u_address.start_due]
set cell_held [new_net eco_c1_cell_held]
set cell_held_repeated [new_net eco_c1_cell_held_1]
set cell_held_middle [new_net eco_c1_cell_held_2]
set cell_held_far [new_net eco_c1_cell_held_3]
set keep_n [new_net eco_c1_keep_n]
set stall_next_n [new_net eco_c1_stall_next_n]
set stall_next [new_net eco_c1_stall_next]
set stall [new_net u_config.output_stall_seen]
set status_read_far [new_net eco_c1_status_read]
set stall_read_n [new_net eco_c1_stall_read_n]
set read6_old_n [new_net eco_c1_read_data6_old_n]
set read6_next [new_net eco_c1_read_data6]

# Each spare input that the patch uses leaves its own tie cell, whose net goes with it. The tie
# cells stay in place, as the base layers must.
set touched_nets [dict create]
set cut_ties {}
set used_spares {}

# Clock nets keep their do-not-touch mark, which stops a connection, so it is lifted around it.
proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc touch {net} { dict set ::touched_nets [$net getName] $net }

proc wire_spare {name master connections} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "spare $name is missing" }
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master"} {
    error "spare $name is [[$inst getMaster] getName], not $master"
  }
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$old eq "NULL" || ![string match "${name}_low_*" [$old getName]]} {
        error "$name/$pin is not on its own tie"
      }
      $iterm disconnect
      lappend ::cut_ties [$old getName]
      set ties [lmap tie [$old getITerms] { $tie getInst }]
      foreach tie $ties { $tie setDoNotTouch 0 }
      odb::dbNet_destroy $old
      foreach tie $ties { $tie setDoNotTouch 1 }
    } elseif {$old ne "NULL"} {
      error "$name/$pin drives [$old getName] already"
    }
    connect_held $iterm $net
    touch $net
  }
  lappend ::used_spares [list $name $master]
}

global_route -start_incremental

# held start, beside the address generator
# The room decision comes from a small gate 0.25 mm from the nearest spare, too weak for the
# wire, so the held start is taken a cycle later from registered values. The new register keeps
# the decision with a due cell, and the existing one the decision with room. Two spare buffers on
# the way repeat the 1.9 mm to the configuration block.
wire_spare spare_31_1 inv_2 [list A $due_n Y $due]
wire_spare spare_31_13 dfrtp_2 [list D $due CLK $address_leaf RESET_B $address_reset Q $start_due]
wire_spare spare_31_10 mux2_2 [list S $start_pending_n A1 $start_due X $cell_held]
wire_spare spare_31_3 buf_4 [list A $cell_held X $cell_held_repeated]
wire_spare spare_22_3 buf_4 [list A $cell_held_repeated X $cell_held_middle]
wire_spare spare_14_3 buf_4 [list A $cell_held_middle X $cell_held_far]

# sticky bit, beside the configuration block
wire_spare spare_6_4 nand2_2 [list A $write_status B $write_data6 Y $keep_n]
wire_spare spare_6_8 a21oi_2 [list A1 $stall A2 $keep_n B1 $cell_held_far Y $stall_next_n]
wire_spare spare_6_1 inv_2 [list A $stall_next_n Y $stall_next]
wire_spare spare_6_12 dfrtp_2 [list D $stall_next CLK $config_leaf RESET_B $config_reset Q $stall]

# status read, bit 6 of the reply register
# A completed read of STATUS loads the reply register with bit 6 at 0 through the existing D
# logic, so the patch ORs the sticky bit in on that strobe. The strobe exists already, from a
# small gate, and a spare buffer halfway repeats it. The OR sits behind the crossing's 11.1 ns
# budget into the reply register, so it takes the quickest pin of the spare OAI there, and its
# second OR input keeps its tie.
wire_spare spare_10_3 buf_4 [list A $status_read X $status_read_far]
wire_spare spare_6_5 nand2_2 [list A $status_read_far B $stall Y $stall_read_n]
wire_spare spare_6_2 inv_2 [list A $read6_d Y $read6_old_n]
wire_spare spare_6_9 o21ai_2 [list A1 $stall_read_n B1 $read6_old_n Y $read6_next]
set read6_pin [$read6_flop findITerm D]
$read6_pin disconnect
connect_held $read6_pin $read6_next
touch $read6_d

write_verilog $eco_dir/${design}_c1_patched.v
puts "patch: [llength $used_spares] spares, [llength $cut_ties] ties cut, [dict size $touched_nets] nets to route"

# routing of the touched nets
# Only these nets lose their wires. The router keeps the rest, though it may move neighbours to
# make room, which sign-off's frozen check counts.
dict for {name net} $touched_nets {
  set routed [$net getWire]
  if {$routed ne "NULL"} { odb::dbWire_destroy $routed }
}
global_route -end_incremental -congestion_report_file $report_dir/c1_congestion.rpt
detailed_route -output_drc $report_dir/c1_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $layers(signal_top)
global_connect

# antennas, checked with OpenROAD as sign-off does
# No diode can be added, so a fault here stops the stage.
set antenna_def $eco_dir/antenna.def
write_def $antenna_def
set checker [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
exec env ANTENNA_DEF=$antenna_def ANTENNA_REPORT=$report_dir/c1_antenna.rpt $checker -no_splash \
  -threads $thread_count -exit [file join $flow_root flow antenna_check.tcl] > $report_dir/c1_antenna.log 2>@1
file delete $antenna_def

proc count_lines {file pattern} {
  set count 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match $pattern $line]} { incr count }
  }
  close $handle
  return $count
}

set antenna_faults [count_lines $report_dir/c1_antenna.rpt *VIOLATED*]
set route_faults [count_lines $report_dir/c1_route_drc.rpt "violation type*"]

# base layers against C
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $base $name] || [dict get $base $name] ne $now} { lappend changed_cells $name }
}
if {[dict size $base] != [llength [$block getInsts]]} { lappend changed_cells "(cell count)" }

# timing on extracted wires
extract_as_signoff final
file copy -force $eco_dir/final/${design}_ss_100C_1v60.spef $output.spef
file copy -force $eco_dir/final/${design}_ff_n40C_1v95.spef ${output}_fast.spef
read_sdc $shift_sdc
set final_shift [timing_figures]
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/c1_shift_hold.rpt
read_sdc $func_sdc
set final_func [timing_figures]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_dir/c1_setup.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/c1_setup_worst.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/c1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/c1_electrical.rpt

# new paths, at both corners
set new_paths $report_dir/c1_new_paths.rpt
file delete $new_paths
foreach {title options} [list \
    "into the sticky bit" [list -to [get_pins spare_6_12/D]] \
    "out of the sticky bit" [list -from [get_pins spare_6_12/CLK]] \
    "into bit 6 of the reply register" [list -to [get_pins {u_config.reg_read_data[6]$_DFFE_PP_/D}]] \
    "into the registered decision" [list -to [get_pins spare_31_13/D]] \
    "through the held start" [list -through [get_pins spare_31_10/X]]] {
  foreach kind {max min} {
    report_checks -path_delay $kind {*}$options -fields {slew cap} -digits 3 >> $new_paths
  }
}
report_net -digits 3 [$config_leaf getName] > $report_dir/c1_clock_leaves.rpt
report_net -digits 3 [$address_leaf getName] >> $report_dir/c1_clock_leaves.rpt
write_metrics c1

set summary [open $report_dir/c1_summary.txt w]
foreach line [concat [list \
    "C1 stepping ECO of [file tail $start_db]" \
    "" \
    "func before: [join $start_func {; }]" \
    "func after:  [join $final_func {; }]" \
    "shift before: [join $start_shift {; }]" \
    "shift after:  [join $final_shift {; }]" \
    "" \
    "spares used: [llength $used_spares]" ] \
    [lmap used $used_spares { format "  %-12s %s" {*}$used }] [list \
    "ties cut: [llength $cut_ties]" \
    "nets routed: [dict size $touched_nets]" \
    "clock leaves: [$address_leaf getName], [$config_leaf getName]" \
    "core reset nets: [$address_reset getName], [$config_reset getName]" \
    "router violations: $route_faults" \
    "antenna faults: $antenna_faults" \
    "base-layer cells changed: [llength $changed_cells]"]] {
  puts $summary $line
  puts $line
}
close $summary

write_db $output.odb
write_def $output.def
write_verilog $output.v
write_verilog -include_pwr_gnd ${output}_power.v
write_sdc $output.sdc

if {[llength $changed_cells]} { error "base layers changed: [lrange $changed_cells 0 9]" }
if {$route_faults > 0} { error "$route_faults router violations on the routed patch" }
if {$antenna_faults > 0} { error "$antenna_faults antenna faults on the routed patch" }
