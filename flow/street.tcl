set block [ord::get_db_block]
set region [$block findRegion street]
set group [$block findGroup street]
set box [lindex [$region getBoundaries] 0]

# data nets of the pass-through
set nets [dict create]
foreach inst [$region getRegionInsts] {
  foreach pin {D Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [$iterm getNet] 1
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match pt_* [$bterm getName]]} {
    dict set nets [$bterm getNet] 1
  }
}

# buffers that repair put on those nets inside the street join it, so that legalization keeps them there
set joined 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set touches 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" && [dict exists $nets [$iterm getNet]]} {
        set touches 1
      }
    }
    if {$touches} {
      $region addInst $inst
      $group addInst $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          dict set nets [$iterm getNet] 1
        }
      }
      incr joined
      set changed 1
    }
  }
}
puts "street: $joined buffers joined"
