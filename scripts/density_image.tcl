# usage: DB=X.odb PNG=Y.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/density_image.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# placement density in 4 um tiles
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area [list [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] \
  [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]] -width 1800 $::env(PNG)
