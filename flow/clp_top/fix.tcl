source flow/lib/flow.tcl

# a stage cut off between two rounds (a session that ends stops every run) goes on from the last
# round that ended: each round that ends writes a note of the stage's stamp (STAMP.sha, which make
# writes from the content of the stage's inputs), the thread count, and the sha256 of the round's
# input and output databases and of the files that it hands to later rounds, with copies of those
# files. a round is an openroad session of its own on its input database, so at the same stamp and
# thread count it writes the same database again; a later run of the stage takes a round whose
# note still matches in every field, and runs the first round that has none, and all after it
proc resume_sha {path} {
  if {![file exists $path]} {
    return absent
  }
  return [lindex [exec sha256sum $path] 0]
}
proc resume_key {stamp} {
  global out
  if {![file exists $out/$stamp.sha]} {
    return ""
  }
  return "[string trim [exec cat $out/$stamp.sha]] threads=$::env(THREADS)"
}
# the note of a round that ended, and copies of the files that it hands on
proc resume_write {stamp note input output handed} {
  global out
  set key [resume_key $stamp]
  file delete -force $out/$note.resume
  if {$key eq ""} {
    return
  }
  set lines [list "key $key" "input [resume_sha $input]" "output [resume_sha $output]"]
  foreach name $handed {
    set sha [resume_sha $out/$name]
    if {$sha ne "absent"} {
      file copy -force $out/$name $out/$note.resume.$name
    }
    lappend lines "handed $name $sha"
  }
  set file [open $out/$note.resume.new w]
  puts $file [join $lines \n]
  close $file
  file rename -force $out/$note.resume.new $out/$note.resume
}
# 1 if the round's note matches the stamp, its input and its output as they are now; the files
# that it handed on are then put back as it left them
proc resume_take {stamp note input output handed} {
  global out
  set key [resume_key $stamp]
  if {$key eq "" || ![file exists $out/$note.resume]} {
    return 0
  }
  set want [list "key $key" "input [resume_sha $input]" "output [resume_sha $output]"]
  set lines [split [string trim [exec cat $out/$note.resume]] \n]
  if {[lrange $lines 0 2] ne $want || [llength $lines] != 3 + [llength $handed]} {
    return 0
  }
  set restore {}
  foreach name $handed line [lrange $lines 3 end] {
    if {![regexp {^handed (\S+) (\S+)$} $line -> listed sha] || $listed ne $name} {
      return 0
    }
    if {$sha ne "absent" && [resume_sha $out/$note.resume.$name] ne $sha} {
      return 0
    }
    lappend restore $name $sha
  }
  foreach {name sha} $restore {
    file delete -force $out/$name
    if {$sha ne "absent"} {
      file copy -force $out/$note.resume.$name $out/$name
    }
  }
  return 1
}

# the clock tree's own buffers drive nets of their own names, and a SPEF node such as
# u_lane2_clk_core_spine_1:56 then reads as a pin of that buffer, which drops the net's parasitics
read_db $out/route.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL" && [$block findNet ${name}_net] eq "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "fix: $renamed nets renamed apart from their drivers"

# the tree's trunk and forwarded clocks reconnected the clock ports to new nets, and the netlist
# writer joins a port only to the net of its name: clk_core drove nothing in the netlist, and
# clk_dram_ch0 had two drivers, since the test mux's output net kept that name
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq $name} continue
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename ${name}_inner
  }
  $net rename $name
  puts "fix: the net of port $name takes its name"
}
write_db $out/fix_named.odb

# a layout whose detailed routing left violations is not repaired: each round's new cells would
# be legalized among them and routed again over the open markers, and on the first layout with the
# new bands the incremental global route of the 20,032 nets so touched ran on one thread for more
# than 31 minutes without an end. such a layout goes on to its GDS and sign-off run with the
# routing stage's figures, and this log says so
set markers 0
if {[file exists $out/route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $out/route_drc.rpt]]
}
if {$markers} {
  puts "fix: not run: detailed routing left $markers violations (route_drc.rpt), so the layout is not repaired"
  write_db $out/fix.odb
  report_stage fix
} else {

  # a round of repair for each corner, each in a session with that corner alone: hold at the fast
  # corner first, then setup, slew, capacitance and hold at the slow one
  # the fast corner in shift mode has a round of its own after the function mode's, for hold alone
  # the balance round before them moves the clock's groups on the routed clock (balance.tcl)
  # the closing rounds take what the last reroute left: on the fourth run of the third attempt
  # the slow round routed the layout again from its placement, and sign-off then read 61 slew
  # pins at SS and hold -14.4 ps at FF on one endpoint, where no round looked again
  set rounds {
    balance slow func
    fast fast func
    fast_shift fast shift
    slow slow func
    slow_end slow func
    fast_end fast func
    fast_shift_end fast shift
  }
  set input $out/fix_named.odb
  set resuming 1
  foreach {round corner mode} $rounds {
    set output [expr {$round eq [lindex $rounds end-2] ? "$out/fix.odb" : "$out/fix_$round.odb"}]
    set placed $out/fix_${round}_placed.odb
    if {$resuming && [resume_take fix fix_$round $input $output {}]} {
      puts "fix: round $round ($mode mode at the $corner corner) taken from an earlier run of this stage (fix_$round.resume)"
      set input $output
      continue
    }
    set resuming 0
    # the round's repair part, unless an earlier run of the stage ended it and left its placement
    if {![resume_take fix fix_${round}_placed $input $placed {}]} {
      file delete -force $placed $out/fix_${round}_placed.resume
      exec env ROUND_IN=$input ROUND_OUT=$output ROUND_CORNER=$corner ROUND_MODE=$mode ROUND_NAME=$round \
        openroad -no_init -exit -threads $::env(THREADS) flow/clp_top/fix_round.tcl > $out/fix_$round.log 2>@1
      if {[file exists $placed]} {
        resume_write fix fix_${round}_placed $input $placed {}
      }
    } else {
      puts "fix: round $round's repair part taken from an earlier run of this stage (fix_${round}_placed.resume)"
    }
    # a round that leaves its legalized placement to be routed again from scratch has ended its
    # session first: the routing stage's session beside the round's held 27 GB, and with a second
    # run on the machine the kernel stopped one for want of memory
    if {[file exists $placed]} {
      exec env ROUTE_IN=$placed ROUTE_OUT=$output ROUTE_NAME=fix_${round}_route \
        openroad -no_init -exit -threads $::env(THREADS) flow/clp_top/route.tcl > $out/fix_${round}_route.log 2>@1
    }
    resume_write fix fix_$round $input $output {}
    puts "fix: round $round ($mode mode at the $corner corner) done"
    set input $output
  }
}
