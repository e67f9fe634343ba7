source flow/lib/flow.tcl

# one corner a session: with several loaded, every view took the slow clock-to-output
set corner $::env(CORNER)
read_db $out/final.odb
read_timing $corner

# the views are timed without a driving cell, which would count into every arc, and with
# scan_en free, so that the shift paths through the scan ports stay in the model
set file [open constraints/$design.func.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
regsub -all -line {^set_case_analysis 0 \[get_ports scan_en\]$} $constraints {} constraints
set view_sdc $out/views_$corner.sdc
set file [open $view_sdc w]
puts $file $constraints
close $file
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# the kit has one set of extraction rules, so the corners differ in their cells only
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
