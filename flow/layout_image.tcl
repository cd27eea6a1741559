# Picture of a layout: IMAGE_DEF over IMAGE_LEFS to IMAGE_PNG

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -resolution 0.5 $::env(IMAGE_PNG)
