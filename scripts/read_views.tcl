# Hand-off netlist, SPEF and SDC read-back

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set check_dir [expr {[info exists ::env(VIEWS_CHECK_DIR)] ? $::env(VIEWS_CHECK_DIR) : "build/views_check"}]
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lib_dir build/grade/lib
file mkdir $check_dir

set ::failures 0
proc fail {message} {
  puts "views: FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "views: $::failures failures"
    exit 1
  }
  puts "views: PASS"
  exit 0
}

proc require_file {file} {
  if {![file readable $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
    return 0
  }
  return 1
}

# Read the cell and SRAM views at every corner
set corners {
  slow slow_1p08V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
}
define_corners slow typ fast
foreach {corner cell_corner sram_corner} $corners {
  foreach lib [list sg13g2_stdcell_$cell_corner RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner \
      RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner] {
    if {![require_file $lib_dir/$lib.lib]} {
      finish
    }
    read_liberty -corner $corner $lib_dir/$lib.lib
  }
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Link the netlist
set netlist $views_dir/hoodoo_corr.v
if {![require_file $netlist]} {
  finish
}
if {[catch {read_verilog $netlist; link_design hoodoo_corr} message]} {
  fail "netlist $netlist does not link: $message"
  finish
}
set block [ord::get_db_block]
set instances 0
set macros 0
set masters [dict create]
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  }
  dict incr masters [$master getName]
}
puts "views: netlist $netlist, $instances instances of [dict size $masters] masters, $macros macros"
if {$instances == 0} {
  fail "netlist has no instances"
}
if {$macros != 9} {
  fail "netlist has $macros SRAM macros, not 9"
}

# Record the ports for the abstract and Liberty read-back
set ports [get_ports *]
set stream [open $check_dir/ports_$mode.txt w]
foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
  puts $stream "$port [get_property [get_ports $port] direction]"
}
close $stream
puts "views: netlist has [llength $ports] ports"
if {[llength $ports] == 0} {
  fail "netlist has no ports"
}

# Read each corner's SPEF
if {$mode eq "func"} {
  foreach {corner cell_corner sram_corner} $corners {
    set spef $views_dir/hoodoo_corr_$cell_corner.spef
    if {![require_file $spef]} {
      continue
    }
    set nets 0
    set stream [open $spef]
    while {[gets $stream line] >= 0} {
      if {[string match "\*D_NET *" $line]} {
        incr nets
      }
    }
    close $stream
    if {[catch {read_spef -corner $corner $spef} message]} {
      fail "$corner SPEF $spef unreadable: $message"
      continue
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated ""
    regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
    set partial ""
    regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
    puts "views: $corner SPEF $spef, $nets nets, $unannotated unannotated and $partial partially unannotated drivers"
    if {$nets == 0} {
      fail "$corner SPEF has no nets"
    }
    if {$unannotated eq "" || $partial eq ""} {
      fail "$corner SPEF annotation report unreadable"
    } elseif {$partial > 0} {
      fail "$corner SPEF leaves $partial drivers partially unannotated"
    }
    set stream [open $check_dir/unannotated_$corner.txt w]
    puts $stream $annotation
    close $stream

    # Accept only unannotated drivers whose net has no load
    if {$unannotated ne ""} {
      set loaded {}
      foreach line [lrange [split $annotation "\n"] 1 $unannotated] {
        set pin [get_pins -quiet [string trim $line]]
        set net [get_nets -quiet -of_objects $pin]
        if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1)} {
          lappend loaded [string trim $line]
        }
      }
      if {[llength $loaded]} {
        fail "$corner SPEF leaves [llength $loaded] drivers with loads unannotated, [lindex $loaded 0] first"
      } else {
        puts "views: $corner SPEF unannotated drivers all drive no load"
      }
    }
  }
}

# Read the mode's constraints with the clock tree built
set sdc $views_dir/hoodoo_corr_$mode.sdc
if {![require_file $sdc]} {
  finish
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "$mode SDC $sdc unreadable: $message"
  finish
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "views: $mode SDC $sdc, clocks [join [lsort $clocks] {, }]"
foreach clock {clk_core clk_reg} {
  if {$clock ni $clocks} {
    fail "$mode SDC has no clock $clock"
  }
}
sta::redirect_string_begin
check_setup -verbose
set findings [string trim [sta::redirect_string_end]]
set stream [open $check_dir/check_setup_$mode.txt w]
puts $stream $findings
close $stream
if {$findings eq ""} {
  puts "views: $mode check_setup reports nothing"
} else {
  foreach line [split $findings "\n"] {
    if {[regexp {^Warning|^Error|There (is|are)} $line]} {
      puts "views: $mode check_setup: $line"
    }
  }
}

# Record the mean register clock arrival without the derates
# write_timing_model drops the derates, so its clock-to-output and setup
# figures are compared against an arrival measured the same way.
if {$mode eq "func"} {
  set stream [open $check_dir/clock_arrival.txt w]
  foreach {corner cell_corner sram_corner} $corners {
    foreach clock {clk_core clk_reg} {
      set derated [mean_clock_arrival $clock $corner]
      puts "views: $corner $clock mean register clock arrival [format %.3f $derated] ns derated"
    }
  }
  foreach type {cell_delay net_delay} {
    set_timing_derate -early -$type 1.0
    set_timing_derate -late -$type 1.0
  }
  foreach {corner cell_corner sram_corner} $corners {
    foreach clock {clk_core clk_reg} {
      set arrival [mean_clock_arrival $clock $corner]
      puts "views: $corner $clock mean register clock arrival [format %.3f $arrival] ns without derates"
      puts $stream "$corner $clock $arrival"
    }
  }
  close $stream
}

finish
