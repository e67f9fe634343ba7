# setup slack of the seal loop (the fill register through the seal adder back to itself) at
# the slow corner, on a level's final layout and the final stage's parasitics
source flow/lib/settings.tcl
set dir $::env(DIR)
read_db $dir/final.odb
source $platform/liberty_suppressions.tcl
foreach lib [cell_libs SS $vts] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x128.lib
set ::clock_tree_built 1
read_sdc constraints/clp_lane.func.sdc
set_propagated_clock [all_clocks]
read_spef $dir/final.spef

# pins are looked up one at a time, since a list of the database's escaped names is escaped twice
set clocks {}
set data {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_pack.fill_q\\\[*\\\]_reg} [$inst getName]]} {
    lappend clocks [get_pins [[$inst findITerm CLK] getName /]]
    lappend data [get_pins [[$inst findITerm D] getName /]]
  }
}
puts "seal loop: [llength $clocks] fill registers"
report_checks -from $clocks -to $data -path_delay max -format full_clock_expanded -fields {slew cap fanout}
set path [lindex [sta::find_timing_paths -from $clocks -to $data -path_delay max -group_path_count 1] 0]
puts [format "seal loop: worst setup slack %.1f ps at %s" [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
