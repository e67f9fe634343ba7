# usage: DB=X.odb DRC=route_drc.rpt PNG=Y.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/drc_image.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]

# markers over the cells, with the wires hidden
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::load_drc $::env(DRC)
gui::set_display_controls "Misc/DRC markers" visible true
save_image -area [list [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] \
  [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]] -width 1800 $::env(PNG)
