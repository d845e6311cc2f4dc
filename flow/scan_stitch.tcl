# Scan stitching by location, sourced by place.tcl after global placement.
# Chains 0 to 6 take the core clock's flops in seven vertical stripes, chain 7 takes the ring clock's flops.
# Each chain climbs the west half of its stripe and comes back down the east half, so both ends lie near the
# south edge where its ports are.

set block [ord::get_db_block]
set twins [lsort -unique [dict values $scan(map)]]

proc port_driven {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![string match *buf* [[$inst getMaster] getName]]} { return 0 }
    set net [$input getNet]
  }
  return 0
}

# flops by clock domain
set domain_flops [dict create $scan(core_clock) {} $scan(ring_clock) {}]
set flop_domain [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $twins [[$inst getMaster] getName]] < 0} { continue }
  set root [clock_root [clock_pin $inst]]
  if {![dict exists $domain_flops $root]} {
    error "scan flop [$inst getName] is clocked from '$root', not from $scan(core_clock) or $scan(ring_clock)"
  }
  dict lappend domain_flops $root $inst
  dict set flop_domain $inst $root
}

# A flop whose data comes from the other domain or from a port, or whose reset comes straight from a
# port, is a synchronizer stage, and a chain that ended on it would show as an unsynchronized crossing.
set sync_stage [dict create]
foreach inst [dict keys $flop_domain] {
  set flagged 0
  foreach pattern $scan(sync_patterns) {
    if {[string match $pattern [$inst getName]]} { set flagged 1 }
  }
  set data_net [[$inst findITerm D] getNet]
  if {$data_net ne "NULL"} {
    set driver [driver_iterm $data_net]
    if {$driver ne "" && [dict exists $flop_domain [$driver getInst]] \
        && [dict get $flop_domain [$driver getInst]] ne [dict get $flop_domain $inst]} {
      set flagged 1
    }
    if {[port_driven $data_net]} { set flagged 1 }
  }
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [port_driven [$iterm getNet]]} { set flagged 1 }
  }
  if {$flagged} { dict set sync_stage $inst 1 }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders one half of a stripe in rows of bin_height, snaking east and west, climbing or descending.
proc snake {flops bin_height climb} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend keyed [list $inst $x [expr {int($y / $bin_height)}]]
  }
  set rows [lsort -unique -integer [lmap item $keyed {lindex $item 2}]]
  if {!$climb} { set rows [lreverse $rows] }
  set order {}
  set east 1
  foreach row $rows {
    set members [lsort -integer -index 1 [lsearch -all -inline -index 2 -integer $keyed $row]]
    if {!$east} { set members [lreverse $members] }
    foreach item $members { lappend order [lindex $item 0] }
    set east [expr {!$east}]
  }
  return $order
}

proc by_x {flops} {
  set keyed [lmap inst $flops {list $inst [lindex [centre $inst] 0]}]
  return [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
}

proc stripe_order {flops bin_height} {
  set by_x [by_x $flops]
  set half [expr {[llength $by_x] / 2}]
  return [concat [snake [lrange $by_x 0 [expr {$half - 1}]] $bin_height 1] \
                 [snake [lrange $by_x $half end] $bin_height 0]]
}

set dbu [$block getDbUnitsPerMicron]
set bin_height [expr {round($scan(row_bin) * $dbu)}]
set chains [dict create]
set core_flops [by_x [dict get $domain_flops $scan(core_clock)]]
set core_chains [expr {$scan(chains) - 1}]
set core_count [llength $core_flops]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $core_count / $core_chains}]
  dict set chains $chain [stripe_order [lrange $core_flops $start [expr {$end - 1}]] $bin_height]
  set start $end
}
dict set chains $scan(ring_chain) [stripe_order [dict get $domain_flops $scan(ring_clock)] $bin_height]

# Negative-edge flops go first so that no bit is lost where they meet rising-edge ones.
proc edge_order {flops} {
  set falling {}
  set rising {}
  foreach inst $flops {
    if {[$inst findITerm CLK_N] ne "NULL"} { lappend falling $inst } else { lappend rising $inst }
  }
  return [concat $falling $rising]
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set stitch_report [open $report_dir/scan_chains.txt w]
dict for {chain flops} $chains {
  if {[llength $flops] == 0} { error "scan chain $chain is empty" }
  set flops [edge_order $flops]

  # never end on a synchronizer stage
  set last [expr {[llength $flops] - 1}]
  set tail $last
  while {$tail >= 0 && [dict exists $sync_stage [lindex $flops $tail]]} { incr tail -1 }
  if {$tail < 0} { error "scan chain $chain holds only synchronizer stages" }
  if {$tail != $last} {
    set keep [lindex $flops $tail]
    set flops [lreplace $flops $tail $tail]
    lappend flops $keep
  }

  set in_port [$block findBTerm "$scan(in_port)\[$chain\]"]
  set out_port [$block findBTerm "$scan(out_port)\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan ports of chain $chain are missing" }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "$scan(in_port)_$chain"]
    $in_port connect $in_net
  }

  set previous $in_net
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $previous
    set previous [q_net $inst]
  }

  # The port was tied low; the tie cell goes if nothing else reads it.
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      if {$loads == 0} {
        set driver [driver_iterm $old_net]
        if {$driver ne ""} {
          set tie [$driver getInst]
          odb::dbNet_destroy $old_net
          if {[string match *conb* [[$tie getMaster] getName]]} {
            set used 0
            foreach iterm [$tie getITerms] {
              if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $tie }
          }
        } else {
          odb::dbNet_destroy $old_net
        }
      }
    }
  }
  $out_port connect $previous

  set first [lindex $flops 0]
  set domain [dict get $flop_domain $first]
  puts $stitch_report [format "chain %d clock %-8s length %5d head %s tail %s" \
    $chain $domain [llength $flops] [$first getName] [[lindex $flops end] getName]]
}
close $stitch_report
puts [exec cat $report_dir/scan_chains.txt]
