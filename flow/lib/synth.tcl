yosys -import

source flow/lib/settings.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(OUT)

set libs [cell_libs SS $synth_vts]
# every SRAM of the project is known, since slang resolves the partitions below a black box too
set macro_libs {}
foreach macro $srams {
  lappend macro_libs $lib_dir/$macro.lib
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs {*}$macro_libs

# arrays become registers: every memory of the design is an SRAM macro behind its wrapper
set slang_args [list --top $design --keep-hierarchy --ignore-assertions --no-implicit-memories]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $design

# units and wrappers keep their hierarchy through mapping, so that cells count by unit
# and no optimization reaches into a synchronizer or a clock gate
set kept {}
set paths {}
foreach module [tee -q -s result.string select -list-mod =A:*] {
  if {[regexp {^([^$]+)\$[^.]+\.(.*)$} $module -> type path]} {
    if {$type in $wrappers} {
      lappend kept $module
    } else {
      dict set paths $path $module
    }
  }
}
# a unit is a module instance that no other instance contains; generate scopes don't count
dict for {path module} $paths {
  set outermost 1
  foreach other [dict keys $paths] {
    if {[string first "$other." $path] == 0} {
      set outermost 0
    }
  }
  if {$outermost} {
    lappend kept $module
  }
}
foreach module $kept {
  setattr -mod -set keep_hierarchy 1 $module
}

# registers of the listed modules stay apart although they hold equal values, because the top
# places each copy near the partition it drives and the lane keeps every RTL register by name
foreach module [tee -q -s result.string select -list-mod =A:*] {
  if {[lindex [split $module \$] 0] in $separate_registers} {
    setattr -set keep 1 "$module/t:\$*dff*"
  }
}

# the flow keeps chain ends off the first stage of each synchronizer
set file [open $out/synchronizers.txt w]
foreach module [tee -q -s result.string select -list-mod =A:*] {
  if {[regexp {^clp_sync\$[^.]+\.(.*)$} $module -> path]} {
    puts $file $path
  }
}
close $file

# a block that sets fsm_recoding to 0 keeps the state encodings of its RTL, so that a
# register-by-register comparison with the RTL finds a partner for every state bit
set synth_args {}
if {[info exists fsm_recoding] && !$fsm_recoding} {
  lappend synth_args -nofsm
}
synth -top $design -flatten -noabc {*}$synth_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops take the names of the registers they hold
yosys rename -wire -suffix _reg {t:$_*DFF*}

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline $libs *SEQ_LVT*] {*}$dont_use_args
opt

setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $min_buffer 0]"
puts $file "set_load 3.898"
close $file
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraints -D $abc_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

foreach lib $macro_libs {
  lappend lib_args -liberty $lib
}
tee -o $out/synth_stat.txt stat -hierarchy -top $design {*}$lib_args

# cells keep their unit in their names through flattening
yosys rename -enumerate -pattern cell% {t:*}
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
# a black box takes no parameters in the netlist that the layout tools read
foreach module $blackboxes {
  foreach cell [tee -q -s result.string select -list $design/t:$module] {
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump $cell]] {
      setparam -unset $name $cell
    }
  }
}
check -mapped -assert
tee -o $out/synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
