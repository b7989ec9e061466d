# Block pin tables

# Usage: openroad -exit -no_init -threads 2 scripts/pin_table.tcl
# Environment: PINS_ODB (default build/flow/results/6_final.odb), PINS_OUT
# (default build/layout_checks/pin_table.rst).

set odb_file [expr {[info exists ::env(PINS_ODB)] ? $::env(PINS_ODB) : "build/flow/results/6_final.odb"}]
set out_file [expr {[info exists ::env(PINS_OUT)] ? $::env(PINS_OUT) : "build/layout_checks/pin_table.rst"}]

# Read the routed database
if {![file exists $odb_file]} {
  puts "pins: FAIL $odb_file is missing"
  exit 1
}
puts "pins: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set west_edge [expr {[$die xMin] / $dbu}]
set south_edge [expr {[$die yMin] / $dbu}]
set east_edge [expr {[$die xMax] / $dbu}]
set north_edge [expr {[$die yMax] / $dbu}]

# Sort every signal pin onto the edge that it touches
foreach edge {north west east south} {
  set pins($edge) {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    puts "pins: FAIL [$bterm getName] has [llength $bpins] pins, expected one shape"
    exit 1
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x_low [expr {[$box xMin] / $dbu}]
  set x_high [expr {[$box xMax] / $dbu}]
  set y_low [expr {[$box yMin] / $dbu}]
  set y_high [expr {[$box yMax] / $dbu}]
  set x_center [expr {($x_low + $x_high) / 2.0}]
  set y_center [expr {($y_low + $y_high) / 2.0}]
  if {$y_high == $north_edge} {
    lappend pins(north) [list [$bterm getName] $layer [expr {$x_center - $west_edge}]]
  } elseif {$x_low == $west_edge} {
    lappend pins(west) [list [$bterm getName] $layer [expr {$y_center - $south_edge}]]
  } elseif {$x_high == $east_edge} {
    lappend pins(east) [list [$bterm getName] $layer [expr {$y_center - $south_edge}]]
  } else {
    lappend pins(south) [list [$bterm getName] $layer $x_center]
  }
}
foreach edge {north west east south} {
  set pins($edge) [lsort -real -index 2 $pins($edge)]
  puts "pins: [llength $pins($edge)] on the $edge edge"
}
if {[llength $pins(south)]} {
  puts "pins: FAIL [llength $pins(south)] pins off the north, west and east edges, first [lindex $pins(south) 0 0]"
  exit 1
}

# Write one row per north pin, west to east
set rule "=====  ====================  ======  ===========  ====="
set lines [list $rule [format "%-5s  %-20s  %-6s  %-11s  %s" Order Pin Layer "Offset (um)" Side] $rule]
set order 0
foreach pin $pins(north) {
  lassign $pin name layer offset
  incr order
  lappend lines [format "%-5d  %-20s  %-6s  %11.2f  north" $order "``$name``" $layer $offset]
}
lappend lines $rule ""

# Write one row per bus on the west and east edges, south to north
set rule "====================  ======  =====  ====  ===========  ==========="
lappend lines $rule [format "%-20s  %-6s  %-5s  %-4s  %-11s  %s" Pins Layer Side Bits "First (um)" "Last (um)"] $rule
foreach edge {west east} {
  set groups {}
  foreach pin $pins($edge) {
    lassign $pin name layer offset
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      set bus $name
      set bit ""
    }
    if {[llength $groups] && [lindex $groups end 0] eq $bus} {
      lassign [lindex $groups end] bus first_bit last_bit count layer first last
      set groups [lreplace $groups end end [list $bus $first_bit $bit [incr count] $layer $first $offset]]
    } else {
      lappend groups [list $bus $bit $bit 1 $layer $offset $offset]
    }
  }
  foreach group $groups {
    lassign $group bus first_bit last_bit count layer first last
    set label [expr {$first_bit eq "" ? $bus : "$bus\[$first_bit:$last_bit\]"}]
    lappend lines [format "%-20s  %-6s  %-5s  %4d  %11.2f  %11.2f" "``$label``" $layer $edge $count $first $last]
  }
}
lappend lines $rule

# Save the tables
file mkdir [file dirname $out_file]
set stream [open $out_file w]
puts $stream [join $lines "\n"]
close $stream
puts "pins: wrote $out_file"
