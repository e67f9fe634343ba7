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

# the closing stage: rounds of repair on the fix stage's routed layout, each routed on the global
# route that it leaves (close_round.tcl). the fix stage's rounds route the layout again from its
# placement after every repair, and on the balanced top its last such route left 40 slew pins at SS
# and setup -70.3 ps at SS at sign-off, which no round looked at again (runs/top_close.rst)
# rounds: setup, slew and capacitance at SS with the hold buffers that setup paths cannot carry
# taken off, and again at SS for what the route after the first left (the repaired nets' routes
# came out longer than their estimates); hold at FF in function and in shift mode; a last look at
# SS, which routes again only where it still finds a miss; then threshold-voltage swaps with no
# routing for what that last route left
set rounds {
  slow slow func
  slow_again slow func
  fast fast func
  fast_shift fast shift
  slow_end slow func
}
# the files that a round or step hands to later ones
set handed {close_setup_critical.txt close_vt_swaps.txt}
set input $out/fix.odb
set resuming 1
file delete -force $out/close_setup_critical.txt $out/close_vt_swaps.txt
foreach {round corner mode} $rounds {
  set output $out/close_$round.odb
  if {$resuming && [resume_take close close_$round $input $output $handed]} {
    puts "close: round $round taken from an earlier run of this stage (close_$round.resume)"
    set input $output
    continue
  }
  set resuming 0
  if {[catch {exec env ROUND_IN=$input ROUND_OUT=$output ROUND_CORNER=$corner ROUND_MODE=$mode ROUND_NAME=$round \
      openroad -no_init -exit -threads $::env(THREADS) flow/clp_top/close_round.tcl > $out/close_$round.log 2>@1}]} {
    fail "close: round $round failed (close_$round.log)"
  }
  foreach line [split [exec cat $out/close_$round.log] \n] {
    if {[string match "close:*" $line]} {
      puts $line
    }
  }
  resume_write close close_$round $input $output $handed
  set input $output
}

# then the setup misses that the last route left, by threshold-voltage swaps on the routed layout,
# and the hold at FF in both modes that the swaps must keep (close_vt.tcl)
set steps {
  vt_slow slow func
  vt_fast fast func
  vt_fast_shift fast shift
  vt_check slow func
}
foreach {step corner mode} $steps {
  set output [expr {$step eq [lindex $steps end-2] ? "$out/close.odb" : "$out/close_$step.odb"}]
  if {$resuming && [resume_take close close_$step $input $output $handed]} {
    puts "close: step $step taken from an earlier run of this stage (close_$step.resume)"
    set input $output
    continue
  }
  set resuming 0
  if {[catch {exec env VT_IN=$input VT_OUT=$output VT_CORNER=$corner VT_MODE=$mode VT_NAME=$step \
      openroad -no_init -exit -threads $::env(THREADS) flow/clp_top/close_vt.tcl > $out/close_$step.log 2>@1}]} {
    fail "close: step $step failed (close_$step.log)"
  }
  foreach line [split [exec cat $out/close_$step.log] \n] {
    if {[string match "close:*" $line]} {
      puts $line
    }
  }
  resume_write close close_$step $input $output $handed
  set input $output
}
