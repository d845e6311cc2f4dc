# Scan replacement: every flop becomes its scan twin, with the test enable on scan_en
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/1_floorplan.odb
set block [ord::get_db_block]
array set scan_twin $scan(map)

set enable_port [$block findBTerm $scan(enable)]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "port $scan(enable) is missing or unconnected"
}
set enable_net [$enable_port getNet]

set twins [lsort -unique [dict values $scan(map)]]
set clock_gates {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
array set replaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [lsearch -exact $twins $master_name] >= 0} { continue }
  if {![info exists scan_twin($master_name)]} {
    if {[$master isSequential] && [lsearch -exact $clock_gates $master_name] < 0} {
      error "[$inst getName] ($master_name) has no scan equivalent"
    }
    continue
  }

  # The twin has two more pins, so the instance is rebuilt under its own name rather than swapped.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $scan_twin($master_name)] $name]
  foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
  [$twin findITerm SCE] connect $enable_net
  incr replaced($master_name)
}

set report [open $report_dir/2_scan.txt w]
set total 0
foreach master_name [lsort [array names replaced]] {
  puts $report [format "%-28s -> %-28s %6d" $master_name $scan_twin($master_name) $replaced($master_name)]
  incr total $replaced($master_name)
}
puts $report "replaced $total"
close $report
puts [exec cat $report_dir/2_scan.txt]

write_db $build_dir/2_scan.odb
