# Picture of a stage's layout, from its DEF. HIDE names layers left out of
# the picture (the top's TopMetal2 straps, which cover the floorplan below);
# save_image takes them as display options, since display controls set
# beforehand do not reach an image saved without the GUI.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set options {}
foreach layer [expr {[info exists ::env(HIDE)] ? $::env(HIDE) : {}}] {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
