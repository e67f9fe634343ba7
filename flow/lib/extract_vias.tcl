source flow/lib/settings.tcl
read_db $::env(DB)

# the kit's technology LEF gives its cut layers no resistance. the stages' databases carry those of
# the kit's RC settings (setRC.tcl, in kohm), which set_layer_rc writes into them, but a database
# read from DEF has none, so they are set here from the same file before extraction
set file [open $platform/setRC.tcl]
set settings [read $file]
close $file
set cuts 0
foreach line [split $settings \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      puts "FLOW ERROR: extract: no layer $name in the technology"
      exit 1
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    puts [format "extract: %s at %.1f ohm a cut" $name [expr {$kohm * 1000.0}]]
    incr cuts
  }
}
if {!$cuts} {
  puts "FLOW ERROR: extract: no via resistance in $platform/setRC.tcl"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
