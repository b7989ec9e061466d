# Layout picture

set odb_file [expr {[info exists ::env(IMAGE_ODB)] ? $::env(IMAGE_ODB) : "build/flow/results/3_place.odb"}]
set image_file [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "build/flow/images/place.png"}]
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
read_db $odb_file

# Write the whole block at the requested width in pixels
# Outside the GUI the display settings cannot be changed, so the picture
# shows the power grid over the cells.
set die [[ord::get_db_block] getDieArea]
set width_um [expr {[$die dx] / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
file mkdir [file dirname $image_file]
save_image -resolution [expr {$width_um / double($image_width)}] $image_file
puts "image: $image_file from $odb_file"
