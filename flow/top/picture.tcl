# Picture of the top from a DEF

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SLICE_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
