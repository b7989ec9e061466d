# Placed block check

set odb_file [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "build/flow/results/3_3_place_gp.odb"}]
set sdc_file [expr {[info exists ::env(PLACED_SDC)] ? $::env(PLACED_SDC) : $::env(SDC_FILE)}]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_placed: FAIL $message"
}

# Load the database with both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $odb_file
puts "check_placed: $odb_file with $sdc_file"

# Read the constraints and count what they miss
utl::redirectStringBegin
read_sdc $sdc_file
set sdc_log [utl::redirectStringEnd]
set sdc_warnings [regexp -all -line {^\[WARNING} $sdc_log]
if {$sdc_warnings > 0} {
  puts $sdc_log
  fail "reading the SDC gave $sdc_warnings warnings"
} else {
  puts "check_placed: SDC read without warnings"
}

# Check that every endpoint is constrained
# The scan inputs of the flops stay open until the chains are stitched, so
# open SCD and SCE pins are counted apart and not held against the SDC.
set open_scan_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm != "NULL" && [$iterm getNet] == "NULL"} {
      dict set open_scan_pins [string map {\\ ""} [$inst getName]/$pin] 1
    }
  }
}
puts "check_placed: [dict size $open_scan_pins] open scan inputs left for stitching"

utl::redirectStringBegin
check_setup -verbose
set setup_log [utl::redirectStringEnd]
set setup_findings {}
set finding ""
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: (.*)} $line -> finding]} {
    dict set setup_findings $finding {}
  } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $finding != ""} {
    if {![dict exists $open_scan_pins [string map {\\ ""} $pin]]} {
      dict lappend setup_findings $finding $pin
    }
  }
}
dict for {finding pins} $setup_findings {
  if {[regexp {unconstrained endpoints} $finding] && [llength $pins] == 0} {
    continue
  }
  fail "check_setup: $finding"
  foreach pin [lrange $pins 0 19] {
    puts "  $pin"
  }
}

# Check that the macros are legal and apart
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other == $inst} {
      break
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "check_placed: [llength $macros] macros checked"

# Check the supply pins that the last global_connect cannot reach
# Cells added after the grid get their supplies from the final report's
# global_connect, which leaves macros and dont_touch cells alone. In run R49
# the supply pins of the dont_touch spare cells stayed on no net until
# sign-off.
set open_supply {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supply]} {
  fail "[llength $open_supply] supply pins are not connected: [join [lrange $open_supply 0 4] {, }]"
} else {
  puts "check_placed: every supply pin of the macros and dont_touch cells is on a supply net"
}

# Check the grid of every supply net
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
    fail "grid of [$net getName]: $message"
  } else {
    puts "check_placed: grid of [$net getName] is connected"
  }
}

if {$failures > 0} {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: PASS"
