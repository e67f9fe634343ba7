add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, supply pins on the top strap layer
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the top's M7 straps run over the whole strip; pdngen's own V6 arrays break the cut spacing,
# so the connections take an explicit cut pitch
if {$max_layer eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $top_strap_pitch -offset 1.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# the SRAMs bring their supply on M4; the M5 straps cross them
if {[llength $macros]} {
  define_pdn_grid -name sram -macro -cells $macros -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}

# the partitions bring their supply on M6 pins, joined from the M7 straps
if {[llength $blocks]} {
  define_pdn_grid -name partition -macro -cells $blocks -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
