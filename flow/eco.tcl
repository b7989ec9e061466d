# Routed block ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extract the routed wires and read them at each corner
# The extraction rules are nominal. Sign-off scales their capacitance for each
# corner, and read setup 0.46 ns worse at slow than one nominal extraction did
# on run R12, so each corner reads its own scaled copy. Each adjust_rc factor
# applies to the extracted values, and the scale is put back to one after the
# last corner.
define_process_corner -ext_model_index 0 X
proc read_extracted_parasitics {when} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner $::env(CORNERS) {
    set factor [dict get $::env(ECO_CAP_SCALE) $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(OBJECTS_DIR)/5_4_eco_${when}_$corner.spef
    read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco_${when}_$corner.spef
  }

  # Put the extractor's scale back to one
  # adjust_rc scales from the factor it applied last, and that factor
  # outlives a new extraction: without this, the second extraction of a
  # session read every capacitance 1/0.88 times too high at both corners
  # (run R26, the figures after the route-stage repair).
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
}

# Report slack, electrical checks and antennas
proc report_eco_figures {when} {
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -scene $corner -max]
    set tns [sta::total_negative_slack -scene $corner -max]
    set hold [sta::worst_slack -scene $corner -min]
    puts [format "eco: %s %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $when $corner $setup $tns $hold]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
  puts "eco: $when slew [sta::max_slew_violation_count], capacitance\
    [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count] violations"
  puts "eco: $when [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_$when.log] antenna violations"
}

read_extracted_parasitics before
report_eco_figures before
report_checks -path_delay min -scenes fast -group_path_count 3 -format end

# Record each cell's master
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, capacitance, fanout, setup and hold on the extracted parasitics
# The repair estimates no wires of its own here (EST-0027), so new and split
# nets are seen without wire load until the extraction after routing.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Split the clock nets over the fanout limit
source flow/clock_split.tcl

# Balance the leaf trees again on the extracted wires
# Routed, the tree of run R13 spread over 0.39 ns at slow against 0.19 ns on
# placement parasitics, mostly because the taps south of the array feed their
# registers round the banks. The delay cells go in front of the early tap
# buffers and clock gates as after the tree. Their own short nets carry no
# parasitics until the extraction after routing.
set ::env(CLOCK_BALANCE_PASSES) 0
set ::env(CLOCK_BALANCE_LEAF_PASSES) 0
source flow/clock_balance.tcl
for {set pass 1} {$pass <= 2} {incr pass} {
  balance_pass 0 eco
}
source flow/trunk_rule.tcl
repair_design_helper
repair_timing_helper

# Legalize the new and resized cells only
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $changed new or resized cells, [llength $locked] cells locked"
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute every signal net and keep the global route
# The router cannot take its own wiring back from the database. Turns into
# extended points come back as diagonal segments (DRT-1010, 61 nets of run
# R12, none touched by the repair), and with only the changed nets and those
# unrouted, the first pass still found 747,840 markers in the untouched wiring
# (shorts on Metal3, minimum area on Metal2) that the route stage had left
# clean. Every net is therefore routed again on its guides, and the global
# route gives new guides to the changed nets only.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: $unrouted nets unrouted"
global_route -end_incremental

# Route the nets and repair antennas
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
if {![design_is_routed]} {
  utl::error FLW 950 "eco: the design has unrouted nets"
}

# Fill the rows and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

read_extracted_parasitics after
report_eco_figures after
report_checks -path_delay min -scenes fast -group_path_count 3 -format end

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
