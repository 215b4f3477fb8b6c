# scan chains in shift order, traced back from each scan output through buffers
proc scan_chains {block} {
  set chains {}
  for {set index 0} {[set port [$block findBTerm "scan_out\[$index\]"]] ne "NULL"} {incr index} {
    set net [$port getNet]
    set chain {}
    while {1} {
      set inputs [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]
      if {[llength $inputs] > 0} {
        break
      }
      set driver [driver_of $net]
      if {$driver eq "" || [llength $chain] > 100000} {
        error "scan chain $index is broken at net [$net getName]"
      }
      set inst [$driver getInst]
      if {[$inst findITerm SCD] ne "NULL"} {
        lappend chain [$inst getName]
        set net [[$inst findITerm SCD] getNet]
      } else {
        set net [[$inst findITerm A] getNet]
      }
    }
    lappend chains [lreverse $chain]
  }
  return $chains
}

proc write_chains {chains path} {
  set out [open $path w]
  set index 0
  foreach chain $chains {
    set position 0
    foreach flop $chain {
      puts $out "$index [incr position] $flop"
    }
    incr index
  }
  close $out
}
