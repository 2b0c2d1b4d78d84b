# Leakage recovery after the hold ECO

source flow/corners.tcl
source flow/logic_netlist.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS)
file mkdir $reports

# Setup floor through a swapped cell, in ps. The flow's extraction reads
# about 6 ps below sign-off, so a swapped path keeps some 35 ps in sign-off.
set floor 30

# Slew ceiling on a swapped cell's nets, in ps. It stays 20 ps inside the
# kit's 320 ps limit because a slower flavor drives a longer edge, and the
# flow's extraction and sign-off read slews some 5 ps apart on long nets.
set slew_ceiling 300

proc worst_setup {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}
proc worst_hold {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

# Worst setup slack at a cell's outputs (hold with slack_min), in ps. A tie
# cell starts no timed path and gets a large figure.
proc output_slack {inst {property slack_max}} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] $property]
    if {![string is double -strict $slack]} continue
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slew on the driven nets
proc output_slew {inst} {
  set worst 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach pin [[$iterm getNet] getITerms] {
      set slew [get_property [sta::db_to_sta_pin $pin] slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Functional reading, with scan_en held at 0 as the functional constraints
# hold it. The timer then takes the kit's conditional full-adder arcs, which
# make some lane paths slower at SS, so swaps must pass in both readings.
proc functional_reading {on} {
  if {$on} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    unset_case_analysis [get_ports scan_en]
  }
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                  + [sta::max_fanout_violation_count]}]
}

# Clock network
# Its cells keep their flavor, so the tree's skew and insertion delay stay
# as built. The walk follows a clock gate's clock input and the single input
# of a buffer or inverter back from every register and macro clock pin.
set clock_cells [dict create]
set queue {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      lappend queue [$iterm getNet]
    }
  }
}
set seen [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    dict set clock_cells [$driver getName] 1
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    foreach input $inputs {
      if {[llength $inputs] == 1 || [[$input getMTerm] getSigType] eq "CLOCK"} {
        lappend queue [$input getNet]
      }
    }
  }
}
# Every cell with an input on a clock net is kept too, since its swap would
# move the insertion delay. The walk misses tree buffers that no longer
# reach a clock pin.
foreach name [dict keys $seen] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential]} {
      dict set clock_cells [$inst getName] 1
    }
  }
}
puts "recover: [dict size $clock_cells] cells in the clock network keep their flavor"

# Functional paths short of the target
# The hand-off's slow view and a top's flat reading time the block in the
# functional reading, so it must meet the clock in the flow's own extraction
# too, where it reads some ps below sign-off. The worst path's cells go one
# flavor faster, RVT to LVT and LVT to SLVT, until the target holds. Clock
# cells, registers and port buffers keep their flavor, and a swap that
# leaves the cell's output under the hold floor is taken back.
set functional_target 5
set hold_floor 5
proc sped_cells {} {
  global block clock_cells
  set names {}
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    lappend names [$inst getName]
  }
  return [lsort -unique $names]
}
set hold_unsped [worst_hold]
functional_reading 1
set functional_first [worst_setup]
set sped 0
set speed_log [open $reports/recover_speed.txt w]
for {set round 0} {$round < 500} {incr round} {
  if {[worst_setup] >= $functional_target} break
  set changed 0
  foreach name [sped_cells] {
    set inst [$block findInst $name]
    set old [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$old getName] -> base flavor]} continue
    set new [$db findMaster ${base}[dict get {R L L SL} $flavor]]
    if {$new eq "NULL"} continue
    $inst swapMaster $new
    if {[output_slack $inst slack_min] < $hold_floor} {
      $inst swapMaster $old
      continue
    }
    puts $speed_log [format "%s %s -> %s" $name [$old getName] [$new getName]]
    incr changed
  }
  if {$changed == 0} break
  incr sped $changed
}
close $speed_log
set functional_sped [worst_setup]
functional_reading 0
puts [format "recover: functional reading: worst setup %.2f ps, %.2f ps after %d swaps to faster flavors in %d rounds" \
        $functional_first $functional_sped $sped $round]
if {$functional_sped < $functional_target - 0.05} {
  puts "recover: ERROR functional worst setup $functional_sped stays under the target of $functional_target ps"
  exit 1
}
if {[worst_hold] < min($hold_unsped, $hold_floor) - 0.05} {
  puts "recover: ERROR worst hold fell from $hold_unsped to [worst_hold] ps with the faster flavors"
  exit 1
}

# Candidates of the faster flavors
set candidates {}
set kept_registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base flavor]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {[dict exists $clock_cells [$inst getName]]} continue
  # Port buffers stay as placed for the port budgets
  if {[$inst isDoNotTouch]} continue
  # Registers keep their flavor, or their hold needs would move
  if {[$master isSequential]} {
    incr kept_registers
    continue
  }
  lappend candidates [list $inst $base $flavor [output_slack $inst]]
}
puts "recover: [llength $candidates] candidates, $kept_registers registers left as they are"

# Functional slack before any swap
functional_reading 1
set functional_before [worst_setup]
set functional_slack [dict create]
foreach candidate $candidates {
  set inst [lindex $candidate 0]
  dict set functional_slack [$inst getName] [output_slack $inst]
}
functional_reading 0

set setup_before [worst_setup]
set hold_before [worst_hold]
set electrical_before [electrical_violations]
puts [format "recover: before: worst setup %.2f ps, worst hold %.2f ps, %d slew, capacitance or fanout violations" \
        $setup_before $hold_before $electrical_before]

# Swaps, most slack first
# RVT is tried first, and LVT after it for an SLVT cell. A swap is taken back
# when its slack falls under the floor, or when its slew passes both the
# ceiling and the slew before the swap.
set log [open $reports/recover_swaps.txt w]
set swapped 0
set swapped_from [dict create]
set kept 0
set refused_slew 0
set kept_functional 0
foreach candidate [lsort -real -decreasing -index 3 $candidates] {
  lassign $candidate inst base flavor slack
  if {$slack < $floor} {
    incr kept
    continue
  }
  if {[dict get $functional_slack [$inst getName]] < $floor} {
    incr kept
    incr kept_functional
    continue
  }
  set old [$inst getMaster]
  set done 0
  set targets [expr {$flavor eq "SL" ? {R L} : {R}}]
  foreach target $targets {
    set new [$db findMaster ${base}$target]
    if {$new eq "NULL"} continue
    $inst swapMaster $new
    set after [output_slack $inst]
    if {$after >= $floor} {
      set slew [output_slew $inst]
      if {$slew > $slew_ceiling} {
        $inst swapMaster $old
        set slew_old [output_slew $inst]
        if {$slew > $slew_old + 0.5} {
          incr refused_slew
          continue
        }
        $inst swapMaster $new
      }
      puts $log [format "%s %s -> %s %.1f %.1f" [$inst getName] [$old getName] [$new getName] $slack $after]
      dict set swapped_from [$inst getName] $old
      set done 1
      break
    }
    $inst swapMaster $old
  }
  if {$done} {
    incr swapped
  } else {
    incr kept
  }
}
close $log

# Give-back on the worst paths
# A swapped cell also loads the nets that drive it, so the swaps along a path
# can cost it a few tenths of a ps after its cells were judged. While setup
# or hold lies under its limit, the worst path gives back the swaps of its
# cells and of the other loads on its nets.
set limit [expr {min($setup_before, $floor)}]
# With side set, the drivers of the path cells' other inputs count too,
# since a slower edge there can set a path cell's output slew.
proc path_neighbours {delay {side 0}} {
  set names {}
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    lappend names [[$iterm getInst] getName]
    if {$side} {
      foreach input [[$iterm getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set driver [[$input getNet] getFirstOutput]
        if {$driver ne "NULL" && $driver ne ""} {
          lappend names [[$driver getInst] getName]
        }
      }
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      lappend names [[$load getInst] getName]
    }
  }
  return [lsort -unique $names]
}
# Rounds of give-back until both limits hold
proc give_back {setup_limit hold_limit reading {side 0}} {
  global block swapped_from taken_back swapped kept log
  for {set round 0} {$round < 100} {incr round} {
    set setup_now [worst_setup]
    set hold_now [worst_hold]
    if {$setup_now >= $setup_limit - 0.05 && $hold_now >= $hold_limit - 0.05} break
    set delay [expr {$setup_now < $setup_limit - 0.05 ? "max" : "min"}]
    set given 0
    foreach name [path_neighbours $delay $side] {
      if {![dict exists $swapped_from $name]} continue
      set inst [$block findInst $name]
      set old [dict get $swapped_from $name]
      puts $log [format "%s %s -> %s taken back (%s path, %s reading)" $name [[$inst getMaster] getName] \
                   [$old getName] $delay $reading]
      $inst swapMaster $old
      dict unset swapped_from $name
      incr given
    }
    if {$given == 0} break
    incr taken_back $given
    incr swapped -$given
    incr kept $given
  }
  return $round
}
set taken_back 0
set log [open $reports/recover_swaps.txt a]
set rounds [give_back $limit $hold_before flow]
puts "recover: $taken_back swaps taken back round the worst paths in $rounds rounds"

# Give-back in the functional reading
# Its worst setup may not fall under the floor, or under its value before
# recovery where that was lower. The flow's reading is judged again after.
functional_reading 1
set functional_limit [expr {min($functional_before, $floor)}]
set given_before $taken_back
set rounds [give_back $functional_limit -1e6 functional]
functional_reading 0
puts [format "recover: functional reading: %d candidates kept under the floor, %d swaps taken back in %d rounds" \
        $kept_functional [expr {$taken_back - $given_before}] $rounds]
set given_before $taken_back
set rounds [give_back $limit $hold_before flow]
puts "recover: [expr {$taken_back - $given_before}] more swaps taken back in the flow's reading in $rounds rounds"

# Give-back round the side inputs
# A path whose own cells and loads kept their flavor can still lose slack
# through a swapped driver of a side input, whose slower edge sets a path
# cell's output slew. While either reading lies under its limit, the worst
# path gives back those drivers too.
for {set pass 1} {$pass <= 10} {incr pass} {
  functional_reading 1
  set functional_now [worst_setup]
  functional_reading 0
  if {$functional_now >= $functional_limit - 0.05 && [worst_setup] >= $limit - 0.05 && [worst_hold] >= $hold_before - 0.05} break
  set given_before $taken_back
  functional_reading 1
  give_back $functional_limit -1e6 functional 1
  functional_reading 0
  give_back $limit $hold_before flow 1
  puts [format "recover: side inputs, pass %d: functional setup %.2f ps, %d swaps taken back" \
          $pass $functional_now [expr {$taken_back - $given_before}]]
  if {$taken_back == $given_before} break
}
close $log
functional_reading 1
set functional_after [worst_setup]
functional_reading 0
puts [format "recover: functional reading: worst setup %.2f ps before, %.2f ps after" $functional_before $functional_after]

set setup_after [worst_setup]
set hold_after [worst_hold]
set electrical_after [electrical_violations]
puts "recover: $swapped cells swapped, $kept kept, $refused_slew swaps refused for slew"
puts [format "recover: after: worst setup %.2f ps, worst hold %.2f ps, %d slew, capacitance or fanout violations" \
        $setup_after $hold_after $electrical_after]

# Slack and electrical limits
if {$setup_after < $limit - 0.05 || $hold_after < $hold_before - 0.05} {
  puts "recover: ERROR worst slack fell: setup $setup_after against $limit, hold $hold_after against $hold_before"
  exit 1
}
if {$functional_after < $functional_limit - 0.05} {
  puts "recover: ERROR functional worst setup fell: $functional_after against $functional_limit"
  exit 1
}
if {$electrical_after > $electrical_before} {
  puts "recover: ERROR electrical violations rose from $electrical_before to $electrical_after"
  exit 1
}

# Fill again, so that each gap takes the implant of its new neighbours
remove_fillers
filler_placement $fill_cells
source flow/global_connect.tcl
check_placement -verbose

# Router check and antennas
detailed_route -check_only -output_drc $reports/drc.rpt
check_antennas -report_file $reports/antenna.rpt

write_db $::env(OUT)
write_def $::env(DEF)
write_logic_netlist $::env(NETLIST)

# Parasitics for the hand-off views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
