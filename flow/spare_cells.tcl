# Spare cells of the C stepping, for later metal-only fixes
# One group of spare gates and flops sits at each point of a grid over the core, wherever the
# point is clear of the macros. Every input pin of a spare has a tie cell of its own that holds it
# low, the flops' clocks with them, so that no spare is a clock sink. Tie cells shared by a whole
# group, and later by the inputs of one spare, crowded their contacts and broke the mcon spacing
# rule.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set power_net [$block findNet $grid(power_net)]
set ground_net [$block findNet $grid(ground_net)]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {int($spare(macro_clearance) * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc spare_clear {x y} {
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} { return 0 }
  }
  return 1
}

proc spare_place {inst x y} {
  $inst setLocation [to_grid [expr {double($x) / $::dbu}] $::dbu] [to_grid [expr {double($y) / $::dbu}] $::dbu]
  $inst setPlacementStatus PLACED
  [$inst findITerm VPWR] connect $::power_net
  [$inst findITerm VGND] connect $::ground_net
}

set group_count 0
set spare_cells {}
for {set column 0} {$column < $spare(columns)} {incr column} {
  for {set row 0} {$row < $spare(rows)} {incr row} {
    set x [expr {int([$core xMin] + ($column + 0.5) * [$core dx] / $spare(columns))}]
    set y [expr {int([$core yMin] + ($row + 0.5) * [$core dy] / $spare(rows))}]
    if {![spare_clear $x $y]} { continue }
    incr group_count
    set index 0
    foreach {master count} $spare(mix) {
      for {set copy 0} {$copy < $count} {incr copy} {
        set name spare_${group_count}_[incr index]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        spare_place $inst $x $y
        lappend spare_cells $inst
        set pin_index 0
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} { continue }
          set tie [odb::dbInst_create $block [[ord::get_db] findMaster $place(tie_master)] ${name}_tie_[incr pin_index]]
          spare_place $tie $x $y
          set low [odb::dbNet_create $block ${name}_low_$pin_index]
          [$tie findITerm LO] connect $low
          $iterm connect $low
          lappend spare_cells $tie
        }
      }
    }
  }
}

# Repairs may not size or remove the spares.
foreach inst $spare_cells {
  set_dont_touch [get_cells [$inst getName]]
}
puts "spare cells: $group_count groups, [llength $spare_cells] cells with their tie cells"
