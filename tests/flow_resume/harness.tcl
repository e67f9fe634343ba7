# runs a stage script's round loop with the flow's commands stubbed
set out $::env(OUT)
proc fail {message} { puts "FLOW ERROR: $message"; exit 1 }
rename source _source
proc source {f} { if {$f ne "flow/lib/flow.tcl"} { uplevel 1 [list _source $f] } }
# fix.tcl's first part
proc read_db {f} { set ::db_in $f }
proc write_db {f} { file copy -force $::db_in $f }
proc report_stage {args} {}
namespace eval ord { proc get_db_block {} { return BLOCK } }
proc BLOCK {cmd args} { return {} }
cd $::env(REPO)
_source $::env(SCRIPT)
