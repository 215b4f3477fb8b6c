# spare cells for metal and placement ECOs: a group every 300 um or so where logic is placed, and more of them
# beside the PCR loop update and the register file, which the planned ECOs change. Inputs are tied low and the
# gates are kept from repair; the flops stay free, since the tree builder refuses a kept flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::spare_group_cells {
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_and2_1
  sg13g2_or2_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_2
}
set ::spare_flop_cell sg13g2_sdfrbpq_1
set pitch 300.0

proc add_group {name x y flops} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set group_cells $::spare_group_cells
  set flop_cell $::spare_flop_cell
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L_LO] connect $low
  set cells $group_cells
  for {set i 0} {$i < $flops} {incr i} {
    lappend cells $flop_cell
  }
  set members [list $tie]
  set index 0
  foreach cell $cells {
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend members $inst
    incr index
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![string match *sdf* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return [llength $cells]
}

# placed standard cells, and the centre of those under a name
set ::spare_placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    lappend ::spare_placed $inst
  }
}

proc centre_of {pattern} {
  set cells $::spare_placed
  set xs {}
  set ys {}
  foreach inst $cells {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "no placed cells match $pattern"
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# a bin of the grid gets a group if it holds placed logic, at the cell nearest its centre
set step [expr {round($pitch * $dbu)}]
set bins [dict create]
foreach inst $::spare_placed {
  lassign [$inst getLocation] x y
  set column [expr {$x / $step}]
  set row [expr {$y / $step}]
  set centre_x [expr {$column * $step + $step / 2}]
  set centre_y [expr {$row * $step + $step / 2}]
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  set key $column,$row
  if {![dict exists $bins $key] || $distance < [lindex [dict get $bins $key] 0]} {
    dict set bins $key [list $distance $x $y]
  }
}

set total 0
set groups 0
dict for {key spot} $bins {
  lassign $spot distance x y
  incr total [add_group spare_grid_[string map {, _} $key] $x $y [expr {$groups % 4 == 0 ? 1 : 0}]]
  incr groups
}

# closer groups, each with a flop, where the ECOs land
set offset [expr {round(25 * $dbu)}]
foreach {unit pattern} {pcr u_pcr/u_update/* regs u_regs/*} {
  lassign [centre_of $pattern] x y
  set index 0
  foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 1 1} {
    incr total [add_group spare_${unit}_$index [expr {$x + $dx * $offset}] [expr {$y + $dy * $offset}] 1]
    incr index
    incr groups
  }
}
puts "spare cells: $total in $groups groups"
global_connect
