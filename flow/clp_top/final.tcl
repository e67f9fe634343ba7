# the top's final stage is the common one (flow/lib/final.tcl) on the closing stage's layout
# (close.tcl) in place of the fix stage's: its read of fix.odb is taken to close.odb
rename read_db read_db_of_stage
proc read_db {path} {
  if {[file tail $path] eq "fix.odb"} {
    set path [file join [file dirname $path] close.odb]
  }
  puts "final: reading $path"
  read_db_of_stage $path
}
source flow/lib/final.tcl
