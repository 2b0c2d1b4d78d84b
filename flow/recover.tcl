# Leakage recovery on the routed database after the hold ECO.
#
# Standard cells of the SLVT and LVT flavors move to RVT, or SLVT cells to
# LVT where RVT is too slow, wherever the setup slack through the cell stays
# at or above the recovery floor. The flavors of a cell share their outline,
# pins and wiring and differ only in the implant layers, so a swap changes
# no wire. The clock network (buffers, gates and delay cells that reach a
# clock pin) keeps its cells, so the tree's skew and insertion delay stay as
# built, and so do the registers, whose hold needs would move with them,
# and the port buffers, which the flow keeps untouched for the port budgets.
#
# Slack comes from the flow's extraction at both corners, read with the
# flow's constraints, whose scan_en is free, and also in the functional
# reading, with scan_en held at 0 as the functional constraints hold it.
# In that reading the timer takes the kit's conditional full-adder arcs,
# which make some lane paths slower at SS (runs 022 and 024), so a cell is
# swapped only where both readings leave the floor through it, and the
# functional worst setup may not fall under its floor either.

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

# Floor of setup slack through a swapped cell, in ps. The flow's
# extraction reads the worst setup about 6 ps below sign-off's, so the
# floor keeps some 35 ps of sign-off slack on every swapped path.
set floor 30

# Ceiling on the slew of a swapped cell's output net, in ps: the kit's
# 320 ps transition limit less 20 ps, since the weaker drive of the slower
# flavor lengthens the edge and the flow's extraction and sign-off's read
# slews some 5 ps apart on long nets.
set slew_ceiling 300

proc worst_setup {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}
proc worst_hold {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

# Worst setup slack over a cell's output pins, in the SDC's unit (ps); a
# tie cell, whose output starts no timed path, gets a large figure.
proc output_slack {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {![string is double -strict $slack]} continue
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slew on the nets that a cell drives, driver and loads, in ps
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

# The functional reading: the flow's constraints with scan_en held at 0,
# which is all that the functional constraints add to them.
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

# Clock network: walk back from every clock pin of a register or macro
# through the drivers of its net, following only the clock input of a
# clock gate and the single input of a buffer or inverter.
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
# A cell with an input on a clock net loads the tree, so its swap would move
# the tree's insertion delay; the walk above misses a tree buffer that no
# longer reaches a clock pin, which is such a cell (two of them moved the
# tree by 0.05 ps in run 024).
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

# Candidates: combinational and tie cells of the faster flavors
set candidates {}
set kept_registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base flavor]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {[dict exists $clock_cells [$inst getName]]} continue
  # Port buffers are held by the flow as placed for the port budgets
  if {[$inst isDoNotTouch]} continue
  if {[$master isSequential]} {
    incr kept_registers
    continue
  }
  lappend candidates [list $inst $base $flavor [output_slack $inst]]
}
puts "recover: [llength $candidates] candidates, $kept_registers registers left as they are"

# Slack through each candidate in the functional reading, read once before
# any swap; a candidate under the floor there keeps its flavor.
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

# Most slack first. Each swap is timed at once and taken back when the
# slack through the cell falls under the floor, or when the slew on its
# nets rises above the ceiling and above what it was; SLVT cells then try
# LVT.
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

# A swap is judged by the slack through its own cell, but its input pins
# load the nets that drive it, so the swaps round a path can move that
# path's slack by a few tenths of a ps after its own cells were judged.
# While the block's worst setup slack lies under the limit or its worst
# hold slack under the value before recovery, the worst such path gives
# back the swaps of its cells and of the other loads on its nets.
set limit [expr {min($setup_before, $floor)}]
proc path_neighbours {delay} {
  set names {}
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    lappend names [[$iterm getInst] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      lappend names [[$load getInst] getName]
    }
  }
  return [lsort -unique $names]
}
# One give-back pass: while the worst setup slack lies under setup_limit
# or the worst hold slack under hold_limit, the worst such path gives back
# its swaps. Returns the rounds taken.
proc give_back {setup_limit hold_limit reading} {
  global block swapped_from taken_back swapped kept log
  for {set round 0} {$round < 100} {incr round} {
    set setup_now [worst_setup]
    set hold_now [worst_hold]
    if {$setup_now >= $setup_limit - 0.05 && $hold_now >= $hold_limit - 0.05} break
    set delay [expr {$setup_now < $setup_limit - 0.05 ? "max" : "min"}]
    set given 0
    foreach name [path_neighbours $delay] {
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

# The functional reading: its worst setup may not fall under the floor, or
# under its value before recovery where that lay lower. Giving back only
# restores flavors that the flow's reading had before, and that reading
# is judged again after it.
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

# A swap must not cost the block's worst setup slack below the floor where
# it was above, nor any hold slack at all, nor add an electrical violation.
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

# The router's check of the new layout, and antennas
detailed_route -check_only -output_drc $reports/drc.rpt
check_antennas -report_file $reports/antenna.rpt

write_db $::env(OUT)
write_def $::env(DEF)
write_logic_netlist $::env(NETLIST)

# Parasitics of the recovered layout for the hand-off views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
