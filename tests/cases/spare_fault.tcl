# Spare cell check fault

# Usage: FAULT_ODB=OUT.odb openroad -exit -no_init tests/cases/spare_fault.tcl
# Writes a copy of the placed database without lane 2's spare cluster. Its
# flops are taken out of their chain, which closes around them, so that only
# the spare cell item of the floorplan check can fail.

set out $::env(FAULT_ODB)
read_db build/flow/results/3_5_place_dp.odb
set block [ord::get_db_block]

# Close the chain around each spare flop of the cluster
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_lane2_* [$inst getName]]} {
    continue
  }
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    set previous [$scan_input getNet]
    set output [[$inst findITerm Q] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $previous
      }
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $previous
    }
  }
  lappend doomed $inst
}

# Remove the cluster
foreach inst $doomed {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
foreach inst $doomed {
  odb::dbInst_destroy $inst
  incr removed
}
puts "fault: $removed cells of the lane 2 spare cluster removed"
write_db $out
