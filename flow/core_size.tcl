# Core outline from the synthesized netlist

source flow/netlist_tally.tcl

# Count the cells with scan flops in place
set tally [netlist_tally]
set cell_area [expr {[dict get $tally logic_area] + [dict get $tally tie_area] + [dict get $tally scan_flop_area]}]
set macro_area [dict get $tally macro_area]

# Take the outline frozen with the RTL
# The core was sized once from the frozen netlist for 48% starting
# utilization and an aspect of 1.6. Synthesis of the same RTL varies by a few
# tenths of a percent, so the outline is fixed here and the utilization is
# reported and checked instead.
set width $::env(CORE_WIDTH_UM)
set height $::env(CORE_HEIGHT_UM)

# Snap the core to whole sites and rows
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]

# Write the outline into the floorplan, with margins of whole sites and rows
set margin_x [expr {ceil($::env(CORE_MARGIN_UM) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN_UM) / $row_height) * $row_height}]
set core_right [expr {$margin_x + $width}]
set core_top [expr {$margin_y + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y $core_right $core_top]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]]

# Report the sizing
set report [open $::env(REPORTS_DIR)/core_size.txt w]
foreach channel [list stdout $report] {
  puts $channel [format "core_size: %d logic cells, %.0f um2" [dict get $tally logic] [dict get $tally logic_area]]
  puts $channel [format "core_size: %d tie cells, one for each load, %.0f um2" [dict get $tally ties] [dict get $tally tie_area]]
  puts $channel [format "core_size: %d flops, %.0f um2 plain, %.0f um2 as scan flops" \
    [dict get $tally flops] [dict get $tally flop_area] [dict get $tally scan_flop_area]]
  puts $channel [format "core_size: %d buffers left out, %.0f um2" [dict get $tally buffers] [dict get $tally buffer_area]]
  puts $channel [format "core_size: %d macros, %.0f um2" [dict get $tally macros] $macro_area]
  puts $channel [format "core_size: core %.2f x %.2f um, %.3f mm2, %.2f%% utilization (planned %s%%)" \
    $width $height [expr {$width * $height / 1e6}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] $::env(CORE_UTILIZATION_PCT)]
  puts $channel "core_size: CORE_AREA $::env(CORE_AREA)"
  puts $channel "core_size: DIE_AREA $::env(DIE_AREA)"
}
close $report
