# usage: DB=X.odb CATEGORY=DRC PNG=Y.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/drc_image.tcl
# the routers keep their markers in the database: "Global route" for overflow, "DRC" for violations
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]

gui::set_display_controls "Nets/*" visible false
gui::select_marker_category $::env(CATEGORY)
save_image -area [list [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] \
  [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]] -width 1800 $::env(PNG)
