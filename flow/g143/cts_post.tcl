# the memory branches start from two trunks on the clk port's net, ahead of the register tree and its delay,
# so that every memory can lead its registers by the plan's 1.5 ns. Tapped from the tree, the branches to the
# memories farthest from the west edge led by 1.0 ns at most, and the port's net alone would pass the fanout
# limit
set block [ord::get_db_block]
set db [ord::get_db]

# the port buffers are kept from repair, which had removed those of ts_valid and evt_ready for their paths
# into the ingress: a port that switches needs one. Their nets stay free, so that antenna repair can reach
# the long input wires
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    }
  }
}
puts "port buffers: $kept kept from repair"
set port_net [$block findNet clk]
set root ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root [$iterm getInst]
  }
}
lassign [$root getLocation] x y

# the register tree starts behind a delay of about 0.45 ns at the slow corner, which the branches skip
set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd2_1] clk_trunk_delay]
$delay setLocation $x $y
$delay setPlacementStatus PLACED
set delay_out [odb::dbNet_create $block clk_trunk_delay_out]
$delay_out setSigType CLOCK
[$delay findITerm A] connect $port_net
[$delay findITerm X] connect $delay_out
set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clk_trunk_buffer]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set trunk [odb::dbNet_create $block clk_trunk]
$trunk setSigType CLOCK
[$buffer findITerm A] connect $delay_out
[$buffer findITerm X] connect $trunk
[$root findITerm A] disconnect
[$root findITerm A] connect $trunk

set ::memory_trunk_nets {}
foreach index {0 1} {
  set trunk_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clk_memory_trunk_$index]
  $trunk_buffer setLocation $x $y
  $trunk_buffer setPlacementStatus PLACED
  set memory_net [odb::dbNet_create $block clk_memory_$index]
  $memory_net setSigType CLOCK
  [$trunk_buffer findITerm A] connect $port_net
  [$trunk_buffer findITerm X] connect $memory_net
  lappend ::memory_trunk_nets $memory_net
}
puts "memory trunks: clk_memory_0 and clk_memory_1 beside the tree root [$root getName]"

# the base's memory branches, the grade's second pass over them, then the base's steps after the tree
# (flow/cts_post.tcl): port budgets count from the mean arrival of the built tree, so the constraints are read
# again before repair
source $::env(TSA_ROOT)/flow/memory_clock.tcl
source $::env(TSA_ROOT)/flow/memory_branches.tcl
set ::clock_tree_built 1
read_sdc $::env(TSA_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
