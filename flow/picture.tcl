# Picture of the placed layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(DEF_IN)

# hide the supply grid, which covers the cells
save_image -width 3000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_OUT)
