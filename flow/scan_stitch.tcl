# Stitch the scan flops into chains by location, one clock domain a chain

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Clock port behind a flop
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops on D behind a net, through repeaters
proc data_loads {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match "SDF*" [[$inst getMaster] getName]] && $pin eq "D"} {
      lappend flops $inst
    } elseif {[is_repeater $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend flops {*}[data_loads $out]
      }
    }
  }
  return $flops
}

# Position along a Hilbert curve over the core
proc hilbert {side x y} {
  set d 0
  for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

# Flops by domain
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan: no clock port behind [$inst getName]"
  }
  dict lappend domains $root $inst
  incr flop_count
}

# The largest domain takes the first chains and the AXI domain the last, so
# that the SDC can time scan_in and scan_out of the last chain on axi_clk.
set by_size [lsort -decreasing -integer -index 1 [lmap root [dict keys $domains] { list $root [llength [dict get $domains $root]] }]]
set domains [dict create {*}[concat {*}[lmap pair $by_size { list [lindex $pair 0] [dict get $domains [lindex $pair 0]] }]]]
if {[lindex [dict keys $domains] end] ne "axi_clk"} {
  error "scan: the last chain would not be on axi_clk, which the SDC assumes"
}

# Synchronizers
# The second stage follows its first stage in the chain, so that no chain
# ends on a first stage and the first stage feeds only the second.
set follower {}
foreach port $reset_ports {
  foreach first [data_loads [[$block findBTerm $port] getNet]] {
    set seconds [data_loads [[$first findITerm QN] getNet]]
    if {[llength $seconds] != 1} {
      error "scan: synchronizer stage [$first getName] feeds [llength $seconds] flops"
    }
    dict set follower [$first getName] [lindex $seconds 0]
  }
}
set followers [lmap inst [dict values $follower] { $inst getName }]
puts "scan: [dict size $follower] synchronizers kept in order"

# Chains per domain by flop count
set chain_counts {}
set given 0
dict for {root flops} $domains {
  set share [expr {max(1, int(floor($scan_chains * [llength $flops] / double($flop_count))))}]
  dict set chain_counts $root $share
  incr given $share
}
while {$given < $scan_chains} {
  set best ""
  dict for {root flops} $domains {
    set load [expr {[llength $flops] / double([dict get $chain_counts $root])}]
    if {$best eq "" || $load > $best_load} {
      set best $root
      set best_load $load
    }
  }
  dict incr chain_counts $best
  incr given
}

# Order and cut
set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy])}]
set side 1024
set chains {}
dict for {root flops} $domains {
  set keyed {}
  foreach inst $flops {
    if {[$inst getName] in $followers} continue
    lassign [$inst getLocation] x y
    set hx [expr {min($side - 1, int(($x - [$core xMin]) * $side / double($span)))}]
    set hy [expr {min($side - 1, int(($y - [$core yMin]) * $side / double($span)))}]
    lappend keyed [list [hilbert $side $hx $hy] $inst]
  }
  set ordered [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  set count [dict get $chain_counts $root]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members {}
    foreach inst [lrange $ordered $first $last] {
      lappend members $inst
      if {[dict exists $follower [$inst getName]]} {
        lappend members [dict get $follower [$inst getName]]
      }
    }
    lappend chains [list $root $members]
  }
}

# Chain ends
# The flop nearest the scan_in pin goes first and the one nearest the
# scan_out pin last, so that neither port's budget is spent on wire.
set synchronizers [concat [dict keys $follower] $followers]
proc nearest_to_pin {block members port skip} {
  set pin [[$block findBTerm $port] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  foreach inst $members {
    if {[$inst getName] in $skip} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  return $nearest
}
set index 0
set ended {}
foreach chain $chains {
  lassign $chain root members
  set head [nearest_to_pin $block $members "scan_in\[$index\]" $synchronizers]
  if {$head ne ""} {
    set position [lsearch -exact $members $head]
    set members [concat [list $head] [lreplace $members $position $position]]
  }
  set tail [nearest_to_pin $block [lrange $members 1 end] "scan_out\[$index\]" $synchronizers]
  if {$tail ne ""} {
    set position [lsearch -exact $members $tail]
    set members [concat [lreplace $members $position $position] [list $tail]]
  }
  lappend ended [list $root $members]
  incr index
}
set chains $ended

# Wiring
set listing [open $::env(SCAN_CHAINS) w]
set index 0
foreach chain $chains {
  lassign $chain root members
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
    puts $listing "$index $root [$inst getName]"
  }

  # The RTL ties scan_out low behind a port buffer, which now takes the chain.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver ne "" && ![string match "*dbBTerm*" $driver] && [is_repeater [$driver getInst]]} {
    [[$driver getInst] findITerm A] connect $previous
  } else {
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    $port connect $previous
  }
  puts "scan: chain $index on $root, [llength $members] flops"
  incr index
}
close $listing
