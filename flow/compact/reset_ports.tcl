# each reset port drives one buffer. The reset synchronizers' kit mux is kept from repair, so the flow puts no
# buffer at these ports, and repair's rebuffering had left a synchronizer flop on the presetn port net itself
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_4]
foreach port {rst_n presetn} {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set buffer [odb::dbInst_create $block $master ${port}_buffer]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $buffered
    $inst setDoNotTouch $kept
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  puts "reset ports: $port drives ${port}_buffer, which drives [llength $loads] pins"
}
