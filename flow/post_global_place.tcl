# Moves after global placement

source flow/capture_flops.tcl
source flow/lane_sides.tcl
source flow/spare_cells.tcl
