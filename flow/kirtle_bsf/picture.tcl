read_db $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).odb

# Layout picture
# Partitions and pins without the supply grid, at about 0.8 um a pixel, which keeps the picture small.
# Single cells vanish at that scale, so a placed layout shows its cell density and a routed one its wires.
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]] / 400}]
set routed [expr {$::env(PICTURE_STAGE) eq "final"}]
gui::show [subst -nocommands {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible [expr {!$routed}]
    save_image -resolution $resolution $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).png
}] false
