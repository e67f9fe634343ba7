source flow/lib/flow.tcl
source flow/lib/scan.tcl

read_db $out/floorplan.odb
read_timing SS
set_dont_use $dont_use
read_constraints func
source $platform/setRC.tcl

global_placement -timing_driven -density $place_density

# fences guide global placement only, so that repair and clock buffers are legalized freely
foreach region [[ord::get_db_block] getRegions] {
  puts "place: fence [$region getName] released"
  odb::dbRegion_destroy $region
}

# a level's spare cells go in after global placement, beside the logic that they serve
if {[file exists flow/$design/spares.tcl]} {
  source flow/$design/spares.tcl
}

set synchronizers [split [string trim [exec cat $out/synchronizers.txt]] \n]
scan_stitch $scan_chains $scan_first_port $scan_domains $synchronizers $scan_shape
global_connect
check_constraints

buffer_port_nets $min_buffer
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_macros $macro_orients

estimate_parasitics -placement
check_constraints
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $out/place_setup.rpt
report_tns
report_wns
write_db $out/place.odb
report_stage place
