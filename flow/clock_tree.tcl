# Clock tree of the C stepping, built level by level from the sinks up
# Every sink of a clock ends up the same number of cells below the port. A clock gate takes the
# place of a tree buffer at the level that its own subtree reaches.

proc tree_center {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Load of a group in pF: its pins, and a star of wires from its centre scaled to a Steiner tree
proc tree_load {items {share ""}} {
  if {$share eq ""} { set share $::tree(steiner_share) }
  lassign [tree_center $items] center_x center_y
  set length 0.0
  foreach item $items {
    set length [expr {$length + abs([lindex $item 0] - $center_x) + abs([lindex $item 1] - $center_y)}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[llength $items] * $::tree(pin_cap) + $length / $dbu * $share * $::tree(wire_cap)}]
}

proc tree_extent {items axis} {
  set values [lmap item $items {lindex $item $axis}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Splits {x y iterm} items into groups of at most size items and limit pF by cutting the longer
# side, at a multiple of size where the group is too large.
proc tree_split {items size limit} {
  if {[llength $items] <= $size && ([llength $items] == 1 || [tree_load $items] <= $limit)} {
    return [list $items]
  }
  set axis [expr {[tree_extent $items 0] >= [tree_extent $items 1] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set groups [expr {max(2, int(ceil([llength $items] / double($size))))}]
  set cut [expr {int(ceil($groups / 2.0)) * $size}]
  if {$cut >= [llength $items]} { set cut [expr {[llength $items] / 2}] }
  return [concat [tree_split [lrange $sorted 0 [expr {$cut - 1}]] $size $limit] \
    [tree_split [lrange $sorted $cut end] $size $limit]]
}

proc tree_cell {name master x y input_pin output_pin} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  lappend ::tree(cells) $name
  $inst setLocation [expr {int($x - [$cell getWidth] / 2)}] [expr {int($y - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm $output_pin] connect $net
  return [list [$inst findITerm $input_pin] $net]
}

# Drives each group from a new buffer at its centre and returns the buffers' inputs as items.
proc tree_level {items size limit master prefix} {
  return [tree_drive [tree_split $items $size $limit] $master $prefix]
}

proc tree_drive {groups master prefix} {
  set inputs {}
  foreach group $groups {
    lassign [tree_center $group] x y
    lassign [tree_cell ${prefix}_[incr ::tree(count)] $master $x $y A X] input net
    foreach item $group { [lindex $item 2] connect $net }
    lappend inputs [list $x $y $input]
  }
  return $inputs
}

proc tree_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Builds the tree below a net and leaves the net driving at most tree(fanout) items. A gate's
# own subtree is built first, and the gate then counts as an item at the height that it reached.
# Returns the height and the items left on the net, whose driver may take final_load pF.
proc tree_build {net prefix final_load} {
  set by_height [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    lassign [tree_point $iterm] x y
    set height 0
    if {[string match *lclkp* [[$inst getMaster] getName]]} {
      set gate_prefix [string map {\\ "" . _ [ _ ] _} [$inst getName]]
      set gate_net [[$inst findITerm GCLK] getNet]
      lassign [tree_build $gate_net $gate_prefix $::tree(gate_load)] sub_height sub_items
      set height [expr {$sub_height + 1}]
      tree_gate_driver $inst $gate_net $gate_prefix $sub_items
      dict set ::tree(gate_height) [$inst getName] $height
    }
    $iterm disconnect
    dict lappend by_height $height [list $x $y $iterm]
  }
  set top [tcl::mathfunc::max {*}[dict keys $by_height]]
  set items {}
  for {set height 0} {1} {incr height} {
    if {[dict exists $by_height $height]} { set items [concat $items [dict get $by_height $height]] }
    if {![llength $items]} { continue }
    set size [expr {$height ? $::tree(fanout) : $::tree(leaf_size)}]
    set limit [expr {$height ? $::tree(load) : $::tree(leaf_load)}]
    if {$height == 0 && $prefix in $::tree(paired)} {
      set size $::tree(pair_leaf_size)
      set limit $::tree(pair_leaf_load)
    }
    if {$height >= $top && [llength $items] <= $size && [tree_load $items] <= min($limit, $final_load)} { break }
    if {$height >= $top && [llength [tree_split $items $size $limit]] == [llength $items]} { break }
    set master [expr {$height ? $::tree(buffer) : $::tree(leaf_buffer)}]
    if {$height == 0 && $prefix in $::tree(paired)} {
      # The paired leaves are grouped on the clock pin load of their registers.
      set pin_cap $::tree(pin_cap)
      set ::tree(pin_cap) $::tree(pair_sink_pin_cap)
      set groups [tree_pull [tree_split $items $size $limit] $::tree(pair_pull)]
      set items [tree_drive $groups $master ${prefix}_leaf]
      set ::tree(pin_cap) $pin_cap
      continue
    }
    if {$height in {1 2} && $prefix in $::tree(paired)} {
      set items [tree_pairs $items $size $limit $master $prefix $height]
      continue
    }
    set items [tree_level $items $size $limit $master ${prefix}_[expr {$height ? "level$height" : "leaf"}]]
  }
  foreach item $items { [lindex $item 2] connect $net }
  return [list $height $items]
}

# A clock gate drives about as much as a two-fold buffer. Where the items under a gate, with their
# wire taken as a whole star, load it more than tree(gate_drive_load), a buffer beside the gate
# drives them, as a cell of the tree, so that balancing sizes it and counts its delay. The gate
# keeps its height.
proc tree_gate_driver {gate net prefix items} {
  if {[tree_load $items 1.0] <= $::tree(gate_drive_load)} { return }
  foreach item $items { [lindex $item 2] disconnect }
  set box [$gate getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [tree_cell ${prefix}_driver $::tree(buffer) $x $y A X] input driven
  foreach item $items { [lindex $item 2] connect $driven }
  $input connect $net
}

# Moves each register of a group the share pull of its way towards the group's centre, where its
# leaf will stand, since the leaf's wire switches every cycle and the register's data wires far
# less often. Legalization follows later. Returns the groups with the moved clock pins.
proc tree_pull {groups pull} {
  if {$pull <= 0} { return $groups }
  set moved {}
  foreach group $groups {
    lassign [tree_center $group] center_x center_y
    set items {}
    foreach item $group {
      lassign $item x y iterm
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend items $item
        continue
      }
      set dx [expr {int($pull * ($center_x - $x))}]
      set dy [expr {int($pull * ($center_y - $y))}]
      lassign [$inst getLocation] inst_x inst_y
      $inst setLocation [expr {$inst_x + $dx}] [expr {$inst_y + $dy}]
      lappend items [list [expr {$x + $dx}] [expr {$y + $dy}] $iterm]
    }
    lappend moved $items
  }
  return $moved
}

# Inverter pairs: under a net named in tree(paired), the leaves are grouped apart from the gates
# at their height, and each such group's cell and its leaves later become inverters, which drive a
# pF for about two thirds of a clock buffer's energy. Gates driving their registers directly stay
# under buffers, so that every sink keeps an even count of inversions. One level up the pairs are
# grouped apart again, since a pair is faster than a gate and its leaf, and the cells above can
# then be sized to match them. Returns the new items.
proc tree_pairs {items size limit master prefix height} {
  set pairs {}
  set others {}
  foreach item $items {
    set name [[[lindex $item 2] getInst] getName]
    if {($height == 1 && [string match ${prefix}_leaf_* $name]) || ($height == 2 && $name in $::tree(inverted))} {
      lappend pairs $item
    } else {
      lappend others $item
    }
  }
  set result {}
  if {[llength $pairs]} {
    if {$height == 1} {
      set pin_cap $::tree(pin_cap)
      set ::tree(pin_cap) $::tree(pair_pin_cap)
      set above [tree_level $pairs $::tree(pair_fanout) $limit $master ${prefix}_level1]
      set ::tree(pin_cap) $pin_cap
      foreach item [concat $pairs $above] {
        lappend ::tree(inverted) [[[lindex $item 2] getInst] getName]
      }
    } else {
      set pin_cap $::tree(pin_cap)
      set ::tree(pin_cap) $::tree(pair_top_pin_cap)
      set above [tree_level $pairs $size $limit $master ${prefix}_level$height]
      set ::tree(pin_cap) $pin_cap
    }
    set result $above
  }
  if {[llength $others]} {
    set result [concat $result [tree_level $others $size $limit $master ${prefix}_level$height]]
  }
  return $result
}

# Inversion cell by cell. A cell that drives clock pins itself (registers, macros, gates) must
# leave an even count of inversions on its output, since the gates and registers take the true
# clock; a cell that drives only other cells of the tree may turn it either way. From the port,
# and from each gate's output, the plan takes for every cell the choice that leaves the most
# inverters below, which are faster than buffers and drive a pF for less energy. Gates keep their
# place and their polarity. Returns the names of the cells to invert.
proc tree_parity_loads {inst} {
  set children {}
  set sinks 0
  foreach iterm [[[tree_output $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set load [$iterm getInst]
    if {[tree_is_cell $load] && ![string match *lclkp* [[$load getMaster] getName]]} {
      lappend children $load
    } else {
      incr sinks
    }
  }
  return [list $children $sinks]
}

# Most inverters below a cell whose input carries parity, and whether the cell itself inverts
proc tree_parity_best {inst parity} {
  set key [$inst getName],$parity
  if {[dict exists $::tree(parity_plan) $key]} { return [dict get $::tree(parity_plan) $key] }
  lassign [tree_parity_loads $inst] children sinks
  set best -1
  set choice 0
  foreach invert {1 0} {
    set out [expr {$parity ^ $invert}]
    if {$sinks && $out} { continue }
    set score $invert
    foreach child $children {
      set score [expr {$score + [lindex [tree_parity_best $child $out] 0]}]
    }
    if {$score > $best} {
      set best $score
      set choice $invert
    }
  }
  dict set ::tree(parity_plan) $key [list $best $choice]
  return [list $best $choice]
}

proc tree_parity_assign {inst parity} {
  set invert [lindex [tree_parity_best $inst $parity] 1]
  set names [expr {$invert ? [list [$inst getName]] : {}}]
  foreach child [lindex [tree_parity_loads $inst] 0] {
    set names [concat $names [tree_parity_assign $child [expr {$parity ^ $invert}]]]
  }
  return $names
}

proc tree_parity {roots} {
  set ::tree(parity_plan) [dict create]
  set names {}
  foreach root $roots { set names [concat $names [tree_parity_assign $root 0]] }
  return $names
}

# Replaces a tree buffer by an inverter in its place.
proc tree_invert {inst {master ""}} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  if {$master eq ""} { set master $::tree(inverter) }
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $input
  [$inverter findITerm Y] connect $output
}

# balancing
# Each tree cell takes the size that brings the mean latency of a few sinks below it closest to
# the median of its level, top level first, within the edge rate that its place allows. Early
# branches get smaller cells, which also saves power.

proc tree_output {inst} {
  foreach name {X Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return ""
}

proc tree_is_cell {inst} {
  return [expr {[$inst getName] in $::tree(cells)}]
}

# Returns the cell's height above its sinks and up to four sink clock pins below it.
proc tree_walk {inst} {
  set loads {}
  foreach iterm [[[tree_output $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set children {}
  foreach iterm $loads {
    if {[tree_is_cell [$iterm getInst]]} { lappend children [$iterm getInst] }
  }
  if {![llength $children]} {
    set picks [lsort -unique [list 0 [expr {[llength $loads] / 3}] [expr {2 * [llength $loads] / 3}] [expr {[llength $loads] - 1}]]]
    return [list 1 [lmap index $picks {lindex $loads $index}]]
  }
  set height 0
  set sinks {}
  foreach child [lsort -unique [list [lindex $children 0] [lindex $children end]]] {
    lassign [tree_walk $child] child_height child_sinks
    set height [expr {max($height, $child_height + 1)}]
    set sinks [concat $sinks [lrange $child_sinks 0 1]]
  }
  return [list $height $sinks]
}

proc tree_latency {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set pin [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    with_output_to_variable report {report_arrival -scene $::tree(balance_corner) -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
      error "no rising clk arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc tree_family {master} {
  foreach {pattern sizes} $::tree(families) {
    if {[regexp "^sky130_fd_sc_hd__${pattern}_\[0-9\]+\$" $master]} {
      return [lmap size $sizes {string cat sky130_fd_sc_hd__ $pattern _ $size}]
    }
  }
  return {}
}

proc tree_balance {} {
  set block [ord::get_db_block]
  set by_height [dict create]
  foreach name $::tree(cells) {
    set inst [$block findInst $name]
    lassign [tree_walk $inst] height sinks
    dict lappend by_height $height [list $inst $sinks]
  }
  set changed 0
  # With tree(pair_leaf_sizing) smallest, each paired leaf first takes the smallest inverter whose
  # edge is fast enough, and the levels above are then sized to match what that gives.
  if {$::tree(pair_leaf_sizing) eq "smallest" && [dict exists $by_height 1]} {
    set kept {}
    foreach cell [dict get $by_height 1] {
      set inst [lindex $cell 0]
      if {[lsearch $::tree(inverted) [$inst getName]] < 0} {
        lappend kept $cell
        continue
      }
      set start [[$inst getMaster] getName]
      set output [get_pins "[$inst getName]/[[[tree_output $inst] getMTerm] getName]"]
      set best [lindex [tree_family $start] end]
      foreach master [tree_family $start] {
        $inst swapMaster [[ord::get_db] findMaster $master]
        if {[get_property $output slew_max] <= $::tree(pair_leaf_slew)} {
          set best $master
          break
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $start} { incr changed }
    }
    dict set by_height 1 $kept
  }
  foreach height [lsort -integer -decreasing [dict keys $by_height]] {
    set cells [dict get $by_height $height]
    if {![llength $cells]} { continue }
    set latencies [lsort -real [lmap cell $cells {tree_latency [lindex $cell 1]}]]
    set target [lindex $latencies [expr {[llength $latencies] / 2}]]
    foreach cell $cells {
      lassign $cell inst sinks
      set slew_limit [expr {$height == 1 ? $::tree(leaf_slew) : $::tree(slew)}]
      set paired_leaf [expr {$height == 1 && [lsearch $::tree(inverted) [$inst getName]] >= 0}]
      if {$paired_leaf} { set slew_limit $::tree(pair_leaf_slew) }
      set start [[$inst getMaster] getName]
      set output [get_pins "[$inst getName]/[[[tree_output $inst] getMTerm] getName]"]
      # Of the sizes whose edge is fast enough, a cell takes the smallest that comes within
      # tree(size_tolerance) of the best match to the aim, since the tree's power goes with its
      # cells' size. A cell that no size serves takes the largest.
      set misses {}
      foreach master [tree_family $start] {
        $inst swapMaster [[ord::get_db] findMaster $master]
        if {[get_property $output slew_max] > $slew_limit} { continue }
        lappend misses $master [expr {abs([tree_latency $sinks] - $target)}]
      }
      set best [lindex [tree_family $start] end]
      if {[llength $misses]} {
        set least [tcl::mathfunc::min {*}[dict values $misses]]
        foreach {master miss} $misses {
          set tolerance [expr {[string match $::tree(power_cells) [$inst getName]] ? $::tree(size_tolerance) : 0.0}]
          if {$miss <= $least + $tolerance} {
            set best $master
            break
          }
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $start} { incr changed }
    }
    puts [format "tree balance: height %d, %d cells, median %.3f ns" $height [llength $cells] $target]
  }
  puts "tree balance: $changed cells resized"
}

# Tail trim. Balancing matches each level to its median at the fast corner, and the branches that
# no size brings down to it stay late at the slow one. Here the latest clock pin at the slow
# corner, on placement estimates and with the late derate, is brought down by taking the next
# larger size of the cell on its way from the port that gains it most, until every clock pin is
# within limit ns or no size gains a picosecond.
proc tree_sink_pin {iterm} {
  return [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc tree_path_cells {iterm} {
  set cells {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { break }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "" || ![tree_is_cell [$driver getInst]]} { break }
    set inst [$driver getInst]
    lappend cells $inst
    set iterm ""
    foreach name {A CLK} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} { break }
  }
  return $cells
}

proc tree_trim {limit} {
  set block [ord::get_db_block]
  set sinks {}
  foreach name $::tree(cells) {
    set inst [$block findInst $name]
    foreach iterm [[[tree_output $inst] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![tree_is_cell [$iterm getInst]]} { lappend sinks $iterm }
    }
  }
  set stuck [dict create]
  set upsized 0
  while {1} {
    set worst ""
    set worst_arrival $limit
    foreach iterm $sinks {
      if {[dict exists $stuck $iterm]} { continue }
      set arrival [get_property [tree_sink_pin $iterm] arrival_max_rise]
      if {$arrival > $worst_arrival} {
        set worst $iterm
        set worst_arrival $arrival
      }
    }
    if {$worst eq ""} { break }
    set pin [tree_sink_pin $worst]
    set best ""
    set best_arrival [expr {$worst_arrival - 0.001}]
    foreach inst [tree_path_cells $worst] {
      set start [[$inst getMaster] getName]
      set family [tree_family $start]
      set index [lsearch $family $start]
      if {$index < 0 || $index == [llength $family] - 1} { continue }
      set larger [lindex $family [expr {$index + 1}]]
      $inst swapMaster [[ord::get_db] findMaster $larger]
      set arrival [get_property $pin arrival_max_rise]
      $inst swapMaster [[ord::get_db] findMaster $start]
      if {$arrival < $best_arrival} {
        set best [list $inst $larger]
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      dict set stuck $worst 1
      continue
    }
    lassign $best inst larger
    [lindex $best 0] swapMaster [[ord::get_db] findMaster $larger]
    incr upsized
  }
  set late [dict size $stuck]
  puts [format "tree trim: %d cells upsized, %d clock pins left over %.3f ns" $upsized $late $limit]
}

# Clock pins below a tree cell, through gates
proc tree_sink_count {inst} {
  set name [$inst getName]
  if {[dict exists $::tree(sink_count) $name]} { return [dict get $::tree(sink_count) $name] }
  set count 0
  foreach iterm [[[tree_output $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set load [$iterm getInst]
    if {[tree_is_cell $load]} {
      incr count [tree_sink_count $load]
    } else {
      incr count
    }
  }
  dict set ::tree(sink_count) $name $count
  return $count
}

proc tree_group_sinks {prefix} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] != 0} { continue }
    if {[string match *lclkp* [[$inst getMaster] getName]]} { continue }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend sinks $iterm }
  }
  return $sinks
}

# Tree cells whose clock pins all belong to one group, ordered from the port down
proc tree_group_cells {sinks} {
  set members [dict create]
  foreach iterm $sinks { dict set members [[$iterm getInst] getName] 1 }
  set counts [dict create]
  foreach iterm $sinks {
    foreach inst [tree_path_cells $iterm] { dict incr counts [$inst getName] }
  }
  set cells {}
  dict for {name count} $counts {
    set inst [[ord::get_db_block] findInst $name]
    if {$count == [tree_sink_count $inst]} { lappend cells [list $inst [llength [tree_path_cells [$inst findITerm [expr {[string match *lclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]]]] }
  }
  return [lmap cell [lsort -integer -index 1 $cells] {lindex $cell 0}]
}

proc tree_latest {pins} {
  set latest 0.0
  foreach pin $pins { set latest [expr {max($latest, [get_property $pin arrival_max_rise])}] }
  return $latest
}

proc tree_every {items step} {
  set picked {}
  for {set index 0} {$index < [llength $items]} {incr index $step} { lappend picked [lindex $items $index] }
  return $picked
}

# Hold alignment. Where registers of one group load registers of another through short paths, as
# the staged configuration words load the active ones, a capture group clocked later than its
# launch group needs a hold buffer on nearly every bit (1,477 of the 2,315 hold buffers of run 15's
# first layout). For each {launch capture margin} of tree(hold_align), the launch registers are
# taken gate by gate. Under a gate whose registers arrive earlier at the fast corner than the
# capture group's mean plus margin, the tree cells that clock those registers alone are made
# smaller, top first and one size at a time within their edge limit, until they do. Launch
# registers already late enough are left alone, and no register may come later at the slow corner
# than tree(trim_limit) or the capture group's latest, whichever is later.
proc tree_hold_align {launch capture margin} {
  set ::tree(sink_count) [dict create]
  set launch_sinks [tree_group_sinks $launch]
  set capture_sinks [tree_group_sinks $capture]
  if {![llength $launch_sinks] || ![llength $capture_sinks]} {
    error "tree hold alignment: no registers under $launch or $capture"
  }
  set capture_mean [tree_latency [tree_every $capture_sinks 8]]
  set bound [expr {max($::tree(trim_limit), [tree_latest [lmap iterm $capture_sinks {tree_sink_pin $iterm}]])}]
  set before [tree_latency [tree_every $launch_sinks 8]]
  # launch registers by the gate above them
  set by_gate [dict create]
  foreach iterm $launch_sinks {
    set gate ""
    foreach inst [tree_path_cells $iterm] {
      if {[string match *lclkp* [[$inst getMaster] getName]]} {
        set gate [$inst getName]
        break
      }
    }
    dict lappend by_gate $gate $iterm
  }
  set downsized 0
  set moved 0
  dict for {gate sinks} $by_gate {
    set sample [tree_every $sinks 4]
    set pins [lmap iterm $sinks {tree_sink_pin $iterm}]
    set mean [tree_latency $sample]
    if {$mean >= $capture_mean + $margin} { continue }
    incr moved
    set cells [tree_group_cells $sinks]
    set progress 1
    while {$mean < $capture_mean + $margin && $progress} {
      set progress 0
      foreach inst $cells {
        set start [[$inst getMaster] getName]
        set family [tree_family $start]
        set index [lsearch $family $start]
        if {$index <= 0} { continue }
        set output [get_pins "[string map {\\ ""} [$inst getName]]/[[[tree_output $inst] getMTerm] getName]"]
        set slew_limit [expr {[lsearch $::tree(inverted) [$inst getName]] >= 0 || [string match *_leaf_* [$inst getName]] ? $::tree(leaf_slew) : $::tree(slew)}]
        $inst swapMaster [[ord::get_db] findMaster [lindex $family [expr {$index - 1}]]]
        set later [tree_latency $sample]
        if {[get_property $output slew_max] > $slew_limit || $later <= $mean || [tree_latest $pins] > $bound} {
          $inst swapMaster [[ord::get_db] findMaster $start]
          continue
        }
        set mean $later
        incr downsized
        set progress 1
        if {$mean >= $capture_mean + $margin} { break }
      }
    }
  }
  set after [tree_latency [tree_every $launch_sinks 8]]
  puts [format "tree hold alignment: %s %.3f to %.3f ns at the fast corner against %s %.3f ns; %d of %d gates' registers moved, %d cells made smaller" \
    $launch $before $after $capture $capture_mean $moved [dict size $by_gate] $downsized]
}
