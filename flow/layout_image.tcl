# Picture of a layout: IMAGE_DEF over IMAGE_LEFS to IMAGE_PNG

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply straps cover a quarter of M6 and M7, so they are left out to show
# the SRAMs and the signal wiring.
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
