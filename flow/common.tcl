# Shared steps of the layout scripts

# The SRAMs have a typical view only, which both corners share.
proc read_libraries {} {
  define_corners slow fast
  read_liberty -corner slow $::slow_lib
  read_liberty -corner fast $::fast_lib
  foreach lib $::macro_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc to_grid {value dbu} {
  set step [expr {round($::manufacturing_grid * $dbu)}]
  return [expr {round($value * $dbu / $step) * $step}]
}

proc set_wire_values {} {
  source $::wire(layer_values)
  set_wire_rc -signal -layers $::wire(signal_layers)
  set_wire_rc -clock -layers $::wire(clock_layers)
}

# Extracts the routed wires once for each corner with that corner's rules, writes the SPEF files
# (a list of corner and file) and has the timer read each for its own corner.
proc extract_corners {files} {
  define_process_corner -ext_model_index 0 X
  foreach {corner file} $files {
    extract_parasitics -ext_model_file $::wire(rules,$corner)
    write_spef $file
  }
  foreach {corner file} $files {
    read_spef -corner $corner $file
  }
}

# Steps that only the layout tool in use offers live with its make include, which names their
# folder in FLOW_HOOKS. Without it a hook does nothing.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} { return }
  set file [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $file]} { uplevel #0 [list source $file] }
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Follows a clock pin back through gates, buffers and inverters to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A A_N} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { set next $candidate; break }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

proc clock_pin {inst} {
  foreach pin {CLK CLK_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return ""
}

# Area, utilization and timing figures of a stage, one per line
proc write_metrics {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set areas [dict create cell 0.0 tap 0.0 macro 0.0 fill 0.0]
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      dict set areas macro [expr {[dict get $areas macro] + $area}]
    } elseif {[$master getName] eq $::floorplan(tap_master)} {
      dict set areas tap [expr {[dict get $areas tap] + $area}]
    } elseif {[$master isFiller]} {
      dict set areas fill [expr {[dict get $areas fill] + $area}]
    } else {
      dict set areas cell [expr {[dict get $areas cell] + $area}]
      incr cell_count
    }
  }
  set file [open $::report_dir/${stage}_metrics.txt w]
  puts $file "cells                $cell_count"
  puts $file "cell_area_um2        [format %.1f [dict get $areas cell]]"
  puts $file "tap_area_um2         [format %.1f [dict get $areas tap]]"
  puts $file "macro_area_um2       [format %.1f [dict get $areas macro]]"
  puts $file "core_area_um2        [format %.1f $core_area]"
  puts $file "utilization          [format %.4f [expr {([dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]) / $core_area}]]"
  puts $file "setup_wns_ns         [format %.3f [sta::worst_slack -max]]"
  puts $file "setup_tns_ns         [format %.3f [sta::total_negative_slack -max]]"
  puts $file "hold_wns_ns          [format %.3f [sta::worst_slack -min]]"
  puts $file "hold_tns_ns          [format %.3f [sta::total_negative_slack -min]]"
  puts $file "slew_violations      [sta::max_slew_violation_count]"
  puts $file "cap_violations       [sta::max_capacitance_violation_count]"
  puts $file "fanout_violations    [sta::max_fanout_violation_count]"
  close $file
  puts [exec cat $::report_dir/${stage}_metrics.txt]
}
