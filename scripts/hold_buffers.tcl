# Area share of hold buffers in the standard-cell area of a layout database

set database $::env(HOLD_DB)
set out_file $::env(HOLD_REPORT)
set limit_percent 8.0

# Hold repair names every buffer that it inserts with this prefix, and no other step does.
set prefix hold

if {![file exists $database]} {
  error "$database is missing"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard-cell area counts every placed cell but macros, taps and fillers, as the flow's
# metrics do.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} { continue }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $prefix* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr masters [$master getName]
  }
}
if {$cell_area <= 0.0} {
  error "$database holds no standard cells"
}

set share [expr {100.0 * $hold_area / $cell_area}]
set report [open $out_file w]
foreach line [list \
    "Hold buffers of [file tail $database], cells named $prefix*" \
    [format "standard-cell area  %12.1f um2" $cell_area] \
    [format "hold buffers        %12.1f um2 in %d cells" $hold_area $hold_count] \
    [format "share               %12.2f %% (limit %.1f %%)" $share $limit_percent]] {
  puts $report $line
  puts $line
}
dict for {name count} $masters {
  set line [format "  %-32s %6d" $name $count]
  puts $report $line
  puts $line
}

if {$share > $limit_percent} {
  set verdict "hold-buffers: FAIL, [format %.2f $share] % over [format %.1f $limit_percent] %"
} else {
  set verdict "hold-buffers: PASS"
}
puts $report $verdict
puts $verdict
close $report
if {$share > $limit_percent} {
  exit 1
}
