# Port timing figures

set mode [expr {[info exists ::env(FIGURES_MODE)] ? $::env(FIGURES_MODE) : ""}]
set corner [expr {[info exists ::env(FIGURES_CORNER)] ? $::env(FIGURES_CORNER) : ""}]
set odb_file [expr {[info exists ::env(FIGURES_ODB)] ? $::env(FIGURES_ODB) : "build/flow/results/6_final.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set lib_dir build/grade/lib

# Report failures and figures
set failures 0
set found 0
proc fail {reason} {
  puts "port-figures: FAIL $::mode $::corner $reason"
  incr ::failures
}

proc stop {reason} {
  fail $reason
  exit 1
}

proc figure {text} {
  puts "port-figures: $::mode $::corner $text"
  incr ::found
}

# Check the mode and pick the corner's graded Liberty
if {$mode ni {func shift}} {
  stop "unknown mode '$mode' in FIGURES_MODE, expected func or shift"
}
switch -- $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  typ {
    set cell_corner typ_1p20V_25C
    set sram_corner typ_1p20V_25C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    stop "unknown corner '$corner' in FIGURES_CORNER, expected slow, typ or fast"
  }
}
if {$mode eq "shift" && $corner eq "typ"} {
  stop "shift mode has figures at slow and fast only"
}

# Check the inputs before the long reads
set libs [list $lib_dir/sg13g2_stdcell_$cell_corner.lib \
  $lib_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib \
  $lib_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib]
set sdc_file $views_dir/hoodoo_corr_$mode.sdc
set spef_file $views_dir/hoodoo_corr_$cell_corner.spef
set drivers_file [expr {[info exists ::env(FIGURES_DRIVERS)] ? $::env(FIGURES_DRIVERS) : "constraints/$mode.sdc"}]
set inputs [concat $libs [list $odb_file $sdc_file $spef_file]]
if {$drivers_file ne "none"} {
  lappend inputs $drivers_file
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}
puts "port-figures: timing $mode mode at the $corner corner ($cell_corner, SRAM $sram_corner)"

# Read the corner's Liberty and the block
foreach lib $libs {
  puts "port-figures: reading $lib"
  if {[catch {read_liberty $lib} message]} {
    stop "Liberty $lib unreadable: $message"
  }
}
puts "port-figures: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  stop "database $odb_file unreadable: $message"
}

# Read the mode's constraints with the clock tree built
# The SDC runs at the global level and sets cell, clock, port and other
# names of its own, so no name set above may be one of them.
puts "port-figures: reading $sdc_file"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  stop "SDC $sdc_file unreadable: $message"
}
foreach name {clk_core clk_reg} {
  set clock [get_clocks -quiet $name]
  if {![llength $clock]} {
    stop "$sdc_file defines no clock $name"
  }
  if {![[lindex $clock 0] is_propagated]} {
    stop "$sdc_file leaves $name ideal"
  }
}
if {[info commands ::clock_arrival::measure] eq ""} {
  stop "$sdc_file did not load the sign-off clock arrival"
}

# Drive the ports as the constraints do
# make views strips set_driving_cell from the hand-off SDC, since the top
# adds its own drivers, but the integration notes give the port figures with
# the drivers of the block's constraints (sg13g2_buf_8 on the clocks,
# sg13g2_buf_4 on the inputs), so those lines are taken from the mode's
# constraints. FIGURES_DRIVERS=none times the hand-off SDC as it stands.
if {$drivers_file eq "none"} {
  puts "port-figures: no drivers, the hand-off SDC as it stands"
} else {
  set stream [open $drivers_file]
  set drivers [lsearch -all -inline -regexp [split [read $stream] "\n"] {^\s*set_driving_cell\s}]
  close $stream
  if {![llength $drivers]} {
    stop "$drivers_file has no set_driving_cell"
  }
  foreach line $drivers {
    if {![info complete $line]} {
      stop "driver line of $drivers_file spans lines: $line"
    }
    if {[catch {eval $line} message]} {
      stop "driver line of $drivers_file failed: $line ($message)"
    }
    puts "port-figures: driver from $drivers_file: $line"
  }
}

# Read the corner's SPEF
puts "port-figures: reading $spef_file"
if {[catch {read_spef $spef_file} message]} {
  stop "SPEF $spef_file unreadable: $message"
}

# Check that the SPEF covers every loaded net
# The tree's dummy loads (clkload*) drive no net and so have no parasitics,
# so only a driver whose net has a load fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set block [ord::get_db_block]
set counts {}
set section ""
set listed 0
set loaded {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    dict set counts $section $count
    continue
  }
  set driver [string map {\\ {}} [string trim $line]]
  if {$section ne "unannotated" || $driver eq ""} {
    continue
  }
  incr listed
  set term [$block findITerm $driver]
  if {$term eq "NULL"} {
    set term [$block findBTerm $driver]
  }
  if {$term eq "NULL"} {
    lappend loaded $driver
    continue
  }
  set net [$term getNet]
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend loaded $driver
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial] || $listed != [dict get $counts unannotated]} {
  stop "SPEF $spef_file annotation report unreadable"
}
if {[dict get $counts partial] > 0} {
  stop "SPEF $spef_file leaves [dict get $counts partial] drivers partially unannotated"
}
if {[llength $loaded]} {
  stop "SPEF $spef_file leaves [llength $loaded] loaded drivers unannotated, [lindex $loaded 0] first"
}
puts "port-figures: $spef_file annotates every loaded net ([dict get $counts unannotated] drivers without a load)"

# Silence the common-period warning of every search
# The clocks are asynchronous in func, and the crossings have their own bounds.
suppress_message STA 1010

# Find the ports of a group in the netlist, none unless every name matches
proc group_ports {name direction patterns} {
  set ports {}
  set complete 1
  foreach pattern $patterns {
    if {[catch {get_ports -quiet $pattern} matched] || ![llength $matched]} {
      fail "$name: $pattern matches no port of the netlist"
      set complete 0
      continue
    }
    foreach port $matched {
      if {[get_property $port direction] ne $direction} {
        fail "$name: [get_full_name $port] is an [get_property $port direction] port, not an $direction"
        set complete 0
      }
    }
    lappend ports {*}$matched
  }
  return [expr {$complete ? $ports : {}}]
}

# Return the worst path end of the check role from or to the ports
proc worst_end {side direction ports {role ""}} {
  set worst ""
  set way [expr {$direction eq "input" ? "-from" : "-to"}]
  if {[catch {find_timing_paths $way $ports -path_delay $side -group_path_count 1000000 -endpoint_path_count 1} ends]} {
    fail "path search $way [get_full_name [lindex $ports 0]] failed: $ends"
    return ""
  }
  foreach end $ends {
    if {$role ne "" && [$end check_role] ne $role} {
      continue
    }
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Report the worst setup or hold slack of a port group
proc group_figure {name direction ports side} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set end [worst_end $side $direction $ports]
  if {$end eq ""} {
    fail "$name has no timed $check path"
    return
  }
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set slack [format %.3f [get_property $end slack]]
  if {$direction eq "input"} {
    figure "$name $check slack $slack ns at $start, path to $finish"
  } else {
    figure "$name $check slack $slack ns at $finish, path from $start"
  }
}

# List the port groups of the integration notes
set groups {
  sample_input input {smp_valid smp_data[*] period_start}
  result_ready input {res_ready}
  result_output output {res_valid res_data[*] res_lag[*] res_tx[*] res_slot[*]}
  register_input input {reg_req reg_we reg_addr[*] reg_wdata[*]}
  register_output output {reg_ack reg_rdata[*]}
}

# Find each group's ports and time it, setup at slow and hold at every corner
if {$mode eq "func"} {
  puts "port-figures: timing the port groups"
  set sides [expr {$corner eq "slow" ? {max min} : {min}}]
  set ports_of {}
  foreach {name direction patterns} $groups {
    set ports [group_ports $name $direction $patterns]
    if {![llength $ports]} {
      continue
    }
    dict set ports_of $name $ports
    foreach side $sides {
      group_figure $name $direction $ports $side
    }
  }
}

# Measure the registers on the groups' paths against the mean arrival
# Each register's arrival is the midpoint of its early and late clock
# arrival, as the sign-off mean and the SDC's port budgets take it.
if {$mode eq "func" && [dict size $ports_of] < [llength $groups] / 3} {
  fail "port registers need the ports of every group"
} elseif {$mode eq "func"} {
  puts "port-figures: measuring the clock arrival of the port registers"
  set arrivals {}
  set means {}
  foreach name {clk_core clk_reg} {
    if {[catch {::clock_arrival::measure $name} measured]} {
      fail "$name clock arrival failed: $measured"
      continue
    }
    lassign $measured clock_name pins corner_means
    if {[dict size $corner_means] != 1} {
      fail "$name has no mean register clock arrival"
      continue
    }
    dict set means $name [list [dict size $pins] [lindex [dict values $corner_means] 0]]
    dict for {pin corner_arrivals} $pins {
      dict set arrivals [get_full_name [$pin instance]] [list $name [lindex [dict values $corner_arrivals] 0]]
    }
  }

  # Collect the register at the inner end of every path
  set port_registers {}
  set other_ends {}
  foreach {name direction patterns} $groups {
    set ports [dict get $ports_of $name]
    set way [expr {$direction eq "input" ? "-from" : "-to"}]
    set inner [expr {$direction eq "input" ? "endpoint" : "startpoint"}]
    if {[catch {find_timing_paths $way $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1} ends]} {
      fail "$name path search failed: $ends"
      continue
    }
    foreach end $ends {
      set pin [get_property $end $inner]
      set instance [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]
      if {[dict exists $arrivals $instance]} {
        dict set port_registers $instance 1
      } else {
        dict set other_ends [get_full_name $pin] 1
      }
    }
  }
  if {[dict size $other_ends]} {
    puts "port-figures: [dict size $other_ends] port path ends are no register, such as [lindex [dict keys $other_ends] 0]"
  }

  # Find the largest offset from the mean per clock
  dict for {name mean_entry} $means {
    lassign $mean_entry clock_registers mean
    set count 0
    set largest -1
    foreach instance [dict keys $port_registers] {
      lassign [dict get $arrivals $instance] clock_name arrival
      if {$clock_name ne $name} {
        continue
      }
      incr count
      if {abs($arrival - $mean) > $largest} {
        set largest [expr {abs($arrival - $mean)}]
        set farthest $instance
        set farthest_arrival $arrival
      }
    }
    if {$count == 0} {
      fail "$name has no register on a port path"
      continue
    }
    figure [format "%s port registers %d, mean arrival of all %d registers %.3f ns, largest offset %.3f ns at %s (%.3f ns)" \
      $name $count $clock_registers [sta::time_sta_ui $mean] [sta::time_sta_ui $largest] \
      $farthest [sta::time_sta_ui $farthest_arrival]]
  }
}

# Measure the load and transition at each clock pin
if {$mode eq "func"} {
  puts "port-figures: measuring the clock pin nets"
  set scene [sta::cmd_scene]
  foreach name {clk_core clk_reg} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock port $name or its net is missing"
      continue
    }
    set net [get_nets -quiet [[$bterm getNet] getName]]
    if {![llength $net]} {
      fail "the timer has no net [[$bterm getNet] getName] of clock port $name"
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
      fail "the $name net drives no cell input"
      continue
    }
    set pin_load [$net pin_capacitance $scene max]
    set wire_load [$net wire_capacitance $scene max]
    if {!($wire_load > 0)} {
      fail "the $name net has no wire capacitance in $spef_file"
      continue
    }
    set worst_slew -1
    foreach load $loads {
      set slew [get_property $load slew_max]
      if {![string is double -strict $slew]} {
        fail "no transition at [get_full_name $load]"
        continue
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_load [get_full_name $load]
      }
    }
    if {$worst_slew < 0} {
      continue
    }
    set port_slew [get_property [get_ports $name] slew_max]
    if {![string is double -strict $port_slew]} {
      fail "no transition at clock port $name"
      continue
    }
    set text [format "%s pin net %.1f fF (pins %.1f fF, wire %.1f fF), transition %.3f ns at the pin and %.3f ns at %s" \
      $name [expr {($pin_load + $wire_load) * 1e15}] [expr {$pin_load * 1e15}] [expr {$wire_load * 1e15}] \
      $port_slew $worst_slew $worst_load]
    if {[llength $loads] > 1} {
      append text ", the worst of [llength $loads] cell inputs"
    }
    figure $text
  }
}

# Time the resets, recovery in func at slow and removal in shift at fast
if {($mode eq "func" && $corner eq "slow") || ($mode eq "shift" && $corner eq "fast")} {
  puts "port-figures: timing the resets"
  set side [expr {$mode eq "func" ? "max" : "min"}]
  set role [expr {$mode eq "func" ? "recovery" : "removal"}]
  foreach name {rst_core_n rst_reg_n} {
    set ports [group_ports $name input [list $name]]
    if {![llength $ports]} {
      continue
    }
    set end [worst_end $side input $ports $role]
    if {$end eq ""} {
      fail "$name has no timed $role path"
      continue
    }
    figure [format "%s %s slack %.3f ns, path to %s" $name $role [get_property $end slack] \
      [get_full_name [get_property $end endpoint]]]
  }
}

# Time the scan ports in shift, setup at slow and hold at fast
if {$mode eq "shift"} {
  puts "port-figures: timing the scan ports"
  set scan_groups [expr {$corner eq "slow" ?
    {scan_input input {scan_in[*]} max scan_output output {scan_out[*]} max} :
    {scan_input input {scan_in[*]} min}}]
  foreach {name direction pattern side} $scan_groups {
    set ports [group_ports $name $direction [list $pattern]]
    if {[llength $ports]} {
      group_figure $name $direction $ports $side
    }
  }
}

# Give the verdict
if {$failures} {
  puts "port-figures: FAIL $mode $corner, $failures failures"
  exit 1
}
puts "port-figures: PASS $mode $corner, $found figures"
