# spare cell groups

# Groups of spare gates on a grid over the logic area, for later metal-only changes. Each group has
# its own tie cell for every input, and nothing in the flow may change or remove them. The kit has
# no multiplexer, so an AND-OR (AO22) stands for it.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(($macro_halo + 1.0) * $dbu)}]

# the macro outlines with their halo
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc inside_keepout {x y} {
  global keepouts
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $box
    }
  }
  return ""
}

# grid points over the core, moved off a macro to its nearer side
lassign $spare_grid columns rows
set step_x [expr {([$core xMax] - [$core xMin]) / $columns}]
set step_y [expr {([$core yMax] - [$core yMin]) / $rows}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $step_x)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $step_y)}]
    set box [inside_keepout $x $y]
    if {$box ne ""} {
      lassign $box x1 y1 x2 y2
      set left [expr {$x1 - 2 * $dbu}]
      set right [expr {$x2 + 2 * $dbu}]
      set x [expr {($x - $x1 < $x2 - $x && $left > [$core xMin]) || $right >= [$core xMax] ? $left : $right}]
    }
    lappend points [list $x $y]
  }
}

# place each group's cells side by side around its point, inputs on the group's tie cell
set group 0
set cells 0
foreach point $points {
  lassign $point x y
  set name [format "spare_%02d" $group]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block ${name}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set offset [[$tie getMaster] getWidth]
  set index 0
  foreach master $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$index]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
    incr index
    incr cells
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  incr group
}
puts "spares: $group groups of [llength $spare_cells] cells, $cells cells"
