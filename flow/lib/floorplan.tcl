source flow/lib/flow.tcl
source flow/lib/scan.tcl

read_physical
read_timing SS
read_verilog $out/synth.v
link_design $design
set_dont_use $dont_use
read_constraints func

scan_swap
scan_untie $scan_chains $scan_first_port

source flow/$design/floorplan.tcl

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]
# a level with a grid of its own builds it in place of the library's
if {[file exists flow/$design/pdn.tcl]} {
  source flow/$design/pdn.tcl
} else {
  source flow/lib/pdn.tcl
}

check_supplies
check_macros $macro_orients
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out/floorplan.odb
report_stage floorplan
