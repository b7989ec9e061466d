# Moves after global placement, before the placement repair and the detailed
# placement legalize the moved cells
source flow/capture_flops.tcl
source flow/lane_sides.tcl
