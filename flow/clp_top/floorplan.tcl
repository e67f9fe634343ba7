# outline from the partitions: the row of partitions with its channels, the two ends,
# and a band north and south of the row for the links, hubs and port buffers
set block [ord::get_db_block]
set partitions {}
set row_width 0.0
foreach name $partition_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "partition $name is missing"
  }
  lappend partitions $inst
  set row_width [expr {$row_width + [microns [[$inst getMaster] getWidth]]}]
}
set row_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set row_width [expr {$row_width + ([llength $partitions] - 1) * $channel_width}]
set die_width [snap [expr {$row_width + 2 * ($end_width + $core_margin)}] 1.728]
set die_height [expr {$row_height + $north_band_height + $south_band_height + 2 * $core_margin}]
set row_y [expr {$core_margin + $south_band_height}]
set row_top [expr {$row_y + $row_height}]
set core_top [expr {$die_height - $core_margin}]
puts [format "floorplan: die %.3f x %.3f um (%.1f:1), partition row %.1f x %.1f um" $die_width $die_height [expr {$die_width / $die_height}] $row_width $row_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# partitions west to east; 0.432 um is a whole number of sites and of M5 tracks
set x [snap [expr {($die_width - $row_width) / 2.0}] 0.432]
set spans {}
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0
  set width [microns [[$inst getMaster] getWidth]]
  dict set spans [$inst getName] [list $x [expr {$x + $width}]]
  set x [snap [expr {$x + $width + $channel_width}] 0.432]
}
lassign [dict get $spans u_remap] remap_from remap_to
set middle [expr {($remap_from + $remap_to) / 2.0}]

# hubs, centred on the remap and as wide as their cells need at the cluster fill. the lookup's
# order and value queues and its credit returns go south with the read hub: their heads feed the
# merge and their pops come back from it in the same cycle, while a push crosses the row into
# a register
set write_side {^u_ingress\. ^u_write_hub\. ^u_scoreboard\. ^u_config\. ^u_remap_links\.
  ^u_(core|dram)_fanout\.u_pad_remap\. {^u_lookup\.(?!u_order\.|u_value\.|credit_back).*(_reg|u_icg)$}}
set read_side {^u_read_hub\. ^u_lookup\.u_order\. ^u_lookup\.u_value\. ^u_lookup\.credit_back}
proc cluster_area {patterns} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        break
      }
    }
  }
  return $area
}
set write_width [expr {max($remap_to - $remap_from, [cluster_area $write_side] / ($north_band_height * $cluster_fill))}]
set read_width [expr {max($remap_to - $remap_from, [cluster_area $read_side] / ($south_band_height * $cluster_fill))}]
set write_from [expr {$middle - $write_width / 2.0}]
set write_to [expr {$middle + $write_width / 2.0}]
set read_from [expr {$middle - $read_width / 2.0}]
set read_to [expr {$middle + $read_width / 2.0}]
puts [format "floorplan: write side %.1f to %.1f um, read side %.1f to %.1f um" $write_from $write_to $read_from $read_to]

# fences for global placement: instances by name, a box each. the placer reads a fence's
# instances from a group in its region
proc fence {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $plain]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts [format "floorplan: fence %s %.1f %.1f %.1f %.1f um, %d instances" $name $x0 $y0 $x1 $y1 $count]
  if {!$count} {
    fail "fence $name holds no instance"
  }
  return $group
}

set north_low [expr {$row_top + [lindex $row_halo 1]}]
set south_high [expr {$row_y - [lindex $row_halo 1]}]
set owners {}
dict set owners [fence write_side [list $write_from $north_low $write_to $core_top] $write_side] u_lookup.
dict set owners [fence read_side [list $read_from $core_margin $read_to $south_high] $read_side] u_lookup.

# each lane's link registers over or under that lane, by the edge of the lane their pins are on:
# lw_, mp_ and cfg_ north, lr_, up_ and fp_ south. the lane's reset stages go north, beside its
# reset pins
set north_links {lw_ hub_lw_ u_lw\. mp_ remap_mp_ cfg_ top_}
set south_links {lr_ hub_lr_ u_lr\. up_ remap_up_ u_up\. fp_ remap_fp_}
foreach lane {0 1 2 3} {
  lassign [dict get $spans u_lane$lane] lane_from lane_to
  set prefix "g_lane\[$lane\].u_links."
  set pattern "^g_lane\\\[$lane\\\]\\.u_links\\."
  set north {}
  foreach name $north_links {
    lappend north $pattern$name
  }
  lappend north "^u_(core|dram)_fanout\\.u_pad_lane$lane\\." "^u_(core|dram)_fanout\\.rst_lane_n\\\[$lane\\\]_reg"
  set south {}
  foreach name $south_links {
    lappend south $pattern$name
  }
  set north_box [list $lane_from $north_low $lane_to $core_top]
  set south_box [list $lane_from $core_margin $lane_to $south_high]
  if {$lane < 2} {
    lset north_box 2 [expr {min([lindex $north_box 2], $write_from)}]
    lset south_box 2 [expr {min([lindex $south_box 2], $read_from)}]
  } else {
    lset north_box 0 [expr {max([lindex $north_box 0], $write_to)}]
    lset south_box 0 [expr {max([lindex $south_box 0], $read_to)}]
  }
  dict set owners [fence lane${lane}_north $north_box $north] $prefix
  dict set owners [fence lane${lane}_south $south_box $south] $prefix
}

proc same_unit {prefixes name} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# the logic of the links and of the lookup follows its registers: each gate takes the fence of its
# unit's neighbours, each net's vote shared among its pins so that a reset or an enable counts
# less than a data bit, over a few passes
for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set plain [string map {\\ {}} [$inst getName]]
    if {![regexp {^(g_lane\[\d\]\.u_links|u_lookup)\.} $plain]} continue
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} continue
      set weight [expr {1.0 / ([llength [$net getITerms]] - 1)}]
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL" && [dict exists $owners $group] && [same_unit [dict get $owners $group] $plain]} {
          if {![dict exists $votes $group]} {
            dict set votes $group 0.0
          }
          dict set votes $group [expr {[dict get $votes $group] + $weight}]
        }
      }
    }
    if {[dict size $votes]} {
      [lindex [lsort -real -decreasing -stride 2 -index 1 $votes] 0] addInst $inst
      incr moved
    }
  }
  puts "floorplan: gates fenced by their neighbours in pass $pass: $moved"
}

# host pins. data bits stand in word-interleaved order (bit j of each of the eight words side by
# side), so that the write hub's beat multiplexers and the read hub's slot shifts stay within a
# few microns. the write pins are on M5 with their control pins in the middle. the read response
# rises from the south band on M7, one pin per bit, in two groups over the remap's west and east
# edges (bits 0 to 31 of each word with the control pins, then bits 32 to 63): the global router
# takes most of M7 over the partitions as used and sends vertical wires through the channels, so
# pins over the remap's middle cost a detour of up to 75 um at each end. pins keep off the grid's
# straps (M5 and M7 pairs from the core's west edge: offset, width, gap to the second)
set straps [dict create \
  M5 [list 0.3 0.12 0.072 $strap_pitch] \
  M7 [list 1.0 0.544 0.096 $top_strap_pitch]]
proc open_tracks {layer from to step} {
  global straps core_margin
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [microns [$tech_layer getPitch]]
  set offset [microns [lindex [[[ord::get_db_block] findTrackGrid $tech_layer] getGridX] 0]]
  lassign [dict get $straps $layer] strap_offset strap_width gap strap_pitch
  set keep [expr {$strap_width / 2.0 + [microns [$tech_layer getSpacing]] + [microns [$tech_layer getWidth]] / 2.0}]
  set tracks {}
  set x [expr {$offset + ceil(($from - $offset) / $pitch) * $pitch}]
  while {$x <= $to} {
    set phase [expr {fmod($x - $core_margin - $strap_offset, $strap_pitch)}]
    set second [expr {$phase - $strap_width - $gap}]
    if {abs($phase) > $keep && abs($phase - $strap_pitch) > $keep && abs($second) > $keep} {
      lappend tracks $x
      set x [expr {$x + $step * $pitch}]
    } else {
      set x [expr {$x + $pitch}]
    }
  }
  return $tracks
}
proc interleaved {bus bits words} {
  set names {}
  set per_word [expr {$bits / $words}]
  for {set bit 0} {$bit < $per_word} {incr bit} {
    for {set word 0} {$word < $words} {incr word} {
      lappend names "$bus\[[expr {$word * $per_word + $bit}]\]"
    }
  }
  return $names
}
proc place_host_pins {names layer from to} {
  global die_height
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [microns [$tech_layer getWidth]]
  set length [expr {max(2 * $width, [$tech_layer getArea] / $width)}]
  set step 1
  while {[llength [open_tracks $layer $from $to [expr {$step + 1}]]] >= [llength $names]} {
    incr step
  }
  set tracks [open_tracks $layer $from $to $step]
  if {[llength $tracks] < [llength $names]} {
    fail "[llength $names] pins need more than the [llength $tracks] open $layer tracks from $from to $to um"
  }
  set first [expr {([llength $tracks] - [llength $names]) / 2}]
  foreach name $names x [lrange $tracks $first [expr {$first + [llength $names] - 1}]] {
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_height - $length / 2.0}]] \
      -pin_size [list $width $length] -force_to_die_boundary
  }
  puts [format "floorplan: %d pins on %s from %.2f to %.2f um, every %d tracks" [llength $names] $layer \
    [lindex $tracks $first] [lindex $tracks [expr {$first + [llength $names] - 1}]] $step]
}
set data_bits [llength [get_ports hw_data*]]
set response [interleaved hr_data $data_bits 8]
set control {}
foreach pattern {hr_valid hr_ready hr_status*} {
  foreach port [get_ports $pattern] {
    lappend control [get_full_name $port]
  }
}
set half [expr {[llength $response] / 2}]
place_host_pins [concat [lrange $response 0 [expr {$half - 1}]] $control] \
  $response_pin_layer [expr {$remap_from + 1.0}] [expr {$remap_from + 1.0 + $response_pin_span}]
place_host_pins [lrange $response $half end] \
  $response_pin_layer [expr {$remap_to - 1.0 - $response_pin_span}] [expr {$remap_to - 1.0}]
set write [interleaved hw_data $data_bits 8]
set control {}
foreach pattern {hw_valid hw_ready hw_op* hw_addr*} {
  foreach port [get_ports $pattern] {
    lappend control [get_full_name $port]
  }
}
set half [expr {[llength $write] / 2}]
lassign [list [expr {$middle - $host_pin_span / 2.0}] [expr {$middle + $host_pin_span / 2.0}]] host_from host_to
place_host_pins [concat [lrange $write 0 [expr {$half - 1}]] $control [lrange $write $half end]] \
  $pin_layer_vertical $host_from $host_to

# each lane's channel below that lane, the backing store below the remap, clock, resets and
# scan at the west end
set pin_pitch 0.096
set south_groups {}
set south_spans {}
foreach name $partition_order {
  if {$name eq "u_remap"} {
    lappend south_groups {rm_* clk_dram_rm}
  } else {
    set lane [string index $name end]
    lappend south_groups [list pg${lane}_* clk_dram_ch$lane]
  }
  lappend south_spans [dict get $spans $name]
}
constrain_pin_groups bottom $south_groups $south_spans $pin_pitch $die_width
set west_pins {}
foreach pattern {clk_core rst_core_n rst_dram_n scan_en test_mode scan_in* scan_out*} {
  foreach port [get_ports $pattern] {
    lappend west_pins [get_full_name $port]
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$row_y}]-[expr {$row_y + $row_height}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
