source flow/lib/flow.tcl

set corner $::env(CORNER)
read_db $out/place.odb
read_timing $corner
read_constraints func
source $platform/setRC.tcl

# the view is written without a driving cell, which would count into every arc
set_input_transition 0 [all_inputs]

estimate_parasitics -placement
set view $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# before the tree the clocks are ideal, and so is the view: the clock tree paths that the
# model takes from the unbuffered clock gates, up to 3 ns, are dropped
if {![info exists ::clock_tree_built]} {
  set file [open $view]
  set text [read $file]
  close $file
  regsub -all {\n *timing\(\) \{\n *timing_sense : positive_unate;\n *timing_type : (min|max)_clock_tree_path;\n(?: *[^\n]*\n){6} *\}} $text {} text
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
