# Hand-off timing view for one corner

set corner $::env(VIEWS_CORNER)
set odb_file [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "build/flow/results/6_final.odb"}]
set sdc_file [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "build/views/hoodoo_corr_func.sdc"}]
set out_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set rules $::env(RCX_RULES)
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set lib_dir build/grade/lib

# Pick the corner's graded Liberty and capacitance scale
# The extraction rules are nominal, and sign-off scales the extracted
# capacitance by 1.12 at slow and 0.88 at fast (ECO_CAP_SCALE). Each SPEF is
# scaled the same way, so that the view and its SPEF time the block as
# sign-off does. Typical stays at the nominal rules.
switch -- $corner {
  slow {
    set stdcell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
    set cap_scale [dict get $::env(ECO_CAP_SCALE) slow]
  }
  typ {
    set stdcell_corner typ_1p20V_25C
    set sram_corner typ_1p20V_25C
    set cap_scale 1.0
  }
  fast {
    set stdcell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
    set cap_scale [dict get $::env(ECO_CAP_SCALE) fast]
  }
  default {
    puts "views: FAIL unknown corner $corner"
    exit 1
  }
}
set libs [list $lib_dir/sg13g2_stdcell_$stdcell_corner.lib \
  $lib_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib \
  $lib_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib]
foreach file [concat $libs [list $odb_file $sdc_file $rules $tech_lef]] {
  if {![file exists $file]} {
    puts "views: FAIL $file is missing"
    exit 1
  }
}

# Read the corner's Liberty and the block
puts "views: $corner corner ($stdcell_corner, SRAM $sram_corner) from $odb_file"
foreach lib $libs {
  read_liberty $lib
}
read_db $odb_file

# Read the constraints with the clock tree built
set ::clock_tree_built 1
read_sdc $sdc_file

# Restore the kit's via resistances
# The flow's set_layer_rc leaves its own cut resistances in the database (Via1
# 2 ohm for the kit's 20), and extract_parasitics takes vias from there.
set stream [open $tech_lef]
set layer ""
set type ""
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set type ""
    continue
  }
  regexp {^\s*TYPE\s+(\w+)} $line -> type
  if {[regexp {^\s*END\s} $line]} {
    set layer ""
  }
  if {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "views: $layer $ohms ohm per cut"
  }
}
close $stream

# Extract the block, scale it to the corner and time it on its own SPEF
if {[info exists ::env(VIEWS_ESTIMATE)] && $::env(VIEWS_ESTIMATE)} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "views: parasitics estimated from placement, no SPEF written"
} else {
  set spef $out_dir/hoodoo_corr_$stdcell_corner.spef
  extract_parasitics -ext_model_file $rules
  if {$cap_scale != 1.0} {
    adjust_rc -cc_factor $cap_scale -gndc_factor $cap_scale
  }
  puts "views: capacitance scaled by $cap_scale"
  write_spef $spef
  read_spef $spef
  puts "views: wrote $spef"

  # Report drivers that the SPEF leaves without parasitics
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  foreach line [split [string trim $annotation] "\n"] {
    puts "views: $line"
  }
}

# Write the timing model
# Each corner runs in a session of its own. With several corners loaded,
# write_timing_model gave the fast view the slow clock-to-output, which hides
# hold misses at the top.
set lib_file $out_dir/hoodoo_corr_$stdcell_corner.lib
write_timing_model -library_name hoodoo_corr_$stdcell_corner -cell_name hoodoo_corr $lib_file
puts "views: wrote $lib_file"
