# Layout picture of one DEF, for the README and the run records.
# Reads PICTURE_LEFS (technology first), PICTURE_DEF and writes PICTURE_PNG.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and signal wires; no power grid, so the floorplan reads clearly
set options [list \
    -display_option [list "Nets/Power" false] \
    -display_option [list "Nets/Ground" false] \
    -display_option [list "Misc/Instances/Names" true]]
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
exit
