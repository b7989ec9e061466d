# Worst setup endpoints

# Usage: openroad -exit -no_init scripts/worst_endpoints.tcl
# Environment: ENDPOINTS_ODB, ENDPOINTS_SDC, ENDPOINTS_OUT, and either
# ENDPOINTS_SPEF (a slow-corner SPEF) or ENDPOINTS_GUIDES (route guides, read
# for global-route parasitics).
foreach name {ENDPOINTS_ODB ENDPOINTS_SDC ENDPOINTS_OUT} {
  if {![info exists ::env($name)]} {
    puts "endpoints: FAIL $name is not set"
    exit 1
  }
}
foreach file [list $::env(ENDPOINTS_ODB) $::env(ENDPOINTS_SDC)] {
  if {![file exists $file]} {
    puts "endpoints: FAIL $file is missing"
    exit 1
  }
}

# Load the slow corner with its parasitics
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(ENDPOINTS_ODB)
read_sdc $::env(ENDPOINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl
if {[info exists ::env(ENDPOINTS_SPEF)]} {
  read_spef -corner slow $::env(ENDPOINTS_SPEF)
  set parasitics "extracted ($::env(ENDPOINTS_SPEF))"
} elseif {[info exists ::env(ENDPOINTS_GUIDES)]} {
  read_guides $::env(ENDPOINTS_GUIDES)
  estimate_parasitics -global_routing
  set parasitics "global route ($::env(ENDPOINTS_GUIDES))"
} else {
  puts "endpoints: FAIL neither ENDPOINTS_SPEF nor ENDPOINTS_GUIDES is set"
  exit 1
}

proc place_of {pin} {
  if {[$pin is_top_level_port]} {
    return "port"
  }
  set cell [get_cells -of_objects $pin]
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  return [format "%.0f,%.0f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# List the 20 worst register endpoints of clk_core
set stream [open $::env(ENDPOINTS_OUT) w]
puts $stream "# Worst setup endpoints at slow (scripts/worst_endpoints.tcl)"
puts $stream "# $::env(ENDPOINTS_ODB), $parasitics"
puts $stream [format "# worst slack %.3f ns" [sta::worst_slack -max]]
set paths [find_timing_paths -path_delay max -path_group clk_core -to [all_registers -data_pins] \
  -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  puts "endpoints: FAIL no clk_core path found"
  exit 1
}
set index 0
foreach path $paths {
  incr index
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set stages 0
  set buffers 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr stages
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [string match sg13g2_buf* [get_property $cell ref_name]]} {
        incr buffers
      }
    }
  }
  puts $stream [format "%2d %7.3f %s (%s) -> %s (%s), %d stages, %d buffers" $index [get_property $path slack] \
    [get_full_name $start] [place_of $start] [get_full_name $end] [place_of $end] $stages $buffers]
}
close $stream
puts "endpoints: [llength $paths] endpoints written to $::env(ENDPOINTS_OUT)"
