# Holds a placed DEF (CHECK_DEF) and the layout settings to the floorplan and scan targets
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

set utilization_tolerance 0.01
set ratio_tolerance 0.005
set misses 0

proc result {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
  if {!$ok} { incr ::misses }
}

if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
  puts "MISS no placed DEF given in CHECK_DEF"
  exit 1
}
set def_dir [file dirname [file normalize $::env(CHECK_DEF)]]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline_ratio [expr {abs($ratio - $floorplan(aspect)) <= $ratio_tolerance * $floorplan(aspect)}] \
  [format "%.4f against %.2f" $ratio $floorplan(aspect)]
if {$floorplan(die_width) ne ""} {
  result frozen_outline [expr {abs([um [$die dx]] - $floorplan(die_width)) < 1 && abs([um [$die dy]] - $floorplan(die_height)) < 1}] \
    [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]]
}

# starting utilization, from the netlist figures that the floorplan worked with
set outline_report [file join $def_dir reports 1_floorplan.txt]
if {![file exists $outline_report]} {
  result start_utilization 0 "no $outline_report"
} else {
  set figures [dict create]
  foreach line [split [exec cat $outline_report] "\n"] {
    if {[llength $line] >= 2} { dict set figures [lindex $line 0] [lindex $line 1] }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set start [expr {([dict get $figures cell_area_um2] + [dict get $figures macro_area_um2]) / $core_area}]
  result start_utilization [expr {abs($start - $floorplan(utilization)) <= $utilization_tolerance}] \
    [format "%.4f against %.2f +- %.2f" $start $floorplan(utilization) $utilization_tolerance]
}

# macros
set banks [dict create]
set table_inst ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $bank_master && [regexp {u_bank_([ab])([0-3])[./]u_macro$} [$inst getName] -> set_name column]} {
    dict set banks $set_name$column $inst
  } elseif {$master_name eq $table_master} {
    set table_inst $inst
  }
}
result macro_count [expr {[dict size $banks] == 8 && $table_inst ne ""}] "[dict size $banks] banks, table [expr {$table_inst ne {} ? {found} : {missing}}]"
if {[dict size $banks] != 8 || $table_inst eq ""} {
  puts "$misses misses"
  exit 1
}

proc pin_box {inst pin} {
  set iterm [$inst findITerm $pin]
  return [$iterm getBBox]
}

set grid_step [expr {round($manufacturing_grid * $dbu)}]
set macros [concat [dict values $banks] [list $table_inst]]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  result placed:$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  result grid:$name [expr {[$box xMin] % $grid_step == 0 && [$box yMin] % $grid_step == 0}] \
    [format "%.3f %.3f" [um [$box xMin]] [um [$box yMin]]]
  result inside:$name [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "inside the core"
  foreach other $macros {
    if {$other eq $inst} { continue }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      result overlap:$name 0 "overlaps [$other getName]"
    }
  }
}

# two rows of four, A mirrored on top, read data facing the channel
set channel_bottom [[[dict get $banks b0] getBBox] yMax]
set channel_top [[[dict get $banks a0] getBBox] yMin]
for {set column 0} {$column < 4} {incr column} {
  set a [dict get $banks a$column]
  set b [dict get $banks b$column]
  result orient:a$column [expr {[$a getOrient] eq $floorplan(bank_orient,a)}] [$a getOrient]
  result orient:b$column [expr {[$b getOrient] eq $floorplan(bank_orient,b)}] [$b getOrient]
  result column:$column [expr {[[$a getBBox] xMin] == [[$b getBBox] xMin] && [[$a getBBox] yMin] > [[$b getBBox] yMax]}] \
    "a$column above b$column"
  result read_port:a$column [expr {[[pin_box $a {dout1[0]}] yMin] == [[$a getBBox] yMin]}] "dout1 on the channel edge"
  result read_port:b$column [expr {[[pin_box $b {dout1[0]}] yMax] == [[$b getBBox] yMax]}] "dout1 on the channel edge"
  result write_port:a$column [expr {[[pin_box $a {din0[0]}] yMax] == [[$a getBBox] yMax]}] "din0 on the north edge"
  result write_port:b$column [expr {[[pin_box $b {din0[0]}] yMin] == [[$b getBBox] yMin]}] "din0 on the south edge"
  foreach row {a b} {
    set inst [dict get $banks $row$column]
    if {[[$inst getBBox] yMin] != [[[dict get $banks ${row}0] getBBox] yMin]} {
      result row:$row$column 0 "not in line with ${row}0"
    }
  }
  if {$column > 0} {
    set gap [um [expr {[[$a getBBox] xMin] - [[[dict get $banks a[expr {$column - 1}]] getBBox] xMax]}]]
    result gap:$column [expr {$gap >= $floorplan(bank_gap_min) - 0.5}] [format "%.2f um" $gap]
  }
}
set west_strip [um [expr {[[[dict get $banks a0] getBBox] xMin] - [$core xMin]}]]
set east_strip [um [expr {[$core xMax] - [[[dict get $banks a3] getBBox] xMax]}]]
result end_strips [expr {$west_strip >= $floorplan(end_strip_min) - 0.5 && $east_strip >= $floorplan(end_strip_min) - 0.5}] \
  [format "west %.2f east %.2f um" $west_strip $east_strip]

set table_box [$table_inst getBBox]
result table_orient [expr {[$table_inst getOrient] eq $floorplan(table_orient)}] [$table_inst getOrient]
result table_place [expr {[$table_box yMin] > $channel_bottom && [$table_box yMax] < $channel_top \
  && [$table_box xMax] < [[[dict get $banks a1] getBBox] xMin]}] "west end of the channel"
set table_read [pin_box $table_inst {dout1[0]}]
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
result table_read_port [expr {[$table_read yMax] == [$table_box yMax] && [$table_box yMax] < $channel_middle}] \
  "dout1 faces the middle of the channel"

# keep-outs and rows
set keepout [expr {round($floorplan(keepout) * $dbu)}]
set short_rows 0
set rows_under_macros 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < round($floorplan(short_row) * $dbu)} { incr short_rows }
  foreach inst $macros {
    set mbox [$inst getBBox]
    if {[$box xMin] < [$mbox xMax] + $keepout && [$mbox xMin] - $keepout < [$box xMax] \
        && [$box yMin] < [$mbox yMax] + $keepout && [$mbox yMin] - $keepout < [$box yMax]} {
      incr rows_under_macros
    }
  }
}
result short_rows [expr {$short_rows == 0}] "$short_rows rows under $floorplan(short_row) um"
result keepout_rows [expr {$rows_under_macros == 0}] "$rows_under_macros rows within $floorplan(keepout) um of a macro"
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $keepout && [$mbox xMin] - $keepout < [$box xMax] \
        && [$box yMin] < [$mbox yMax] + $keepout && [$mbox yMin] - $keepout < [$box yMax]} {
      incr intruders
    }
  }
}
result keepout_cells [expr {$intruders == 0}] "$intruders cells within $floorplan(keepout) um of a macro"

# pin sides and the detector order
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return none
}
set wrong_side {}
set signal_layers_bad {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isSpecial]} { continue }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} { lappend wrong_side "$name:unplaced"; continue }
  switch -glob -- $name {
    pc_* { set expected west }
    det_* { set expected east }
    ring_in_* - ring_out_* { set expected north }
    default { set expected south }
  }
  set side [pin_side $bterm]
  if {$side ne $expected} { lappend wrong_side "$name:$side" }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] > 4} { lappend signal_layers_bad $name }
  }
}
result pin_sides [expr {[llength $wrong_side] == 0}] [expr {[llength $wrong_side] ? [lrange $wrong_side 0 9] : "pc west, det east, ring north, rest south"}]

set east_found {}
foreach pin $pins(east) {
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { lappend east_found [list $pin -1]; continue }
  lappend east_found [list $pin [[[lindex [$bterm getBPins] 0] getBBox] yMin]]
}
set placed_order [lmap item [lsort -integer -index 1 $east_found] {lindex $item 0}]
result detector_order [expr {$placed_order eq $pins(east)}] "south to north: [lindex $pins(east) 0] .. [lindex $pins(east) end]"

# routing layers and grid
result signal_layers [expr {$layers(signal) eq "met1-met4" && $layers(clock) eq "met1-met4" && [llength $signal_layers_bad] == 0}] \
  "signal $layers(signal), clock $layers(clock), pins [expr {[llength $signal_layers_bad] ? $signal_layers_bad : {below met5}}]"
foreach net_name [list $grid(power_net) $grid(ground_net)] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { result grid:$net_name 0 "no supply net"; continue }
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [[$box getTechLayer] getName]
      set direction [expr {[$box getDX] > [$box getDY] ? "horizontal" : "vertical"}]
      if {[$box getDX] > 100 * $dbu || [$box getDY] > 100 * $dbu} { dict lappend straps $layer $direction }
    }
  }
  set met4 [lsort -unique [expr {[dict exists $straps met4] ? [dict get $straps met4] : {}}]]
  set met5 [lsort -unique [expr {[dict exists $straps met5] ? [dict get $straps met5] : {}}]]
  set others [lsearch -all -inline -not -regexp [dict keys $straps] {^met[145]$}]
  result grid:$net_name [expr {$met4 eq "vertical" && $met5 eq "horizontal" && [llength $others] == 0}] \
    "met4 $met4, met5 $met5[expr {[llength $others] ? ", also $others" : ""}]"
  set pin_sides {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set side [expr {[$box xMin] <= [$die xMin] ? "west" : ([$box xMax] >= [$die xMax] ? "east" : "inner")}]
        lappend pin_sides $layer:$side
      }
    }
  }
  set pin_sides [lsort -unique $pin_sides]
  result grid_pins:$net_name [expr {$pin_sides eq {met5:east met5:west}}] $pin_sides
}

# scan chains
set twins [lsort -unique [dict values $scan(map)]]
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $twins [[$inst getMaster] getName]] >= 0} { dict set scan_flops $inst 0 }
}
# Scan flops and the scan output reached from a net, also through repair and hold buffers
proc scan_successor {net out_net} {
  set flops {}
  set found_out 0
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} { continue }
    dict set seen $current 1
    if {$current eq $out_net} { set found_out 1 }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [dict exists $::scan_flops $inst]} {
        lappend flops $inst
      } elseif {[regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
  }
  return [list $flops $found_out]
}

set chained 0
set lengths {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set in_port [$block findBTerm "$scan(in_port)\[$chain\]"]
  set out_port [$block findBTerm "$scan(out_port)\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
    result chain:$chain 0 "ports missing or unconnected"
    continue
  }
  set out_net [$out_port getNet]
  set net [$in_port getNet]
  set clocks {}
  set length 0
  set last ""
  set broken ""
  while 1 {
    lassign [scan_successor $net $out_net] next found_out
    if {$found_out && [llength $next] == 0} { break }
    if {[llength $next] != 1} {
      set broken [expr {[llength $next] ? "fork after [$net getName]" : "ends at net [$net getName]"}]
      break
    }
    set next [lindex $next 0]
    if {[dict get $scan_flops $next]} { set broken "loops at [$next getName]"; break }
    dict set scan_flops $next 1
    incr length
    lappend clocks [clock_root [clock_pin $next]]
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} { set broken "Q of [$next getName] is open"; break }
  }
  set clocks [lsort -unique $clocks]
  set expected [expr {$chain == $scan(ring_chain) ? $scan(ring_clock) : $scan(core_clock)}]
  set ends_on_sync 0
  if {$last ne ""} {
    foreach pattern $scan(sync_patterns) {
      if {[string match $pattern [$last getName]]} { set ends_on_sync 1 }
    }
  }
  result chain:$chain [expr {$broken eq "" && $clocks eq $expected && !$ends_on_sync && $length > 0}] \
    "length $length clock $clocks[expr {$broken ne {} ? ", $broken" : ""}][expr {$ends_on_sync ? ", ends on a synchronizer" : ""}]"
  incr chained $length
  if {$chain != $scan(ring_chain)} { lappend lengths $length }
}
result chain_cover [expr {$chained == [dict size $scan_flops]}] "$chained of [dict size $scan_flops] scan flops in chains"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result chain_balance [expr {$spread <= 2}] "core chains differ by $spread"
}
set plain 0
foreach inst [$block getInsts] {
  if {[dict exists [dict create {*}$scan(map)] [[$inst getMaster] getName]]} { incr plain }
}
result scan_replaced [expr {$plain == 0}] "$plain flops without scan"

# placed timing
set metrics_file [file join $def_dir reports 4_place_metrics.txt]
if {![file exists $metrics_file]} {
  result placed_setup 0 "no $metrics_file"
} else {
  set wns [lindex [regexp -inline -line {^setup_wns_ns\s+(\S+)} [exec cat $metrics_file]] 1]
  result placed_setup [expr {$wns ne "" && $wns >= $place(setup_limit)}] "worst setup slack $wns ns, limit $place(setup_limit)"
}

puts "$misses misses"
exit [expr {$misses > 0}]
