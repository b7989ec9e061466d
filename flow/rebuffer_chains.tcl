# Rebuffer chain removal

# repair_timing can string dozens of small rebuffer cells along a path that it
# then fails to fix (run R08: 42 one-drive buffers, 4.5 ns, on a lane path).
# The chains are removed, their nets repaired for slew, and setup repaired once
# more without buffering. The cells of the kept adder modules carry their
# module's path (u_lane0.u_adder_i/rebuffer31783), so only the last part of a
# name is matched; matched on the whole name, the removal missed chains of 26
# and 27 cells there (runs R14 to R17). Hook scripts are sourced inside a
# procedure, so these are defined globally.
proc ::rebuffer_chain_cells {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [lindex [split [$inst getName] /] end]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [lindex [split [[$other getInst] getName] /] end]
        if {[$other getInst] != $inst && [string match rebuffer* $other_name]} {
          lappend chain [$inst getName]
        }
      }
    }
  }
  return [lsort -unique $chain]
}

proc ::remove_rebuffer_chains {stage {parasitics -placement}} {
  set chain [rebuffer_chain_cells]
  puts "$stage: [llength $chain] rebuffer cells in chains"
  # remove_buffers with no argument strips every buffer, the clock tree too
  if {[llength $chain] == 0} {
    return 0
  }
  remove_buffers {*}$chain
  estimate_parasitics $parasitics
  repair_design_helper
  repair_timing_helper -setup -skip_buffering
  detailed_placement
  estimate_parasitics $parasitics
  report_worst_slack -max -digits 3
  return [llength $chain]
}
