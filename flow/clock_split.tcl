# Clock net split

# Split the clock nets over the fanout limit
# The tree builder left a few leaf-tree roots driving up to 16 loads (run
# R13), and the repair leaves clock nets alone. Each such buffer gets a clone
# on the same input and at the same place, which takes the loads east of the
# middle, so no level is added to the tree.
set block [ord::get_db_block]
set clones 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [list $iterm [lindex [[$iterm getInst] getLocation] 0]]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![string match sg13g2_buf* [$master getName]]} {
    puts "clock: [$net getName] drives [llength $loads] loads from [$master getName], not split"
    continue
  }
  set clone [odb::dbInst_create $block $master [$inst getName]_split]
  $clone setLocation {*}[$inst getLocation]
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  set clone_net [odb::dbNet_create $block [$net getName]_split]
  $clone_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $clone_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$clone findITerm X] connect $clone_net
  set sorted [lsort -integer -index 1 $loads]
  foreach entry [lrange $sorted [expr {[llength $sorted] / 2}] end] {
    set load [lindex $entry 0]
    $load disconnect
    $load connect $clone_net
  }
  puts "clock: [$net getName] split, [llength $loads] loads on two buffers"
  incr clones
}
puts "clock: $clones clock nets split"
