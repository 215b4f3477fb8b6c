proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  set driver [driver_of $net]
  if {$root eq "" && $driver ne ""} {
    set inst [$driver getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
        break
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# a synchronizer's first stage takes its data straight from a reset port or from a flop of the other clock
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in {rst_n presetn}}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {[$source findITerm SCD] ne "NULL"} {
      set own [clock_root [[$inst findITerm CLK] getNet]]
      return [expr {[clock_root [[$source findITerm CLK] getNet]] ne $own}]
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}
