# Register keeps for synthesis

# Keep every flop that drives a net marked keep in the RTL
# The attribute on a net alone does not stop opt_merge from folding equal
# registers of the flattened design into one, which would undo the per-group
# copies of the sample broadcast.
set kept [tee -q -s result.string select -list w:* a:keep %i %ci1:+\[Q\] c:* %i]
setattr -set keep 1 w:* a:keep %i %ci1:+\[Q\] c:* %i
puts "synth_keep: [llength $kept] registers kept"

# Keep each lane's own pipeline control flops
# The four lanes load the same control in every cycle, so opt_merge folded
# each signal into one flop that drove all four lanes across the die, with
# about 1.1 ns of buffers ahead of the lane read-modify-write adders. The
# keep goes on the flop cells themselves, which the front end names after the
# signal that they drive.
set lane_flops {}
foreach stage {in access add store} {
  foreach signal {finish rail_i rail_q read write} {
    lappend lane_flops "corr_lane*/c:\$driver\$${stage}_$signal"
  }
}
lappend lane_flops "corr_lane*/c:\$driver\$slot_done"
set lane_kept [tee -q -s result.string select -list {*}$lane_flops]
setattr -set keep 1 {*}$lane_flops
puts "synth_keep: [llength $lane_kept] lane control flops kept"
if {[llength $lane_kept] != 80} {
  error "synth_keep: expected 80 lane control flops, found [llength $lane_kept]"
}

# Keep the lane adders apart from the flat netlist
# ABC recovers area on every path up to the deepest cone of the flat design,
# which turned the lane adders into ripple carry chains of about 6.5 ns at slow.
# In a module of their own they are mapped for their own depth.
setattr -mod -set keep_hierarchy 1 {corr_saturating_adder$*}
puts "synth_keep: [llength [tee -q -s result.string select -list A:keep_hierarchy]] modules kept apart"
