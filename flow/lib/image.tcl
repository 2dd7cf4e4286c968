# LAYOUT PICTURE
# IMAGE_DEF is drawn to IMAGE_PNG; IMAGE_OPTIONS holds further
# -display_option pairs, such as {Nets/Power false}.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}
read_def $::env(IMAGE_DEF)

set options {}
if {[info exists ::env(IMAGE_OPTIONS)]} {
    foreach option $::env(IMAGE_OPTIONS) {
        lappend options -display_option $option
    }
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
