# Picture of a stage's layout, from its DEF

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible true
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
