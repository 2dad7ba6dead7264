# SLICE PICTURE
# At the slice's size a standard cell is under a pixel, so the placement density map shows where
# the logic stands; supply nets and the upper layers are hidden so that partitions and pins show.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE_PNG)
