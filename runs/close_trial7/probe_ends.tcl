# every setup endpoint under 0 ps, worst path each, with its start point (slack in ps)
# probe of a closing-stage database (runs/top_close.rst, trial 6's second part and trial 7), run from a
# folder holding flow/ and build/ (a trial's wd), with CORNER (SS or FF), MODE, DB, SPEF, DESIGN=clp_top,
# OUT and THREADS set, and SRC for probe_src.tcl (none, detailed_routing or placement):
#   openroad -no_init -exit -threads 1 runs/close_trial7/probe_ends.tcl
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
set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
set rows {}
foreach pe $ends {
  set p [get_full_name [get_property $pe endpoint]]
  set s [format %.1f [get_property $pe slack]]
  set sp [get_full_name [get_property $pe startpoint]]
  lappend rows "$s $sp -> $p"
}
foreach r $rows { puts "END $r" }
