# Area share of hold buffers in the standard-cell area of a layout database

set database $::env(HOLD_DB)
set out_file $::env(HOLD_REPORT)
set limit_percent 8.0
# a later stepping's bound on the count
set limit_count [expr {[info exists ::env(HOLD_MAX_COUNT)] ? $::env(HOLD_MAX_COUNT) : ""}]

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

# What each hold buffer delays: the input pins at the end of its chain of hold buffers. A chain
# that ends only on scan data pins (SCD) or scan enables (SCE) of the flops and clock gates is a
# shift link, one that ends only on other pins is functional, and one that reaches both is mixed.
proc chain_ends {inst} {
  set ends {}
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} { continue }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} { continue }
        set load_inst [$load getInst]
        if {[string match $::prefix* [$load_inst getName]]} {
          lappend pending $load_inst
        } else {
          lappend ends [[$load getMTerm] getName]
        }
      }
      foreach bterm [[$iterm getNet] getBTerms] { lappend ends port }
    }
  }
  return $ends
}
set kinds [dict create scan 0 functional 0 mixed 0 none 0]
set kind_area [dict create scan 0.0 functional 0.0 mixed 0.0 none 0.0]
foreach inst [$block getInsts] {
  if {![string match $prefix* [$inst getName]]} { continue }
  set ends [chain_ends $inst]
  set shift 0
  set other 0
  foreach pin $ends {
    if {$pin in {SCD SCE}} { incr shift } else { incr other }
  }
  set kind [expr {!$shift && !$other ? "none" : ($shift && $other ? "mixed" : ($shift ? "scan" : "functional"))}]
  dict incr kinds $kind
  set master [$inst getMaster]
  dict set kind_area $kind [expr {[dict get $kind_area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[dict get $kinds none]} {
  error "[dict get $kinds none] hold buffers drive no input pin"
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
foreach kind {scan functional mixed} label {"ending on scan data or enable pins" "ending on functional pins" "ending on both"} {
  set line [format "  %-10s %6d cells %10.1f um2, %s" $kind [dict get $kinds $kind] [dict get $kind_area $kind] $label]
  puts $report $line
  puts $line
}
dict for {name count} $masters {
  set line [format "  %-32s %6d" $name $count]
  puts $report $line
  puts $line
}

set misses {}
if {$share > $limit_percent} {
  lappend misses "[format %.2f $share] % over [format %.1f $limit_percent] %"
}
if {$limit_count ne "" && $hold_count > $limit_count} {
  lappend misses "$hold_count cells over $limit_count"
}
if {[llength $misses]} {
  set verdict "hold-buffers: FAIL, [join $misses {, }]"
} else {
  set verdict "hold-buffers: PASS"
}
puts $report $verdict
puts $verdict
close $report
if {[llength $misses]} {
  exit 1
}
