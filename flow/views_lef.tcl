# Hand-off abstract and netlist

set odb_file [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "build/flow/results/6_final.odb"}]
set out_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
if {![file exists $odb_file]} {
  puts "views: FAIL $odb_file is missing"
  exit 1
}

# Write the abstract with every used layer blocked
read_db $odb_file
set lef_file $out_dir/hoodoo_corr.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Stretch each obstruction over the whole outline
# The bloated obstructions end at the lowest shape, 10.71 um above the south
# edge, which would leave that strip open to the chip's router on every layer.
# The integration notes (Routing over the block) keep the chip off every
# layer below TopMetal2 over the block, so each obstruction is widened to the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_rect [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
  [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set stream [open $lef_file]
set lines [split [read $stream] "\n"]
close $stream
set output {}
set in_obstruction 0
set layers 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s} $line]} {
    lappend output $line "     $die_rect"
    incr layers
    continue
  } elseif {$in_obstruction && [regexp {^\s*RECT\s} $line]} {
    continue
  }
  lappend output $line
}
set stream [open $lef_file w]
puts -nonewline $stream [join $output "\n"]
close $stream
puts "views: wrote $lef_file, $layers layers blocked over the die"

# Write the netlist with the antenna diodes
# The flow's own netlist leaves the diodes out with the fill, but the layout
# and the SPEF contain them. Read against that netlist, the SPEF of run R13
# lost 21 loads that its RC trees reach through a diode pin. Only cells
# without signal pins are left out here.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend fill_masters [$master getName]
    }
  }
}
set netlist_file $out_dir/hoodoo_corr.v
write_verilog -remove_cells $fill_masters $netlist_file
puts "views: wrote $netlist_file without [join $fill_masters {, }]"
