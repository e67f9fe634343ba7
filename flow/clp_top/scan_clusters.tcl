# the top's chains are stitched again once the tree is built: the flops follow each other cluster
# by cluster and, within a cluster, leaf by leaf, so that a scan hop carries the skew between two
# clusters only where a chain passes from one to the next. each chain keeps its ports and length,
# and the chain that changes domain keeps its lockup latch, now beside the last flop of its first
# domain and on that flop's leaf

proc nearest_first {items start} {
  set ordered {}
  lassign $start x y
  while {[llength $items]} {
    set best 0
    set distance 1e18
    set index 0
    foreach item $items {
      set d [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend ordered $item
    lassign [lrange $item 1 2] x y
  }
  return $ordered
}

# flops of one domain in stitching order: clusters in the order given, leaves of a cluster and
# flops of a leaf each nearest first from where the chain stands
proc scan_order {members clusters cluster_order start} {
  set by_cluster {}
  foreach member $members {
    set inst [lindex $member 1]
    set cluster [expr {[dict exists $clusters $inst] ? [dict get $clusters $inst] : "centre"}]
    dict lappend by_cluster $cluster $member
  }
  set ordered {}
  foreach cluster [concat $cluster_order [dict keys $by_cluster]] {
    if {![dict exists $by_cluster $cluster]} continue
    set leaves {}
    foreach member [dict get $by_cluster $cluster] {
      set inst [lindex $member 1]
      lassign [$inst getLocation] x y
      dict lappend leaves [[$inst findITerm CLK] getNet] [list $member $x $y]
    }
    dict unset by_cluster $cluster
    set centres {}
    dict for {leaf flops} $leaves {
      set sx 0
      set sy 0
      foreach flop $flops {
        set sx [expr {$sx + [lindex $flop 1]}]
        set sy [expr {$sy + [lindex $flop 2]}]
      }
      lappend centres [list $leaf [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
    }
    foreach centre [nearest_first $centres $start] {
      foreach flop [nearest_first [dict get $leaves [lindex $centre 0]] $start] {
        lappend ordered [lindex $flop 0]
        set start [lrange $flop 1 2]
      }
    }
  }
  return [list $ordered $start]
}

proc scan_stitch_clusters {chain_list chain_list_out synchronizers clusters cluster_order first} {
  set block [ord::get_db_block]
  set first_stages {}
  foreach path $synchronizers {
    lappend first_stages "$path.stage\[0\]_reg"
  }
  set by_name {}
  foreach inst [scan_flops] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }

  # chains as listed at placement
  set chains {}
  set domains {}
  set file [open $chain_list]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) } $line -> port]} {
      dict set chains $port {}
    } elseif {[regexp {^  (\S+) (\S+)$} $line -> domain name]} {
      if {![dict exists $by_name $name]} {
        fail "scan flop $name of $chain_list is not in the database"
      }
      dict lappend chains $port [list $domain [dict get $by_name $name]]
      if {$domain ni $domains} {
        lappend domains $domain
      }
    }
  }
  close $file

  # each chain's feed from its scan_in port and the pin at its scan_out port, and the lockup latch
  set feeds {}
  set outs {}
  set latch ""
  set latch_port ""
  set old_nets {}
  dict for {port members} $chains {
    dict set feeds $port [[[lindex $members 0 1] findITerm SI] getNet]
    set end_net [[[lindex $members end 1] findITerm QN] getNet]
    set buffer [scan_driver_inst [scan_net scan_out\[$port\]]]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      fail "scan_out\[$port\] is not driven by a buffer"
    }
    while {[[$buffer findITerm A] getNet] ne $end_net} {
      set upstream [scan_driver_inst [[$buffer findITerm A] getNet]]
      if {$upstream eq "" || ![string match BUF* [[$upstream getMaster] getName]]} {
        fail "scan_out\[$port\] does not lead back to the chain's last flop"
      }
      set buffer $upstream
    }
    dict set outs $port [$buffer findITerm A]
    set previous ""
    foreach member $members {
      if {$previous ne "" && [lindex $member 0] ne [lindex $previous 0]} {
        set driver [scan_driver_inst [[[lindex $member 1] findITerm SI] getNet]]
        while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
          set driver [scan_driver_inst [[$driver findITerm A] getNet]]
        }
        if {$driver eq "" || [[$driver getMaster] getName] ne $::lockup_latch || $latch ne ""} {
          fail "chain $port changes domain without a lockup latch of its own"
        }
        set latch $driver
        set latch_port $port
      }
      set previous $member
    }
  }

  # new order of the first domain's flops, cut into the chains. the chain with the latch runs its
  # share backwards, so that it reaches its latch at the west end, and then takes every flop of the
  # other domains from there
  set start [list [[$block getDieArea] xMin] [[$block getDieArea] yMin]]
  set main {}
  set rest {}
  dict for {port chain} $chains {
    foreach member $chain {
      if {[lindex $member 0] eq [lindex $domains 0]} {
        lappend main $member
      } else {
        lappend rest $member
      }
    }
  }
  set main [lindex [scan_order $main $clusters $cluster_order $start] 0]
  if {[llength $rest] && $latch eq ""} {
    fail "the chains have no lockup latch for their second domain"
  }
  # the chain with the latch takes the first share, the west end of the order: with a share from
  # the middle its latch stood in the write hub, and the hop to lane 0's clk_dram flops crossed
  # 400 um and missed setup by 127.5 ps
  set ports [dict keys $chains]
  if {$latch_port ne ""} {
    set ports [linsert [lsearch -all -inline -not -exact $ports $latch_port] 0 $latch_port]
  }
  set new_chains {}
  set taken 0
  foreach port $ports {
    set members [dict get $chains $port]
    set length [llength $members]
    if {$port eq $latch_port} {
      set length [expr {$length - [llength $rest]}]
    }
    set chain [lrange $main $taken [expr {$taken + $length - 1}]]
    incr taken $length
    if {$port eq $latch_port} {
      set chain [lreverse $chain]
      set last [lindex $chain end 1]
      set from [$last getLocation]
      foreach domain [lrange $domains 1 end] {
        set members [lmap member $rest {expr {[lindex $member 0] eq $domain ? $member : [continue]}}]
        lassign [scan_order $members $clusters $cluster_order $from] ordered from
        lappend chain {*}$ordered
      }
    }
    # no chain ends on the first stage of a synchronizer
    set k [expr {[llength $chain] - 1}]
    while {$k >= 0 && [string map {\\ {}} [[lindex $chain $k 1] getName]] in $first_stages} {
      incr k -1
    }
    if {$k < 0 || [lindex $chain $k 0] ne [lindex $chain end 0]} {
      fail "chain $port has no flop to end on outside the synchronizers"
    }
    set moved [lindex $chain $k]
    set chain [linsert [lreplace $chain $k $k] end $moved]
    dict set new_chains $port $chain
  }

  # every scan input is freed, then the chains are joined in their new order
  foreach port [dict keys $chains] {
    foreach member [dict get $chains $port] {
      set si [[lindex $member 1] findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend old_nets [$si getNet]
        $si disconnect
      }
    }
    set out [dict get $outs $port]
    lappend old_nets [$out getNet]
    $out disconnect
  }
  if {$latch ne ""} {
    lappend old_nets [[$latch findITerm D] getNet]
    [$latch findITerm D] disconnect
  }

  set report [open $chain_list_out w]
  set hops 0
  set crossings 0
  dict for {port chain} $new_chains {
    set net [dict get $feeds $port]
    set previous ""
    set names {}
    foreach member $chain {
      lassign $member domain inst
      if {$previous ne "" && $domain ne [lindex $previous 0]} {
        set last [lindex $previous 1]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] disconnect
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        $latch setLocation {*}[$last getLocation]
        $latch setPlacementStatus PLACED
        set net [[$latch findITerm Q] getNet]
      } elseif {$previous ne ""} {
        set last [lindex $previous 1]
        if {[[$last findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
          incr hops
        }
        if {![dict exists $clusters $last] || ![dict exists $clusters $inst] ||
            [dict get $clusters $last] ne [dict get $clusters $inst]} {
          incr crossings
        }
      }
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block scan_[$inst getName]_qn]
      }
      set net [$output getNet]
      if {$domain ni $names} {
        lappend names $domain
      }
      set previous $member
    }
    [dict get $outs $port] connect $net
    puts $report "chain $port length [llength $chain] domains [join $names ,] inversions [llength $chain]"
    foreach member $chain {
      puts $report "  [lindex $member 0] [string map {\\ {}} [[lindex $member 1] getName]]"
    }
  }
  close $report

  # buffers that fed only scan inputs now drive nothing
  set removed 0
  set pending $old_nets
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[catch {$net getName}]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    set driver [scan_driver_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne "NULL"} {
      lappend pending $upstream
    }
  }
  puts "scan: stitched by cluster and clock leaf, $crossings hops between clusters, $hops between leaves, $removed buffers removed"
}
