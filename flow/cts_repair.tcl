# Repair after the clock tree

# Move the SRAM clock pins up the tree
# Each pin moves SRAM_CLOCK_LEAD buffer levels up. The block sets it to 0, so
# the pins stay where the tree builder balanced them.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set level 0} {$level < $::env(SRAM_CLOCK_LEAD)} {incr level} {
      set upper ""
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
          set upper [[[$driver getInst] findITerm A] getNet]
        }
      }
      if {$upper eq "" || $upper eq "NULL"} {
        break
      }
      set net $upper
    }
    if {$net ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
}
puts "cts: $moved SRAM clock pins moved $::env(SRAM_CLOCK_LEAD) levels up the tree"

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival, which the tree has just
# set, so the SDC must be read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Move the registers off the nets of tree buffers
source flow/tree_registers.tcl

# Split the clock nets over the fanout limit
# A clone loads the net above it, which can then be over the limit itself.
for {set round 0} {$round < 4} {incr round} {
  source flow/clock_split.tcl
  if {$clones == 0} {
    break
  }
}

# Balance the leaf trees
source flow/clock_balance.tcl
detailed_placement
estimate_parasitics -placement

# Report the clock arrival at the registers and the SRAMs
proc clock_arrival_summary {clock} {
  set flops {}
  set macros {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    if {[string match "RM_IHPSG13_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macros $arrival
    } else {
      lappend flops $arrival
    }
  }
  foreach {kind values} [list registers $flops SRAMs $macros] {
    if {[llength $values] == 0} {
      continue
    }
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts [format "cts: %s %s: %d clock pins, arrival %.3f to %.3f ns, mean %.3f ns" \
      $clock $kind [llength $values] [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}]]
  }
}
clock_arrival_summary clk_core
clock_arrival_summary clk_reg

# Repair setup and hold with the built tree
repair_timing_helper
detailed_placement

# Strip the chains of rebuffer cells that the repair leaves behind
# The removal makes those paths faster, so hold is repaired once more.
source flow/rebuffer_chains.tcl
if {[remove_rebuffer_chains cts] > 0} {
  repair_timing_helper -hold
  detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
