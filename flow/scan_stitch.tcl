set db [ord::get_db]
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_trace.tcl]

# scan flops by clock domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
if {[lsort [dict keys $flops]] ne {clk pclk}} {
  error "scan flops on clocks [dict keys $flops], expected clk and pclk"
}

# share the chains between the domains so that the longest chain is shortest
set chains $::env(SCAN_CHAINS)
set core_count [llength [dict get $flops clk]]
set apb_count [llength [dict get $flops pclk]]
set best ""
for {set apb_chains 1} {$apb_chains < $chains} {incr apb_chains} {
  set core_chains [expr {$chains - $apb_chains}]
  set longest [expr {max(($core_count + $core_chains - 1) / $core_chains, ($apb_count + $apb_chains - 1) / $apb_chains)}]
  if {$best eq "" || $longest < $best} {
    set best $longest
    set split [dict create clk $core_chains pclk $apb_chains]
  }
}

proc location {inst axis} {
  lindex [$inst getLocation] [expr {$axis eq "x" ? 0 : 1}]
}

# each domain is cut into vertical strips, and a chain runs up the west half of its strip and back down the
# east half, so that it starts and ends near the south edge
set index 0
set report {}
foreach domain {clk pclk} {
  set members [lsort -command {apply {{a b} {expr {[location $a x] - [location $b x]}}}} [dict get $flops $domain]]
  set count [dict get $split $domain]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {[llength $members] * $strip / $count}]
    set last [expr {[llength $members] * ($strip + 1) / $count - 1}]
    set part [lrange $members $first $last]
    set half [expr {[llength $part] / 2}]
    set up [lsort -command {apply {{a b} {expr {[location $a y] - [location $b y]}}}} [lrange $part 0 [expr {$half - 1}]]]
    set down [lsort -command {apply {{a b} {expr {[location $b y] - [location $a y]}}}} [lrange $part $half end]]
    set chain [concat $up $down]

    # no chain ends on a synchronizer's first stage
    set end [expr {[llength $chain] - 1}]
    set position $end
    while {$position > 0 && [first_stage [lindex $chain $position]]} {
      incr position -1
    }
    set kept [lindex $chain $position]
    lset chain $position [lindex $chain $end]
    lset chain $end $kept

    # scan_in[i], through the flops, to scan_out[i]
    set input [$block findBTerm "scan_in\[$index\]"]
    if {[$input getNet] eq "NULL"} {
      $input connect [odb::dbNet_create $block "scan_in\[$index\]"]
    }
    set previous [$input getNet]
    foreach inst $chain {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # the output was tied low, so the tie and any buffer after it go, and the last flop drives it
    set output [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [driver_of $output]
    while {$driver ne ""} {
      set tie [$driver getInst]
      set input [$tie findITerm A]
      set upstream [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
      odb::dbInst_destroy $tie
      set driver ""
      if {$upstream ne "NULL" && [llength [$upstream getITerms]] == 1} {
        set driver [driver_of $upstream]
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED

    lappend report [format "%2d %-4s %4d %s %s" $index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
}
puts "scan stitch: [dict size $flops] domains, longest chain $best"
puts [join $report "\n"]
set out [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $out [join $report "\n"]
close $out
