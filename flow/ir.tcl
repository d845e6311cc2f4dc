# Static IR drop of the finished block, fed at its met5 pins on the west and east edges
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

read_liberty $ir(lib)
foreach lib $macro_libs { read_liberty $lib }
read_db $build_dir/7_finish.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_thread_count $thread_count
set_wire_values
estimate_parasitics -placement

# Without the workload, every net toggles at the same rate. Each SRAM is taken at its estimated
# total power, which already holds what its Liberty view charges.
set_power_activity -global -activity $ir(activity)
set_power_activity -input -activity $ir(activity)
report_power > $report_dir/8_ir_power.rpt
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $bank_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir(bank_mw) * 1e-3}]
  } elseif {$master_name eq $table_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir(table_mw) * 1e-3}]
  }
}

set dbu [$block getDbUnitsPerMicron]
set report [open $report_dir/8_ir.txt w]
set worst 0.0
foreach {net_name volts} [list $grid(power_net) $ir(voltage) $grid(ground_net) 0.0] {
  set sources $build_dir/8_ir_$net_name.vsrc
  set file [open $sources w]
  set points [dict create]
  # The met5 pins run the whole length of each strap, and the chip feeds them only where they meet
  # the west and east edges, so each source sits at a strap end.
  set die [$block getDieArea]
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set size [expr {min([$box getDX], [$box getDY])}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        foreach x [list [expr {[$box xMin] + $size / 2.0}] [expr {[$box xMax] - $size / 2.0}]] {
          if {abs($x - [$die xMin]) > $size && abs($x - [$die xMax]) > $size} { continue }
          dict set points [format "%.3f, %.3f, %.3f" [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {double($size) / $dbu}]] 1
        }
      }
    }
  }
  foreach point [dict keys $points] {
    puts $file "$point, [format %.2f $volts]"
  }
  close $file
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  with_output_to_variable text {
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $report_dir/8_ir_$net_name.csv
  }
  puts $text
  puts $report $text
  if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V} $text -> drop]} {
    close $report
    error "no IR drop figure for $net_name"
  }
  set percent [expr {100.0 * $drop / $ir(voltage)}]
  puts $report [format "%s drop %.2f mV, %.2f %% of %.2f V" $net_name [expr {$drop * 1e3}] $percent $ir(voltage)]
  set worst [expr {max($worst, $percent)}]
}
close $report
puts [exec cat $report_dir/8_ir.txt]
if {$worst > $ir(limit_pct)} { error [format "IR drop %.2f %% exceeds %.1f %%" $worst $ir(limit_pct)] }
