# Traces the stitched scan chains of a layout database and writes its netlist for the shift simulation

set database $::env(SCAN_DB)
set out_dir $::env(SCAN_OUT_DIR)

if {![file exists $database]} {
  error "$database is missing"
}
file mkdir $out_dir
read_db $database
set block [ord::get_db_block]

proc master_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {__(buf|clkbuf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $name]} {
    return buffer
  }
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $name]} {
    return inverter
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Follows a net through buffers and inverters to every scan data pin and scan output that it
# reaches. Each hit is {kind object inversions}.
proc scan_loads {net inversions} {
  set hits {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} { lappend hits [list port $bterm $inversions] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend hits [list flop $inst $inversions]
      continue
    }
    set kind [master_kind $inst]
    if {$kind eq "other"} { continue }
    set next [output_net $inst]
    if {$next eq "NULL"} { continue }
    lappend hits {*}[scan_loads $next [expr {$inversions + ($kind eq "inverter")}]]
  }
  return $hits
}

# Follows a clock pin back through gates, buffers and inverters to its input port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set next ""
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next $input; break }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

# chains
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0} { error "no scan_in ports" }
set lengths {}
set inverted {}
set clocks {}
set report [open $out_dir/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "chain $chain: scan ports missing"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    error "chain $chain: scan_in\[$chain\] is unconnected"
  }

  set length 0
  set inversions 0
  set visited [dict create]
  set first_clock ""
  while {1} {
    set hits [scan_loads $net $inversions]
    if {[llength $hits] != 1} {
      set names [lmap hit $hits {[lindex $hit 1] getName}]
      error "chain $chain: after $length flops the chain reaches [llength $hits] scan loads ($names)"
    }
    lassign [lindex $hits 0] kind object inversions
    if {$kind eq "port"} {
      if {[$object getName] ne [$out_port getName]} {
        error "chain $chain: ends at [$object getName]"
      }
      break
    }
    if {[dict exists $visited [$object getName]]} {
      error "chain $chain: loops back to [$object getName]"
    }
    dict set visited [$object getName] 1
    # The shift test counts one cycle for each flop, which holds only for rising-edge flops.
    if {[$object findITerm CLK_N] ne "NULL"} {
      error "chain $chain: [$object getName] is a falling-edge flop"
    }
    set clock [clock_port [$object findITerm CLK]]
    if {$first_clock eq ""} { set first_clock $clock }
    if {$clock ni {clk ring_clk} || $clock ne $first_clock} {
      error "chain $chain: [$object getName] is clocked from '$clock', the chain's head from '$first_clock'"
    }
    incr length
    set q [$object findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      error "chain $chain: [$object getName] has no Q net"
    }
    set net [$q getNet]
  }
  lappend lengths $length
  lappend inverted [expr {$inversions % 2}]
  lappend clocks [expr {$first_clock eq "ring_clk"}]
  puts $report [format "chain %d clock %-8s length %5d inverted %d" $chain $first_clock $length [expr {$inversions % 2}]]
}

# Every scan flop must sit on a chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
set chained [tcl::mathop::+ {*}$lengths]
puts $report "scan flops $scan_flops, on chains $chained"
close $report
puts [string trim [exec cat $out_dir/chains.txt]]
if {$scan_flops != $chained} {
  error "[expr {$scan_flops - $chained}] scan flops are on no chain"
}

write_verilog $out_dir/neckar_ciu.v

# Lengths for the testbench, written last, since the make rule takes this file as the sign
# that the step finished.
set header [open $out_dir/chains.svh w]
puts $header "localparam int CHAINS = $chain_count;"
puts $header "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $header "localparam bit CHAIN_INVERTED \[CHAINS\] = '{[join $inverted {, }]};"
puts $header "localparam bit CHAIN_ON_RING_CLOCK \[CHAINS\] = '{[join $clocks {, }]};"
close $header
