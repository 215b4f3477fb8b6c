# the scan enable and the two synchronized resets reach up to 11,800 pins; repair gives them deep chains of
# small buffers, so their trees are rebuilt here as planned trees of fanout 8 on the placed loads, and kept
# from later repair
set block [ord::get_db_block]
set ::tree_fanout 8

# repair builds these trees of buffers and inverter pairs
proc is_buffer {inst} {
  string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match {sg13g2_inv_*} [[$inst getMaster] getName]
}

proc output_net {inst} {
  set pin [$inst findITerm X]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Y]
  }
  $pin getNet
}

# the buffers and inverters below a net and the pins that they finally drive, all of the net's polarity
proc tree_of {net} {
  set buffers {}
  set loads {}
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set next {}
    foreach {current inverted} $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {([is_buffer $inst] || [is_inverter $inst]) && [output_net $inst] ne "NULL"} {
          lappend buffers $inst
          lappend next [output_net $inst] [expr {$inverted ^ [is_inverter $inst]}]
        } elseif {$inverted} {
          error "[[$iterm getInst] getName] takes [$net getName] inverted"
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }
  list $buffers $loads
}

proc point_of {iterm} {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# groups of at most fanout points, cut across the longer side into parts of whole groups
proc groups_of {points} {
  set fanout $::tree_fanout
  if {[llength $points] <= $fanout} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set count [expr {([llength $points] + $fanout - 1) / $fanout}]
  set cut [expr {($count / 2) * [llength $points] / $count}]
  concat [groups_of [lrange $sorted 0 [expr {$cut - 1}]]] [groups_of [lrange $sorted $cut end]]
}

proc centre_of {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [$box xMin] [$box yMin]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "[$net getName] has no driver"
}

proc build_tree {root prefix} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set fanout $::tree_fanout
  lassign [tree_of $root] buffers loads

  # back to one net
  foreach load $loads {
    $load disconnect
    $load connect $root
  }
  foreach buffer $buffers {
    set net [output_net $buffer]
    odb::dbInst_destroy $buffer
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # level by level from the loads up, larger cells as the groups spread
  set points [lmap load $loads {point_of $load}]
  set cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  # a speed grade may start with larger cells
  if {[info exists ::fanout_tree_cells]} {
    set cells $::fanout_tree_cells
  }
  set level 0
  set made 0
  set kept {}
  while {[llength $points] > $fanout} {
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set next {}
    set index 0
    foreach group [groups_of $points] {
      set name ${prefix}_${level}_$index
      set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
      set net [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm X] connect $net
      lappend kept $buffer $net
      $buffer setLocation {*}[lrange [centre_of $group] 0 1]
      $buffer setPlacementStatus PLACED
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [point_of [$buffer findITerm A]]
      incr index
      incr made
    }
    set points $next
    incr level
  }

  # one buffer over the last groups, driven from a buffer beside the root's own driver, so that the long way
  # from the driver is a single wire of the tree and not a net that repair lengthens
  if {$level > 0} {
    set top ""
    foreach {name x y} [list ${prefix}_top {*}[lrange [centre_of $points] 0 1] ${prefix}_driver {*}[driver_point $root]] {
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] $name]
      set net [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm X] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {$top eq ""} {
        foreach point $points {
          [lindex $point 0] connect $net
        }
        set top $buffer
      } else {
        [$top findITerm A] connect $net
        [$buffer findITerm A] connect $root
      }
      lappend kept $buffer $net
      incr made
    }
    incr level 2
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts [format "fanout tree %-28s %6d loads, %5d buffers removed, %5d made in %d levels" [$root getName] \
    [llength $loads] [llength $buffers] $made $level]
}

# the reset roots are the nets above the buffers at the registers' reset pins
proc root_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || !([is_buffer $driver] || [is_inverter $driver])} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set roots [dict create]
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    dict incr roots [root_of [$reset getNet]]
  }
}

# the tree's driver buffer stands at the scan_en pin and is the port's input buffer
build_tree [[$block findBTerm scan_en] getNet] scan_enable_tree
set index 0
dict for {root count} $roots {
  if {$count > 64} {
    build_tree $root reset_tree_$index
    incr index
  }
}
global_connect
