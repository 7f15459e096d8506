# Top layout picture

# Read the routed top over the kit and the tile
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw the die at about 480 pixels across, without signal wires, to keep the file small
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 480.0}] -display_option {Nets/Power false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Ground false}\
    $::env(PICTURE_FILE)
puts "picture of [$block getName] written to $::env(PICTURE_FILE)"
