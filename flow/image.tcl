set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# cells and macros without the rails and signal wires
set options {}
foreach {control value} {
    "Nets/Power" false
    "Nets/Ground" false
    "Nets/Signal" false
    "Instances/Physical/Fill cell" false
    "Misc/Instances/Names" false
} {
    lappend options -display_option [list $control $value]
}
# the whole die, or the area in microns that IMAGE_AREA gives (x0 y0 x1 y1)
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
    lappend options -area $::env(IMAGE_AREA)
}
save_image -width 1000 {*}$options $::env(IMAGE_FILE)
