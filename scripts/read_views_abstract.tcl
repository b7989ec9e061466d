# Hand-off abstract and timing view read-back

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set check_dir [expr {[info exists ::env(VIEWS_CHECK_DIR)] ? $::env(VIEWS_CHECK_DIR) : "build/views_check"}]
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set die_width 2439.36
set die_height 1534.68

set ::failures 0
proc fail {message} {
  puts "views: FAIL $message"
  incr ::failures
}

proc require_file {file} {
  if {![file readable $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
    return 0
  }
  return 1
}

proc port_base {name} {
  regsub {\[\d+\]$} $name "" base
  return $base
}

# Read the netlist's ports, as the func read-back recorded them
set ports [dict create]
if {[require_file $check_dir/ports_func.txt]} {
  set stream [open $check_dir/ports_func.txt]
  foreach line [split [string trim [read $stream]] "\n"] {
    dict set ports [lindex $line 0] [lindex $line 1]
  }
  close $stream
}
puts "views: netlist has [dict size $ports] ports"

# Read the abstract on the kit's technology LEF
set lef $views_dir/hoodoo_corr.lef
set master ""
read_lef $tech_lef
if {[require_file $lef]} {
  if {[catch {read_lef $lef} message]} {
    fail "abstract $lef unreadable: $message"
  } else {
    set master [[ord::get_db] findMaster hoodoo_corr]
    if {$master eq "NULL"} {
      fail "abstract $lef has no macro hoodoo_corr"
      set master ""
    }
  }
}

# Check the size, pins and obstructions of the abstract
# Edges and layers follow the integration notes (section Pins).
set edges {
  smp_data north smp_valid north clk_core north res_ready north res_valid north
  res_slot north res_tx north res_lag north res_data north
  reg_req west reg_we west reg_addr west reg_wdata west reg_ack west reg_rdata west
  clk_reg west rst_reg_n west period_start west rst_core_n west
  scan_en east test_mode east scan_in east scan_out east
}
set edge_layers {north Metal4 west Metal3 east Metal3}
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set power_pins {}
if {$master ne ""} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  puts [format "views: abstract %s, %.3f x %.3f um, %d pins" $lef $width $height [llength [$master getMTerms]]]
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail "abstract is $width x $height um, not the $die_width x $die_height um die"
  }

  # Sort each pin shape to the edge that it touches
  set lef_pins [dict create]
  set edge_counts [dict create]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      set stripes 0
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr stripes
          lappend layers [[$box getTechLayer] getName]
        }
      }
      lappend power_pins $name
      puts "views: abstract $type pin $name, $stripes shapes on [join [lsort -unique $layers] {, }]"
      continue
    }
    dict set lef_pins $name [string tolower [$mterm getIoType]]
    set found {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] == 0} {
          lappend found [list west $layer]
        } elseif {[$box xMax] == [$master getWidth]} {
          lappend found [list east $layer]
        } elseif {[$box yMax] == [$master getHeight]} {
          lappend found [list north $layer]
        } elseif {[$box yMin] == 0} {
          lappend found [list south $layer]
        } else {
          lappend found [list inside $layer]
        }
      }
    }
    set base [port_base $name]
    set edge [expr {[dict exists $edges $base] ? [dict get $edges $base] : "none"}]
    set layer [expr {[dict exists $edge_layers $edge] ? [dict get $edge_layers $edge] : "none"}]
    if {[lsort -unique $found] ne [list [list $edge $layer]]} {
      fail "abstract pin $name lies at [join [lsort -unique $found] {, }], not on the $edge edge on $layer"
    }
    dict incr edge_counts "$edge $layer"
  }
  foreach key [lsort [dict keys $edge_counts]] {
    puts "views: abstract [dict get $edge_counts $key] signal pins on the [lindex $key 0] edge, [lindex $key 1]"
  }

  # Compare the pins with the netlist's ports
  foreach port [dict keys $ports] {
    if {![dict exists $lef_pins $port]} {
      fail "abstract lacks the netlist port $port"
    } elseif {[dict get $lef_pins $port] ne [dict get $ports $port]} {
      fail "abstract pin $port is [dict get $lef_pins $port], the netlist port [dict get $ports $port]"
    }
  }
  foreach pin [dict keys $lef_pins] {
    if {![dict exists $ports $pin]} {
      fail "abstract pin $pin is no netlist port"
    }
  }

  # Check that every used layer is blocked over the whole outline
  set obstructions [dict create]
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $obstructions $layer]} {
      lassign [dict get $obstructions $layer] x0 y0 x1 y1
      set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set obstructions $layer $area
  }
  set outline [list 0 0 [$master getWidth] [$master getHeight]]
  foreach layer $blocked_layers {
    if {![dict exists $obstructions $layer]} {
      fail "abstract has no obstruction on $layer"
    } elseif {[dict get $obstructions $layer] ne $outline} {
      fail "abstract obstruction on $layer spans [dict get $obstructions $layer] dbu, not the outline $outline"
    }
  }
  puts "views: abstract obstructions on [join [dict keys $obstructions] {, }]"
  foreach layer [dict keys $obstructions] {
    if {$layer ni $blocked_layers} {
      fail "abstract blocks $layer, which the integration notes leave to the chip"
    }
  }
}

# Read each corner's timing view
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
define_corners slow typ fast
set liberty_read 1
foreach {corner cell_corner} $corners {
  set lib_file $views_dir/hoodoo_corr_$cell_corner.lib
  if {![require_file $lib_file]} {
    set liberty_read 0
    continue
  }
  if {[catch {read_liberty -corner $corner $lib_file} message]} {
    fail "$corner Liberty $lib_file unreadable: $message"
    set liberty_read 0
    continue
  }
  set library [sta::find_liberty hoodoo_corr_$cell_corner]
  if {$library eq "NULL"} {
    fail "$corner Liberty has no library hoodoo_corr_$cell_corner"
    set liberty_read 0
    continue
  }
  set cells [$library find_liberty_cells_matching * 0 0]
  set cell [$library find_liberty_cell hoodoo_corr]
  if {$cell eq "NULL"} {
    fail "$corner Liberty has no cell hoodoo_corr"
    set liberty_read 0
    continue
  }

  # List the pins, bit by bit
  set lib_pins [dict create]
  set ports_iterator [$cell liberty_port_iterator]
  while {[$ports_iterator has_next]} {
    set port [$ports_iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set lib_pins [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      dict set lib_pins [$port name] [sta::liberty_port_direction $port]
    }
  }
  $ports_iterator finish

  # Count the arcs by role and the pins that carry none
  set roles [dict create]
  set timed {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
    lappend timed [[$arc_set to] name]
  }
  set untimed {}
  foreach pin [dict keys $lib_pins] {
    if {$pin ni $timed} {
      lappend untimed $pin
    }
  }
  puts "views: $corner Liberty $lib_file, [llength $cells] cell, [dict size $lib_pins] pins"
  dict for {role count} $roles {
    puts "views: $corner Liberty $count $role arcs"
  }
  puts "views: $corner Liberty pins without arcs: [join [lsort -dictionary $untimed] {, }]"
  if {[llength $cells] == 0 || [dict size $lib_pins] == 0 || [dict size $roles] == 0} {
    fail "$corner Liberty has no cells, pins or arcs"
  }

  # Compare the pins with the netlist's ports
  foreach port [dict keys $ports] {
    if {![dict exists $lib_pins $port]} {
      fail "$corner Liberty lacks the netlist port $port"
    } elseif {[dict get $lib_pins $port] ne [dict get $ports $port]} {
      fail "$corner Liberty pin $port is [dict get $lib_pins $port], the netlist port [dict get $ports $port]"
    }
  }
  foreach pin [dict keys $lib_pins] {
    if {[dict exists $ports $pin]} {
      continue
    } elseif {$pin in $power_pins} {
      puts "views: $corner Liberty lists supply $pin as a plain [dict get $lib_pins $pin] pin"
    } else {
      fail "$corner Liberty pin $pin is no netlist port"
    }
  }
}

# Stop before the port timing if a view failed
if {$::failures || !$liberty_read || $master eq ""} {
  puts "views: port timing not checked, because a view failed"
  puts "views: $::failures failures"
  exit 1
}

# Instantiate the block in a test top
set top_file $check_dir/views_top.v
set buses [dict create]
foreach port [dict keys $ports] {
  set base [port_base $port]
  if {[regexp {\[(\d+)\]$} $port -> index]} {
    dict lappend buses $base $index
  } else {
    dict set buses $base {}
  }
}
set declarations {}
set connections {}
dict for {base indices} $buses {
  set direction [dict get $ports [expr {[llength $indices] ? "$base\[[lindex $indices 0]\]" : $base}]]
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set stream [open $top_file w]
puts $stream "module views_top ([join [dict keys $buses] {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  hoodoo_corr block (\n[join $connections ",\n"]\n  );"
puts $stream "endmodule"
close $stream
read_verilog $top_file
link_design views_top

# Time every port against the clock at the pin
# With a 100 ns period and zero external delays, each slack gives the view's
# setup or hold requirement or its clock-to-output at the 30 fF budget load.
# The clocks must be propagated: with ideal clocks, OpenSTA takes the view's
# clock tree path back out of every arc.
set test_period 100.0
create_clock -name clk_core -period $test_period [get_ports clk_core]
create_clock -name clk_reg -period $test_period [get_ports clk_reg]
set_propagated_clock [all_clocks]
set groups {
  core_in clk_core input {smp_valid smp_data period_start res_ready} 7.2727 2.9
  core_out clk_core output {res_valid res_data res_lag res_tx res_slot} 7.2727 3.3
  reg_in clk_reg input {reg_req reg_we reg_addr reg_wdata} 40.0 18.0
  reg_out clk_reg output {reg_ack reg_rdata} 40.0 18.0
}
foreach {group clock direction bases period delay} $groups {
  set members {}
  foreach port [dict keys $ports] {
    if {[port_base $port] in $bases} {
      lappend members $port
    }
  }
  dict set group_ports $group $members
  if {$direction eq "input"} {
    set_input_delay 0.0 -clock $clock [get_ports $members]
  } else {
    set_output_delay 0.0 -clock $clock [get_ports $members]
    set_load 0.030 [get_ports $members]
  }
}

# Read the mean register clock arrival of each corner
set arrivals [dict create]
if {[require_file $check_dir/clock_arrival.txt]} {
  set stream [open $check_dir/clock_arrival.txt]
  foreach line [split [string trim [read $stream]] "\n"] {
    dict set arrivals [lindex $line 0] [lindex $line 1] [lindex $line 2]
  }
  close $stream
}

proc worst_slack {pin side corner} {
  set paths [find_timing_paths -to $pin -path_delay $side -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc keep_worst {worst value port sense} {
  if {$worst eq "" || ($sense eq "max" && $value > [lindex $worst 0]) || ($sense eq "min" && $value < [lindex $worst 0])} {
    return [list $value $port]
  }
  return $worst
}

# Compare each group with its budget
# The budgets are those of the interface specification (Timing at the ports),
# less the clock uncertainty (0.22 ns setup, 0.05 ns hold). The constraints
# refer the external delays to the mean register clock arrival, so each figure
# at the pin is referred to that arrival: a setup requirement gains it, and a
# hold requirement and a clock-to-output lose it.
puts "views: port timing against the budgets in ns, at the clock pin and referred to the mean register clock arrival without derates"
puts [format "views: %-5s %-8s %-24s %-14s %8s %8s %8s %8s  %s" corner group item "worst port" pin arrival referred budget verdict]
foreach {corner cell_corner} $corners {
  foreach {group clock direction bases period delay} $groups {
    if {![dict exists $arrivals $corner $clock]} {
      fail "no mean clock arrival of $clock at $corner"
      continue
    }
    set arrival [dict get $arrivals $corner $clock]
    set setup ""
    set hold ""
    set latest ""
    set earliest ""
    foreach port [dict get $group_ports $group] {
      if {$direction eq "input"} {
        set pin [get_pins block/$port]
        set setup_slack [worst_slack $pin max $corner]
        set hold_slack [worst_slack $pin min $corner]
        if {$setup_slack eq "" || $hold_slack eq ""} {
          fail "$corner $port has no setup or hold arc"
          continue
        }
        set setup [keep_worst $setup [expr {$test_period - $setup_slack}] $port max]
        set hold [keep_worst $hold [expr {-$hold_slack}] $port max]
      } else {
        set pin [get_ports $port]
        set late_slack [worst_slack $pin max $corner]
        set early_slack [worst_slack $pin min $corner]
        if {$late_slack eq "" || $early_slack eq ""} {
          fail "$corner $port has no clock-to-output arc"
          continue
        }
        set latest [keep_worst $latest [expr {$test_period - $late_slack}] $port max]
        set earliest [keep_worst $earliest $early_slack $port min]
      }
    }
    if {$direction eq "input"} {
      set rows [list "$clock setup" $setup $arrival [expr {$period - $delay - 0.22}] max \
        "$clock hold" $hold -$arrival -0.05 max]
    } else {
      set rows [list "$clock clock-to-out max" $latest -$arrival [expr {$period - $delay - 0.22}] max \
        "$clock clock-to-out min" $earliest -$arrival 0.05 min]
    }
    foreach {item worst shift budget sense} $rows {
      if {$worst eq ""} {
        continue
      }
      lassign $worst value port
      set referred [expr {$value + $shift}]
      if {$sense eq "max"} {
        set verdict [expr {$referred <= $budget ? "within" : "OVER"}]
      } else {
        set verdict [expr {$referred >= $budget ? "within" : "UNDER"}]
      }
      puts [format "views: %-5s %-8s %-24s %-14s %8.3f %8.3f %8.3f %8.3f  %s" \
        $corner $group $item $port $value $arrival $referred $budget $verdict]
    }
  }
}

if {$::failures} {
  puts "views: $::failures failures"
  exit 1
}
puts "views: PASS"
