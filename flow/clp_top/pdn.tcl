add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and band straps as in the partitions, M7 straps over the whole strip as supply pins
set top_strap_offset 1.0
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $top_strap_pitch \
  -offset $top_strap_offset

# spines: extra M7 pairs on each side of the pair nearest the middle of a partition's supply
# pins, where the drop analysis draws the partition's whole current. their pitch leaves 0.16 um
# to the 10.8 um straps, since pdngen drops a strap within 0.096 um of a strap of another set
set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set spine_pairs 3
set spine_pitch 1.344
set pair_middle [expr {$top_strap_offset + (0.544 + 0.096) / 2}]
foreach name $partition_order {
  set pins [[[$block findInst $name] findITerm VDD] getBBox]
  set middle [ord::dbu_to_microns [expr {([$pins xMin] + [$pins xMax]) / 2}]]
  set nearest [expr {round(($middle - $core_x - $pair_middle) / $top_strap_pitch)}]
  set offset [expr {$top_strap_offset + $nearest * $top_strap_pitch - $spine_pairs * $spine_pitch}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $spine_pitch -offset $offset \
    -number_of_straps [expr {2 * $spine_pairs + 1}]
}

# pdngen's own V6 arrays break the cut spacing, so the M6 to M7 connections take an explicit
# cut pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# the partitions bring their supply on M6 pins, joined from the M7 straps. the grid keeps 0.27 um
# from their north and south edges, so that the bands' M5 straps reach the ground rail of the row
# next to each partition. with 0.54 um they stopped short of it, and that rail was fed only from
# the channels
define_pdn_grid -name partition -macro -cells $blocks -halo [list $macro_halo 0.27 $macro_halo 0.27]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
