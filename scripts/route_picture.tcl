# Layout picture of a routed level

# Take the database and the image from the environment
set odb $::env(PICTURE_ODB)
set image $::env(PICTURE_PNG)
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.5}]
if {![file readable $odb]} {
    puts "route_picture: FAIL, cannot read $odb"
    exit 1
}
read_db $odb

# Draw cells, blocks and signal wires, without the supply grid and fill
# The image is written from a headless GUI session, which needs gui::show with the script to run.
set script [file rootname $image].tcl
set picture [open $script w]
puts $picture "gui::set_display_controls \"Instances/*\" visible true"
puts $picture "gui::set_display_controls \"Instances/Physical/*\" visible false"
puts $picture "gui::set_display_controls \"Nets/Power\" visible false"
puts $picture "gui::set_display_controls \"Nets/Ground\" visible false"
puts $picture "gui::set_display_controls \"Misc/Instances/Pins\" visible false"
puts $picture "save_image -resolution $resolution $image"
puts $picture "exit"
close $picture
puts "route_picture: drawing $odb"
gui::show "source $script" false
file delete $script
if {![file exists $image]} {
    puts "route_picture: FAIL, no image written"
    exit 1
}
puts "route_picture: wrote $image"
