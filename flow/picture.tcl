# Picture of a layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(DEF_IN)

# hide the supply grid, which covers the cells
set image_width 3000
if {[info exists ::env(IMAGE_WIDTH)]} {
    set image_width $::env(IMAGE_WIDTH)
}
save_image -width $image_width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_OUT)
