source flow/lib/settings.tcl

set corner $::env(FWD_CORNER)
set mode $::env(FWD_MODE)
set flow $::env(FWD_FLOW)
set out $::env(FWD_OUT)
set session "$corner $mode"

proc fail {message} {
  global session
  puts "FWD FAIL $session: $message"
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
  if {[info exists ::env(FWD_SPEF_$level)]} {
    return [require $::env(FWD_SPEF_$level)]
  }
  return [require $flow/$level/final.spef]
}

# liberty
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source $platform/liberty_suppressions.tcl
foreach lib [cell_libs $corner $vts] {
  captured [list read_liberty [require $lib]]
}
foreach sram $srams {
  captured [list read_liberty [require $lib_dir/$sram.lib]]
}

# netlists of the whole hierarchy
set partitions {clp_lane clp_remap}
foreach level [concat $partitions clp_top] {
  captured [list read_verilog [require $flow/$level/final.v]]
}
set log [captured {link_design clp_top}]
foreach line [split $log \n] {
  if {[regexp {not found|black box|unknown|Error} $line] && ![regexp {module FILLER\S*_ASAP7_75t_\S+ not found} $line]} {
    fail "link: $line"
  }
}

# parasitics: the top's own before the partitions', as in the flat timing check
set log [captured [list read_spef [spef_of clp_top]]]
foreach partition $partitions {
  set found [get_cells -quiet -filter "ref_name == $partition" *]
  if {![llength $found]} {
    fail "no instance of $partition in clp_top"
  }
  foreach instance $found {
    append log [captured [list read_spef -path [get_full_name $instance] [spef_of $partition]]]
  }
}
if {[regexp -line {^.*(Warning|Error|not found|not connected).*$} $log line]} {
  fail "parasitics: $line"
}

# constraints. the SRAMs carry twice the cell derate, as in each partition's own constraints
set sram_cells [get_lib_cells [lmap sram $srams {string cat */ $sram}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set ::clock_tree_built 1
set sdc [require constraints/clp_top.$mode.sdc]
set log [captured [list read_sdc $sdc]]
if {[regexp -line {^.*(Warning|Error|not found|no valid objects).*$} $log line]} {
  fail "$sdc: $line"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# early and late arrivals of one clock at a pin, in ps from the clock's own edge; with clock_only
# the clock network's arrivals, else the data's
proc arrivals {pin transitions clock_name clock_only} {
  set vertex [lindex [$pin vertices] end]
  set found {}
  foreach side {min max} {
    foreach transition $transitions {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])( \((clock prop|genclk)\))?} [$path tag] -> clock mark - kind]} continue
        if {$clock ne $clock_name || $kind eq "genclk" || ($kind eq "clock prop") != $clock_only} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        dict lappend found $side [sta::time_sta_ui $time]
      }
      $paths finish
    }
  }
  return $found
}

# midway between the earliest early and the latest late arrival, as the port budgets count it
proc midway {found} {
  if {![dict exists $found min] || ![dict exists $found max]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}[dict get $found min]] + [tcl::mathfunc::max {*}[dict get $found max]]) / 2}]
}

proc active_edge {clock_pin} {
  set active ""
  set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

proc port_pin {port} {
  return [sta::find_pin [get_full_name $port]]
}

# clock gates are left out of the registers, because their output is a clock
set register_clock_pin {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pin [get_full_name [$pin instance]] $pin
}

set interfaces {
  ch0 clk_dram_ch0 pg0_*
  ch1 clk_dram_ch1 pg1_*
  ch2 clk_dram_ch2 pg2_*
  ch3 clk_dram_ch3 pg3_*
  rm clk_dram_rm rm_*
}
if {[info exists ::env(FWD_INTERFACES)]} {
  set interfaces $::env(FWD_INTERFACES)
}
puts "FWD interfaces $session [expr {[llength $interfaces] / 3}]"

foreach {interface forwarded pattern} $interfaces {
  set clock_port [get_ports -quiet $forwarded]
  if {[llength $clock_port] != 1} {
    fail "$interface: no output port $forwarded"
  }
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  if {![llength $outputs] || ![llength $inputs]} {
    fail "$interface: $pattern matches [llength $outputs] outputs and [llength $inputs] inputs"
  }

  # the clock that the port's driver passes on names the registers' clock in either mode
  set driver [get_pins -quiet -of_objects [get_nets $forwarded] -filter "direction == output"]
  if {[llength $driver] != 1} {
    fail "$interface: $forwarded has [llength $driver] drivers"
  }
  set source_clocks {}
  foreach clock [all_clocks] {
    if {[dict size [arrivals $driver {rise fall} [get_full_name $clock] 1]]} {
      lappend source_clocks [get_full_name $clock]
    }
  }
  if {[llength $source_clocks] != 1} {
    fail "$interface: the driver of $forwarded carries the clocks {$source_clocks}"
  }
  set register_clock [lindex $source_clocks 0]

  set at_port [arrivals [port_pin $clock_port] rise $forwarded 1]
  set forwarded_mid [midway $at_port]
  if {$forwarded_mid eq ""} {
    fail "$interface: $forwarded has no propagated rise at its port"
  }

  # port registers: the first registers of the output ports' fan-in and the input ports' fan-out
  set launch {}
  set capture {}
  set gates {}
  set others {}
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    set instance [get_full_name [$pin instance]]
    if {![$pin is_top_level_port] && [dict exists $register_clock_pin $instance]} {
      dict set launch $instance 1
    } else {
      lappend others [get_full_name $pin]
    }
  }
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    set instance [get_full_name [$pin instance]]
    if {[$pin is_top_level_port]} {
      lappend others [get_full_name $pin]
    } elseif {[dict exists $register_clock_pin $instance]} {
      dict set capture $instance 1
    } elseif {[sta::is_clock [lindex [get_pins -of_objects [$pin instance] -filter "direction == output"] 0]]} {
      lappend gates [get_full_name $pin]
    } else {
      lappend others [get_full_name $pin]
    }
  }
  if {![dict size $launch] || ![dict size $capture]} {
    fail "$interface: [dict size $launch] launching and [dict size $capture] capturing registers found"
  }
  puts "$interface: clock gates enabled from the inputs, left out: $gates"
  puts "$interface: other start and end points, left out: $others"

  set listing [open $out/registers_$interface.txt w]
  set mids {}
  set off_clock {}
  foreach instance [lsort -unique [concat [dict keys $launch] [dict keys $capture]]] {
    set pin [dict get $register_clock_pin $instance]
    set edge [active_edge $pin]
    set mid [midway [arrivals $pin $edge $register_clock 1]]
    if {$edge ne "rise" || $mid eq ""} {
      lappend off_clock $instance
      continue
    }
    lappend mids $mid
    puts $listing [format "%-70s %s %s %8.1f" [get_full_name $pin] [expr {[dict exists $launch $instance] ? "L" : "-"}][expr {[dict exists $capture $instance] ? "C" : "-"}] $edge $mid]
  }
  close $listing
  if {[llength $off_clock]} {
    fail "$interface: [llength $off_clock] port registers are not clocked on the rise of $register_clock, first [lindex $off_clock 0]"
  }
  set register_mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]

  # data window of the outputs, launched by the registers' clock
  set early {}
  set late {}
  set quiet {}
  set foreign {}
  foreach port $outputs {
    set pin [port_pin $port]
    set found [arrivals $pin {rise fall} $register_clock 0]
    if {![dict exists $found min] || ![dict exists $found max]} {
      lappend quiet [get_full_name $port]
      continue
    }
    lappend early [list [tcl::mathfunc::min {*}[dict get $found min]] [get_full_name $port]]
    lappend late [list [tcl::mathfunc::max {*}[dict get $found max]] [get_full_name $port]]
    foreach clock [all_clocks] {
      set name [get_full_name $clock]
      if {$name ne $register_clock && [dict size [arrivals $pin {rise fall} $name 0]]} {
        lappend foreign "[get_full_name $port] ($name)"
      }
    }
  }
  if {![llength $early]} {
    fail "$interface: no output carries data of $register_clock"
  }
  puts "$interface: outputs without data of $register_clock: $quiet"
  puts "$interface: outputs with data of another clock: $foreign"
  lassign [lindex [lsort -real -index 0 $early] 0] data_earliest earliest_port
  lassign [lindex [lsort -real -index 0 $late] end] data_latest latest_port
  puts "$interface: earliest data at $earliest_port, latest at $latest_port"

  # the register that the port budgets count from
  set path_end [lindex [find_timing_paths -to $outputs -path_delay max] 0]
  if {$path_end eq "" || ![$path_end is_output_delay]} {
    fail "$interface: no output delay check on $pattern"
  }
  set reference [[$path_end target_clk_path] pin]
  set reference_mid [midway [arrivals $reference [active_edge $reference] $register_clock 1]]
  if {$reference_mid eq ""} {
    fail "$interface: the budget reference [get_full_name $reference] has no arrival of $register_clock"
  }

  set figures [list interface $interface forwarded $forwarded register_clock $register_clock \
    outputs [llength $outputs] inputs [llength $inputs] \
    launching [dict size $launch] capturing [dict size $capture] registers [llength $mids] \
    forwarded_early_ps [tcl::mathfunc::min {*}[dict get $at_port min]] \
    forwarded_late_ps [tcl::mathfunc::max {*}[dict get $at_port max]] \
    forwarded_ps $forwarded_mid \
    register_min_ps [tcl::mathfunc::min {*}$mids] register_mean_ps $register_mean \
    register_max_ps [tcl::mathfunc::max {*}$mids] \
    data_earliest_ps $data_earliest data_latest_ps $data_latest \
    earliest_offset_ps [expr {$data_earliest - $forwarded_mid}] \
    latest_offset_ps [expr {$data_latest - $forwarded_mid}] \
    skew_ps [expr {$forwarded_mid - $register_mean}] \
    reference_ps $reference_mid reference_skew_ps [expr {$forwarded_mid - $reference_mid}] \
    reference [get_full_name $reference]]
  set printed {}
  foreach {key value} $figures {
    if {[string match *_ps $key]} {
      set value [format %.1f $value]
    }
    lappend printed $key $value
  }
  puts "FWD figures $session [join $printed]"
}
