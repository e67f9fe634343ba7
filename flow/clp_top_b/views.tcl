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

# forwarded clocks timed from clk_core, as in the top's views (flow/clp_top/views.tcl)
set forwarded {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {[llength $port] && [get_property $port direction] eq "output"} {
      lappend forwarded [get_full_name $port]
    }
  }
}
if {![llength $forwarded]} {
  fail "views: no generated clock on an output port"
}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

set view $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# clock edges and the transitions they give at each forwarded port, asked after the model is written
set arrivals {}
foreach port $forwarded {
  tee -quiet -variable report [list report_arrival [get_ports $port]]
  foreach line [split $report \n] {
    if {[regexp {^\((\S+) (\^|v)\) r (\S+) f (\S+)} $line -> clock edge rise fall]} {
      set type [dict get {^ rising_edge v falling_edge} $edge]
      foreach transition {rise fall} arrival [list $rise $fall] {
        if {![string match ---* $arrival]} {
          lappend arrivals [list $port $clock $type $transition]
        }
      }
    }
  }
  if {[lsearch -index 0 $arrivals $port] < 0} {
    fail "views: no clock arrival found at $port"
  }
}

# tables of the transitions that no clock edge gives are removed
set file [open $view]
set lines [split [read -nonewline $file] \n]
close $file
set file [open $view w]
set pin {}
set skip 0
foreach line $lines {
  regexp {^    \w+\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : (\w+);} $line -> type
  if {$pin in $forwarded && [regexp {^        (cell_(rise|fall)|(rise|fall)_transition)\(} $line -> table a b]} {
    set skip [expr {[list $pin $related $type $a$b] ni $arrivals}]
  }
  if {!$skip} {
    puts $file $line
  } elseif {$line eq "        \}"} {
    set skip 0
  }
}
close $file
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
