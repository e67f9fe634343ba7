source flow/lib/settings.tcl

set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set flow $::env(FLAT_FLOW)
set out $::env(FLAT_OUT)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set session "$corner $mode"

proc fail {message} {
  global session
  puts "FLAT FAIL $session: $message"
  exit 1
}

# run a command and return what it printed, so that its warnings can be judged
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    fail "[lindex $command 0]: $result"
  }
  return $text
}

proc require {file} {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing $file"
  }
  return $file
}

proc spef_of {level} {
  global flow
  if {[info exists ::env(FLAT_SPEF_$level)]} {
    return [require $::env(FLAT_SPEF_$level)]
  }
  return [require $flow/$level/final.spef]
}

# liberty. the platform's suppressions call the openroad command, which plain sta names suppress_msg
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source $platform/liberty_suppressions.tcl
foreach lib [cell_libs $corner $vts] {
  captured [list read_liberty [require $lib]]
}
# the SRAMs have a typical view only, read at every corner
foreach sram $srams {
  captured [list read_liberty [require $lib_dir/$sram.lib]]
}

# netlists: partitions first, so that the top's instances link to their modules
set partitions [dict get {clp_top {clp_lane clp_remap} clp_lane {} clp_remap {}} $top]
foreach level [concat $partitions $top] {
  captured [list read_verilog [require $flow/$level/final.v]]
}
# fillers have no liberty and stay black boxes, since they carry no signal
set log [captured [list link_design $top]]
foreach line [split $log \n] {
  if {[regexp {not found|black box|unknown|Error} $line] && ![regexp {module FILLER\S*_ASAP7_75t_\S+ not found} $line]} {
    fail "link: $line"
  }
}

# parasitics: the top's own first, because read_spef -path then joins each partition's port
# nets to the top net outside the port, and a later top read would replace those networks
set log [captured [list read_spef [spef_of $top]]]
set instances {}
foreach partition $partitions {
  set found [get_cells -quiet -filter "ref_name == $partition" *]
  if {![llength $found]} {
    fail "no instance of $partition in $top"
  }
  foreach instance $found {
    set name [get_full_name $instance]
    append log [captured [list read_spef -path $name [spef_of $partition]]]
    lappend instances $name
  }
}
puts "partitions: $instances"

# a partition port left open at the top has no net outside to join its SPEF net to
set open_ports {}
foreach line [split $log \n] {
  if {![regexp {Warning|Error|not found|not connected} $line]} continue
  if {[regexp {, (\S+) not connected to net (\S+)/[^/]+\.$} $line -> port instance]} {
    set pin [sta::find_pin $instance/$port]
    if {$pin ne "NULL" && $pin ne "" && [$pin net] eq "NULL"} {
      lappend open_ports $instance/$port
      continue
    }
  }
  fail "parasitics: $line"
}
puts "open partition ports: [lsort -unique $open_ports]"

proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# every driver with a load must carry extracted parasitics. a driver without loads (an unread
# input port) has no wire to extract and is listed only
set log [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found \d+ unannotated drivers.*Found \d+ partially unannotated drivers} $log]} {
  fail "report_parasitic_annotation printed no counts"
}
set unannotated {}
set unloaded {}
set section ""
foreach line [split $log \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "whole" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$section eq "whole" && $pin ne "NULL" && [load_count $pin] == 0} {
      lappend unloaded $name
    } else {
      lappend unannotated $name
    }
  }
}
puts "drivers without loads: [llength $unloaded]"
puts "FLAT unannotated [llength $unannotated]"
if {[llength $unannotated] > $unannotated_limit} {
  fail "[llength $unannotated] drivers lack parasitics, first [lindex $unannotated 0] (limit $unannotated_limit)"
}

# the SRAMs carry twice the cell derate, as in each partition's own constraints. it is set
# ahead of the SDC, whose port delays are taken from the clock arrival at the registers
set sram_cells [get_lib_cells [lmap sram $srams {string cat */ $sram}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# constraints of the whole hierarchy, timed on the built trees
set ::clock_tree_built 1
set sdc [require constraints/$top.$mode.sdc]
set log [captured [list read_sdc $sdc]]
if {[regexp -line {^.*(Warning|Error|not found|no valid objects).*$} $log line]} {
  fail "$sdc: $line"
}
set_propagated_clock [all_clocks]

# a register that no clock reaches would hide its paths
set log [captured {check_setup -verbose -no_clock -loops -generated_clocks}]
if {[regexp -line {^Warning: .*$} $log line]} {
  fail "check_setup: $line"
}

set figures {}
foreach {kind side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  if {abs($worst) > 1e6} {
    fail "no $kind path is timed"
  }
  lappend figures ${kind}_wns_ps [format %.1f $worst] ${kind}_tns_ps [format %.1f $total] ${kind}_failing $failing
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    > $out/${kind}_paths.rpt
}

# paths that cross a partition boundary, which no level's own timing sees whole. in shift mode
# the report through every partition pin ran for more than 40 minutes at TT without an end, where
# the session's figures and worst paths had taken 2, so shift mode reports only those
if {[llength $instances] && $mode eq "func"} {
  set boundary [get_pins [lmap instance $instances {string cat $instance /*}]]
  report_checks -path_delay max -through $boundary -group_path_count 5 -format full_clock_expanded \
    > $out/boundary_paths.rpt
  report_checks -path_delay min -through $boundary -group_path_count 5 -format full_clock_expanded \
    >> $out/boundary_paths.rpt
}
report_clock_skew -setup -digits 1 > $out/skew.rpt
report_clock_skew -hold -digits 1 >> $out/skew.rpt
puts "FLAT figures $session $figures"
