# Clock tree, then setup and hold repair with both corners loaded

source flow/corners.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated as M5, where the tree is routed, and not with the
# platform's average of 51 ohm/um, which would double the insertion delay.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# Leaf nets below a clock net
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend leaves {*}[leaf_nets $out]
      }
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Distance to a net's nearest register
proc sink_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [lrange [$iterm getAvgXY] 1 2] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Port buffers
# Every switching input must meet a buffer first, and every output must come
# from a buffer or register. The buffers are dont_touch, or setup repair
# would take out those on the resets.
proc buffer_or_register {inst} {
  regexp {^(BUF|SDF|DFF)} [[$inst getMaster] getName]
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] in {clk axi_clk}} continue
  set driver [driver_of $net]
  if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  set bare 0
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
  } elseif {$driver ne "" && ![buffer_or_register [$driver getInst]]} {
    set bare 1
  }
  if {$bare} {
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
  }
}
detailed_placement
puts "cts: $port_buffers ports buffered"

# Macro clock pins off the tree
# Built with them, the tree would give the macros a branch of their own,
# clocked well before the registers that feed them. They are hung on the
# register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set driver [driver_of [$iterm getNet]]
    lappend macro_clocks [list $iterm [$driver getInst] [[$driver getMTerm] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Tree
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew -no_gate_clones \
  -buf_list $cts_buffers -root_buf $cts_root_buffer
set_propagated_clock [all_clocks]

# Macro clock gates
# The tree leaves a gate that clocks one buffer macro as an ICGx1 at a leaf,
# about 300 ps late into the macro's 25 fF at SS. It is upsized, set beside
# the clock pin and fed one level up to make up for its own delay.
proc macro_gate {gate iterm} {
  global macro_gate_master
  $gate swapMaster [[ord::get_db] findMaster $macro_gate_master]
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
  set clock_in [$gate findITerm CLK]
  set leaf_driver [driver_of [$clock_in getNet]]
  if {$leaf_driver ne "" && [is_repeater [$leaf_driver getInst]]} {
    set parent [[[$leaf_driver getInst] findITerm A] getNet]
    $clock_in disconnect
    $clock_in connect $parent
  }
}

# Macro clock pins back on their nearest leaf
# One level higher, the weight macros needed fewer hold buffers on their
# inputs but more on their read data, a third more in all.
set macro_leaves {}
foreach entry $macro_clocks {
  lassign $entry iterm gate output
  set net [[$gate findITerm $output] getNet]
  set leaves [leaf_nets $net]
  if {[llength $leaves] == 0} {
    macro_gate $gate $iterm
    $iterm connect $net
    continue
  }
  # Leaves without a macro first. Two macro pins on one leaf stretched it
  # over both macros, and its far register clock pin went over the
  # 60 ps clock slew limit at typical.
  set free {}
  foreach leaf $leaves {
    if {![dict exists $macro_leaves [$leaf getName]]} {
      lappend free $leaf
    }
  }
  if {[llength $free] > 0} {
    set leaves $free
  }
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best ""
  foreach leaf $leaves {
    set distance [sink_distance $leaf $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  dict incr macro_leaves [$best getName]
  puts [format "cts: %s/%s on %s, %.1f um from its nearest register" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Leaf drivers of the macros
# A weight macro's clock pin loads 25 fF, as much as 40 register clock pins,
# and the tree sized its leaf without it. Those leaves reached 72 ps at
# typical after routing, so their drivers are made stronger.
dict for {name count} $macro_leaves {
  set driver [[driver_of [$block findNet $name]] getInst]
  set master [expr {$count > 1 ? $macro_leaf_buffers(shared) : $macro_leaf_buffers(single)}]
  $driver swapMaster [[ord::get_db] findMaster $master]
  puts "cts: $name drives $count macro clock pins from $master"
}

# AXI clock balanced to the core clock
# axi_clk reaches its 96 registers hundreds of ps ahead of clk, and every
# crossing would pay that gap. A buffer chain at its root closes it at the
# fast corner, where hold is decided, since the chain scales more between
# corners than the tree's wires do.
proc mean_arrival {clock corner} {
  set pins [all_registers -clock_pins -clock [get_clocks $clock]]
  set stride [expr {max(1, [llength $pins] / 200)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $stride} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [lindex $pins $index]}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  expr {$total / $count}
}

proc clock_gap {} {
  global axi_clock_balance_corners
  set gap 0.0
  foreach corner $axi_clock_balance_corners {
    set gap [expr {$gap + [mean_arrival clk $corner] - [mean_arrival axi_clk $corner]}]
  }
  expr {$gap / [llength $axi_clock_balance_corners]}
}

estimate_parasitics -placement
set axi_port_net [[$block findBTerm axi_clk] getNet]
set chain 0
while {[clock_gap] > $axi_clock_step / 2} {
  insert_buffer -net [get_nets [$axi_port_net getName]] -buffer_cell $axi_clock_delay_cell \
    -buffer_name axi_clk_delay -net_name axi_clk_delay
  estimate_parasitics -placement
  incr chain
}
foreach corner {slow fast} {
  puts [format "cts: %d buffers ahead of the axi_clk tree, mean arrival %.1f ps against %.1f ps of clk at the %s corner" \
    $chain [mean_arrival axi_clk $corner] [mean_arrival clk $corner] $corner]
}

# Constraints again, now that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
file mkdir $::env(REPORTS)
report_checks -path_delay min -slack_max 0 -format end -group_path_count 100000 -endpoint_path_count 1 \
  -digits 1 > $::env(REPORTS)/hold_before_repair.txt
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

source flow/global_connect.tcl
write_db $::env(OUT)
write_def $::env(DEF)

estimate_parasitics -placement
source flow/stage_reports.tcl
