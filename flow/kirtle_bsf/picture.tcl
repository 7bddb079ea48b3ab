read_db $::env(RESULTS_DIR)/5_place.odb

# Placed layout
# Partitions and pins, without the supply grid, and the cells as a density map, since single cells vanish
# at about 0.8 um a pixel, which keeps the picture small.
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]] / 400}]
gui::show [subst -nocommands {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -resolution $resolution $::env(RESULTS_DIR)/5_place.png
}] false
