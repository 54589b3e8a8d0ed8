# ============================================================================
# image.tcl    west column of the top after ECO 1, new cells marked
# ============================================================================

source flow/moundel_rf/setup.tcl

read_db $build/final.odb
set block [ord::get_db_block]

# cells that the ECO added, as its stage listed them
set handle [open $::env(ECO1_BUILD)/eco_cells.txt]
set added [split [string trim [read $handle]] "\n"]
close $handle

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {M8 M9 V7 V8 Pad} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true

foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "image: no cell $name in the final database"
  }
  gui::highlight_inst $name 0
}

# the west column, from the south edge to the north edge
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
save_image -area [list 0 0 45 $height] -width 450 $build/moundel_rf_eco1_west.png

# the ECO's window with cells only, so that the marked cells stand out
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
save_image -area [list 0 130 45 175] -width 900 $build/moundel_rf_eco1_window.png

exit
