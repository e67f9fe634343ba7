# the parasitics of the nets that one inserted buffer splits, by the parasitics source SRC
# probe of a closing-stage database (runs/top_close.rst, trial 6's second part and trial 7), run from a
# folder holding flow/ and build/ (a trial's wd), with CORNER (SS or FF), MODE, DB, SPEF, DESIGN=clp_top,
# OUT and THREADS set, and SRC for probe_src.tcl (none, detailed_routing or placement):
#   openroad -no_init -exit -threads 1 runs/close_trial7/probe_src.tcl
source flow/lib/flow.tcl
set corner $::env(CORNER)
read_db $::env(DB)
read_timing $corner
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(MODE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
set block [ord::get_db_block]
proc netrep {name} { report_net $name }
puts "== SPEF only"
netrep net20825
report_checks -through [get_pins hold20825/Y] -path_delay max -format end
source flow/clp_top/grt.tcl
global_route_top -start_incremental
source $platform/setRC.tcl
if {$::env(SRC) ne "none"} { est::set_parasitics_src $::env(SRC) }
detailed_placement -incremental
puts "== src $::env(SRC), before any change"
netrep net20825
report_checks -through [get_pins hold20825/Y] -path_delay max -format end
# a new buffer at the driver end of the long wire: its output net is new
insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0] -load_pins [get_pins u_read_hub.cell6456/A] -location {489 122} -buffer_name probe_buf -net_name probe_net
puts "== after insert_buffer"
netrep net20825
set pb [get_cells probe_buf*]
puts "new buffer [get_full_name $pb]"
netrep [get_full_name [get_nets -of_objects [get_pins -of_objects $pb -filter "direction==output"]]]
report_checks -through [get_pins -of_objects $pb -filter "direction==output"] -path_delay max -fields {cap slew}
