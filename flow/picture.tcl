# Picture of the final layout for the README
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The mesh would hide the cells and the signal wires.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
