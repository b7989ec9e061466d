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
# about 1.1 ns of buffers ahead of the lane read-modify-write adders.
set lane_control {}
foreach stage {in access add store} {
  foreach signal {finish rail_i rail_q read write} {
    lappend lane_control ${stage}_$signal
  }
}
lappend lane_control slot_done
set lane_wires {}
foreach name $lane_control {
  lappend lane_wires "corr_lane*/w:$name"
}
set lane_selection [concat $lane_wires %ci1:+\[Q\] c:* %i t:\$*dff* %i]
set lane_kept [tee -q -s result.string select -list {*}$lane_selection]
setattr -set keep 1 {*}$lane_selection
puts "synth_keep: [llength $lane_kept] lane control flops kept"
