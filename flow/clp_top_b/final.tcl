source flow/lib/flow.tcl

# the database is rebuilt from the start's final DEF against the partitions' abstracts of
# BLOCK_VIEWS, because a database read with read_db keeps the abstracts it was written with
set start $::env(START)
set views $::env(BLOCK_VIEWS)

foreach lef [cell_lefs $vts] {
  read_lef $lef
}
foreach block $blocks {
  read_lef [dict get $views $block]/$block.lef
}
read_def $start/final.def

define_corners slow fast
source $platform/liberty_suppressions.tcl
foreach {corner lib_corner} {slow SS fast FF} {
  foreach lib [cell_libs $lib_corner $vts] {
    read_liberty -corner $corner $lib
  }
  foreach block $blocks {
    read_liberty -corner $corner [dict get $views $block]/${block}_$lib_corner.lib
  }
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# the stages before final set the vias' resistance in the database, where extraction reads it;
# a database read from DEF has none, which took a third off the top's wire resistance
source $platform/setRC.tcl

check_placement -verbose
check_supplies

# database, netlist and SDC, as the final stage writes them
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v
write_sdc -no_timestamp $out/final.sdc

# the round trip through the DEF reorders the netlist's wire declarations, and must change nothing else
proc sorted_lines {path} {
  set file [open $path]
  set lines [lsort [split [read $file] \n]]
  close $file
  return $lines
}
if {[sorted_lines $out/final.v] ne [sorted_lines $start/final.v]} {
  fail "$out/final.v is not the netlist of $start/final.v"
}

# stream out with the partitions' GDS of BLOCK_VIEWS
set lefs [cell_lefs $vts]
set gds_files {}
foreach vt $vts {
  lappend gds_files $platform/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
}
foreach block $blocks {
  lappend lefs [dict get $views $block]/$block.lef
  lappend gds_files [dict get $views $block]/final.gds
}
exec klayout -zz -rd design=$design -rd def_file=$out/final.def -rd lefs=$lefs -rd gds_files=$gds_files \
  -rd out_file=$out/final.gds -r flow/lib/gds.py > $out/gds.log 2>@1
puts [exec tail -1 $out/gds.log]

# parasitics and timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef

set file [open $out/final_timing.rpt w]
foreach corner {slow fast} {
  puts $file [format "%s setup_wns_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
  puts $file [format "%s setup_tns_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]]
  puts $file [format "%s hold_wns_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
close $file
puts [exec cat $out/final_timing.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $out/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $out/final_hold.rpt
report_stage final
