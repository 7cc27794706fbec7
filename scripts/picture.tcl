# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Save the image
# Supply wires and pins are hidden, so the cells and macros show through the grid.
# PICTURE_AREA, in um, cuts out a part of the die.
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
    set area [list -area $::env(PICTURE_AREA)]
}
save_image {*}$area -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} $::env(PICTURE)
puts "picture $::env(PICTURE)"
