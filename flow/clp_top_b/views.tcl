source flow/lib/flow.tcl

# flow/lib/views.tcl with the partitions' timing taken from BLOCK_VIEWS
set corner $::env(CORNER)
set views $::env(BLOCK_VIEWS)
read_db $out/final.odb
source $platform/liberty_suppressions.tcl
foreach lib [cell_libs $corner $vts] {
  read_liberty $lib
}
foreach block $blocks {
  read_liberty [dict get $views $block]/${block}_$corner.lib
}

# no driving cell and scan_en free, as for every level's views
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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
