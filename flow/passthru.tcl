set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set street [lindex [[$block findRegion street] getBoundaries] 0]
set core [$block getCoreArea]

# stage flops in bit order, valid first as with the pins
proc bit_of {inst} {
  if {[regexp {\[([0-9]+)\]} [$inst getName] -> bit]} {
    return $bit
  }
  return -1
}
set first {}
set second {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match {u_passthru/stage1_*} [$inst getName]]} {
    lappend first $inst
  } elseif {[string match {u_passthru/pt_o_*} [$inst getName]]} {
    lappend second $inst
  }
}
set first [lsort -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} $first]
set second [lsort -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} $second]

set rows [dict create]
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}

# six columns across the street, filled down from the north edge for stage 1 and up from the south edge for
# stage 2, so that both stages keep the pin order and the gaps take tie cells and clock buffers
set columns 6
set site [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set pitch [expr {([$street dx] / $columns) / $site * $site}]
set depth [expr {([llength $first] + $columns - 1) / $columns}]
foreach {stage edge} [list $first north $second south] {
  set index 0
  foreach inst $stage {
    set column [expr {$index / $depth}]
    set row [expr {$index % $depth}]
    set x [expr {[$street xMin] + $column * $pitch + $site}]
    if {$edge eq "north"} {
      set y [expr {[$core yMax] - ($row + 1) * $row_height}]
    } else {
      set y [expr {[$core yMin] + $row * $row_height}]
    }
    $inst setOrient [dict get $rows $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
}
puts [format "pass-through: %d and %d flops in %d rows at the north and south edges of the street" \
  [llength $first] [llength $second] $depth]
