# SATURATED register as a functional ECO on the recovered layout

source flow/corners.tcl
source flow/logic_netlist.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

# Stage reports on the written database
if {$::env(STEP) eq "reports"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set ::env(ROUTED) 1
  source flow/stage_reports.tcl
  exit
}

# Placement locked, fill out, routing opened for the new nets
remove_fillers
set existing [$block getInsts]
set statuses {}
foreach inst $existing {
  set status [$inst getPlacementStatus]
  if {$status ni {FIXED LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
    lappend statuses [list $inst $status]
  }
}
global_route -start_incremental

# Netlist edits
# Registers are read at their inverted output, since every flop of the kit
# has QN only. New cells take the prefix eco_sat_ and new nets
# eco_sat_net_, and new flops the register names that synthesis gives the
# patched RTL.
set new_cells {}
set touched {}

proc register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  return $inst
}

proc inverted {name} {
  return [[[register $name] findITerm QN] getNet]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet eco_sat_net_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_sat_net_$name]
  }
  return $net
}

proc gate {name master pins} {
  global new_cells touched
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_R] eco_sat_$name]
  if {$cell eq "NULL"} {
    error "eco: cannot create $name of $master"
  }
  dict for {pin net} $pins {
    [$cell findITerm $pin] connect $net
    lappend touched $net
  }
  lappend new_cells $cell
  return $cell
}

# A new net between a register's D pin and the logic that drove it
set spliced {}
proc splice {name} {
  global touched spliced
  lappend spliced $name
  set pin [[register $name] findITerm D]
  set old [$pin getNet]
  $pin disconnect
  set net [new_net "d_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  $pin connect $net
  lappend touched $old $net
  return [list $old $net]
}

proc flop {name d} {
  global new_cells touched
  set block [ord::get_db_block]
  # Brackets are escaped in the database, as in the names synthesis wrote
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] [string map {[ \\[ ] \\]} $name]]
  [$cell findITerm D] connect $d
  set q [new_net "q_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  [$cell findITerm QN] connect $q
  lappend new_cells $cell
  lappend touched $d $q
  return $cell
}

proc qn {cell} {
  return [[$cell findITerm QN] getNet]
}

# Core reset, both polarities
# core_rst is u_core_reset.pipe[1], so its QN is the inverted reset. The
# tree behind it is walked through buffers and inverters, and of the nets
# that carry the reset itself, the one driven nearest the register file is
# tapped.
set reset_nets [dict create 0 {} 1 {}]
set queue [list [list [inverted {u_core_reset.pipe[1]$_DFF_P_}] 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net polarity
  dict lappend reset_nets $polarity $net
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] $polarity]
    } elseif {[regexp {^INV} $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $polarity}]]
    }
  }
}
proc nearest_driver {nets inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $shortest} {
      set best $net
      set shortest $distance
    }
  }
  return $best
}
set reset_tap [nearest_driver [dict get $reset_nets 1] [register {u_regs.decode_valid$_DFF_P_}]]
puts "eco: core reset tapped at [$reset_tap getName], one of [llength [dict get $reset_nets 1]] nets"

# The 21 new reset loads hang on a buffer of their own. The tapped net is
# dont_touch in the repairs below, and with them on it a weak repair
# buffer driving it broke the slew limit.
gate reset BUFx4 [list A $reset_tap Y [new_net reset]]
set reset [new_net reset]

# Clamp of the combined value
# saturate() clamps a part when bits 23:15 are not all equal. The inverted
# bits are equal exactly when the bits are.
foreach part {real imag} {
  set bits {}
  for {set bit 15} {$bit <= 23} {incr bit} {
    lappend bits [inverted "u_slicer.even_${part}\[$bit\]\$_DFFE_PP_"]
  }
  gate ${part}_ones_low AND5x1 [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3] E [lindex $bits 4] Y [new_net ${part}_ones_low]]
  gate ${part}_ones_high AND4x1 [list A [lindex $bits 5] B [lindex $bits 6] C [lindex $bits 7] D [lindex $bits 8] Y [new_net ${part}_ones_high]]
  gate ${part}_any_low OR5x1 [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3] E [lindex $bits 4] Y [new_net ${part}_any_low]]
  gate ${part}_any_high OR4x1 [list A [lindex $bits 5] B [lindex $bits 6] C [lindex $bits 7] D [lindex $bits 8] Y [new_net ${part}_any_high]]
  gate ${part}_zeros NOR2x1 [list A [new_net ${part}_any_low] B [new_net ${part}_any_high] Y [new_net ${part}_zeros]]
  gate ${part}_equal AO21x1 [list A1 [new_net ${part}_ones_low] A2 [new_net ${part}_ones_high] B [new_net ${part}_zeros] Y [new_net ${part}_equal]]
}
gate unclamped AND2x2 [list A [new_net real_equal] B [new_net imag_equal] Y [new_net unclamped]]

# output_clamped, loaded with the carrier at stage 22
set saturate_stage [inverted {u_slicer.at_phase[8]$_DFF_P_}]
gate saturate_stage INVx1 [list A $saturate_stage Y [new_net saturate_stage]]
set clamped [flop {u_slicer.output_clamped$_DFFE_PP_} [new_net clamped_d]]
gate clamped_d AOI22x1 [list A1 [new_net saturate_stage] A2 [new_net unclamped] B1 $saturate_stage B2 [qn $clamped] Y [new_net clamped_d]]

# Clamped carrier into the output queue, and its channel decoded
gate no_push OR3x1 [list A [inverted {u_slicer.at_phase[9]$_DFF_P_}] B [inverted {u_slicer.info_valid$_DFFE_PP_}] C [qn $clamped] Y [new_net no_push]]
for {set bit 0} {$bit < 4} {incr bit} {
  set channel_inverted($bit) [inverted "u_slicer.info_chan\[$bit\]\$_DFFE_PP_"]
  gate channel_$bit INVx1 [list A $channel_inverted($bit) Y [new_net channel_$bit]]
}
proc literal {bit value} {
  global channel_inverted
  return [expr {$value ? $channel_inverted($bit) : [new_net channel_$bit]}]
}
for {set value 0} {$value < 4} {incr value} {
  gate set_low_$value NOR3x1 [list A [literal 1 [expr {$value >> 1}]] B [literal 0 [expr {$value & 1}]] C [new_net no_push] Y [new_net set_low_$value]]
  gate set_high_$value NOR3x1 [list A [literal 3 [expr {$value >> 1}]] B [literal 2 [expr {$value & 1}]] C $reset Y [new_net set_high_$value]]
}

# Address decode of 0x018 and its select, decode_select[11]
for {set bit 0} {$bit < 12} {incr bit} {
  set address($bit) [inverted "u_regs.capture_addr\[$bit\]\$_DFFE_PP_"]
}
gate address_zero_low AND5x1 [list A $address(0) B $address(1) C $address(2) D $address(5) E $address(6) Y [new_net address_zero_low]]
gate address_zero_high AND5x1 [list A $address(7) B $address(8) C $address(9) D $address(10) E $address(11) Y [new_net address_zero_high]]
gate address_ones NOR2x1 [list A $address(3) B $address(4) Y [new_net address_ones]]
gate not_saturated_address NAND3x1 [list A [new_net address_zero_low] B [new_net address_zero_high] C [new_net address_ones] Y [new_net not_saturated_address]]
set capture_invalid [inverted {u_regs.capture_valid$_DFF_P_}]
gate capture_valid INVx1 [list A $capture_invalid Y [new_net capture_valid]]
set select [flop {u_regs.decode_select[11]$_DFFE_PP_} [new_net select_d]]
gate select_d AOI22x1 [list A1 [new_net capture_valid] A2 [new_net not_saturated_address] B1 $capture_invalid B2 [qn $select] Y [new_net select_d]]

# decode_error: a write with a full strobe, or a read, of 0x018 is no error
lassign [splice {u_regs.decode_error$_DFFE_PP_}] error_old error_new
gate strobe_full INVx1 [list A [inverted {u_regs.capture_strobe_full$_DFFE_PP_}] Y [new_net strobe_full]]
gate partial_write NOR2x1 [list A [inverted {u_regs.capture_write$_DFFE_PP_}] B [new_net strobe_full] Y [new_net partial_write]]
gate known OR3x1 [list A $capture_invalid B [new_net not_saturated_address] C [new_net partial_write] Y [new_net known]]
gate error_d AND2x2 [list A $error_old B [new_net known] Y $error_new]

# Clear strobe of a write to SATURATED
set decode_invalid [inverted {u_regs.decode_valid$_DFF_P_}]
set decode_read [inverted {u_regs.decode_write$_DFFE_PP_}]
set decode_correct [inverted {u_regs.decode_error$_DFFE_PP_}]
gate decode_error INVx1 [list A $decode_correct Y [new_net decode_error]]
gate decode_write INVx1 [list A $decode_read Y [new_net decode_write]]
gate no_clear OR4x1 [list A $decode_invalid B $decode_read C [new_net decode_error] D [qn $select] Y [new_net no_clear]]

# The 16 flags: set wins over clear, and the core reset clears
for {set channel 0} {$channel < 16} {incr channel} {
  set flag [flop "u_regs.saturated\[$channel\]\$_DFF_P_" [new_net flag_d_$channel]]
  set flags($channel) $flag
  gate clear_$channel NOR2x1 [list A [new_net no_clear] B [inverted "u_regs.decode_wdata\[$channel\]\$_DFFE_PP_"] Y [new_net clear_$channel]]
  gate hold_$channel NOR3x1 [list A [qn $flag] B [new_net clear_$channel] C $reset Y [new_net hold_$channel]]
  gate flag_d_$channel AO21x1 [list A1 [new_net set_low_[expr {$channel % 4}]] A2 [new_net set_high_[expr {$channel / 4}]] B [new_net hold_$channel] Y [new_net flag_d_$channel]]
}

# Read data: bits 15:0 of a read of SATURATED
gate no_read OR5x1 [list A $reset B $decode_invalid C [new_net decode_write] D [new_net decode_error] E [qn $select] Y [new_net no_read]]
for {set bit 0} {$bit < 16} {incr bit} {
  lassign [splice "u_regs.resp_rdata\[$bit\]\$_DFFE_PP_"] data_old data_new
  gate read_$bit NOR2x1 [list A [new_net no_read] B [qn $flags($bit)] Y [new_net read_$bit]]
  gate rdata_d_$bit OR2x2 [list A $data_old B [new_net read_$bit] Y $data_new]
}

puts "eco: [llength $new_cells] cells created"

# Placement
# Each new cell starts at the centre of the cells it connects to, placed
# ones first, and legalization finds it a free site nearby.
proc centre {cell placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    # From an existing net only its driver counts, since its loads can be
    # spread over the block.
    set others {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell || ![dict exists $placed [$inst getName]]} continue
      if {[$iterm getIoType] eq "INPUT" && [$other getIoType] ne "OUTPUT"} continue
      lappend others $inst
    }
    foreach inst $others {
      lassign [$inst getLocation] ox oy
      incr x $ox
      incr y $oy
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set placed [dict create]
foreach inst $existing {
  dict set placed [$inst getName] 1
}
set waiting $new_cells
for {set round 0} {$round < 10 && [llength $waiting]} {incr round} {
  set later {}
  set found {}
  foreach cell $waiting {
    set point [centre $cell $placed]
    if {$point eq ""} {
      lappend later $cell
    } else {
      lappend found [list $cell $point]
    }
  }
  foreach entry $found {
    lassign $entry cell point
    $cell setLocation {*}$point
    $cell setPlacementStatus PLACED
    dict set placed [$cell getName] 1
  }
  set waiting $later
}
if {[llength $waiting]} {
  error "eco: [llength $waiting] cells connect to nothing placed"
}

# Clocks
# A new flop joins the leaf whose nearest sink is closest to it, among the
# leaves of the registers written in the same always block.
proc leaves {pattern} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    dict set nets [[$clock getNet] getName] [$clock getNet]
  }
  return [dict values $nets]
}
proc nearest_leaf {cell nets} {
  lassign [$cell getLocation] x y
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lassign [[$iterm getInst] getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $shortest} {
        set best $net
        set shortest $distance
      }
    }
  }
  return $best
}
set flops {}
foreach cell $new_cells {
  if {[string match SDF* [[$cell getMaster] getName]]} {
    lappend flops $cell
  }
}
set slicer_leaves [leaves {u_slicer.output_real*}]
set register_leaves [leaves {u_regs.*}]
foreach flop $flops {
  set nets [expr {[string match u_slicer.* [$flop getName]] ? $slicer_leaves : $register_leaves}]
  set leaf [nearest_leaf $flop $nets]
  [$flop findITerm CLK] connect $leaf
  lappend touched $leaf
  puts "eco: [$flop getName] on [$leaf getName]"
}

# Scan
# A new flop goes into the chain behind the nearest flop of a clk chain
# that is not the chain's last, ahead of that flop's successor.
set listing {}
set chains [open $::env(SCAN_CHAINS_IN)]
foreach line [split [read $chains] \n] {
  if {[llength $line] == 3} {
    lassign $line chain clock name
    lappend listing [list $chain $clock [string map {\\ {}} $name]]
  }
}
close $chains
foreach flop $flops {
  lassign [$flop getLocation] x y
  set best ""
  for {set index 0} {$index < [llength $listing] - 1} {incr index} {
    lassign [lindex $listing $index] chain clock name
    if {$clock ne "clk" || [lindex $listing [expr {$index + 1}] 0] ne $chain} continue
    lassign [[$block findInst $name] getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $shortest} {
      set best $index
      set shortest $distance
    }
  }
  lassign [lindex $listing $best] chain clock previous
  set successor [$block findInst [lindex $listing [expr {$best + 1}] 2]]
  set scan_in [$successor findITerm SI]
  set net [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect [qn $flop]
  [$flop findITerm SI] connect $net
  [$flop findITerm SE] connect [[$successor findITerm SE] getNet]
  lappend touched $net [[$successor findITerm SE] getNet]
  set listing [linsert $listing [expr {$best + 1}] [list $chain clk [string map {\\ {}} [$flop getName]]]]
  puts "eco: [$flop getName] in chain $chain after $previous"
}
set chains [open $::env(SCAN_CHAINS) w]
foreach entry $listing {
  lassign $entry chain clock name
  puts $chains "$chain $clock [string map {\[ \\\[ \] \\\]} $name]"
}
close $chains

# Legalize and route
# Every cell that stood before the ECO stays locked until fill goes back,
# repairs included, so only new ones move.
proc legalize_and_route {nets} {
  global reports route_time_limit
  detailed_placement
  check_placement -verbose
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength [lsort -unique $nets]] nets to route"
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt -droute_time_limit $route_time_limit -verbose 1
}

legalize_and_route $touched
estimate_parasitics -global_routing
puts [format "eco: after the edits, worst setup %.2f ps, worst hold %.2f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Repair of the new paths
# Every cell and net that stood before the ECO is dont_touch, so the
# repairs size and buffer the new logic only.
set old_names [dict create]
foreach inst $existing {
  $inst setDoNotTouch 1
  dict set old_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {![string match eco_sat_net_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
set created [dict create]
foreach cell $new_cells {
  dict set created [$cell getName] 1
}
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $old_names [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend repaired $net
      }
    }
    if {![dict exists $created [$inst getName]]} {
      lappend new_cells $inst
    }
  }
}
legalize_and_route $repaired
foreach inst $existing {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "eco: [llength $new_cells] cells after the repairs"

# Faster flavors on the worst paths
# The logic before a spliced D pin keeps its delay, and the new gate adds to
# it. While setup is under the margin, the slowest cell of the worst path
# that has a faster flavor of the same outline takes it, which changes no
# wire.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set faster {R L L SL}
set swaps 0
for {set round 0} {$round < 200} {incr round} {
  if {[sta::worst_slack_cmd max] * 1e12 >= $route_setup_margin} break
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set slowest ""
  set previous ""
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$iterm ne "NULL" && $iterm ne "" && [$iterm getIoType] eq "OUTPUT" && $previous ne ""} {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![string match SDF* $name] && [regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base flavor]} {
        set delay [expr {$arrival - $previous}]
        if {$slowest eq "" || $delay > $longest} {
          set slowest $inst
          set longest $delay
          set target ${base}[dict get $faster $flavor]
        }
      }
    }
    set previous $arrival
  }
  if {$slowest eq ""} break
  puts "eco: [$slowest getName] [[$slowest getMaster] getName] -> $target"
  $slowest swapMaster [$db findMaster $target]
  incr swaps
}
puts [format "eco: %d flavor swaps, worst setup %.2f ps" $swaps [expr {[sta::worst_slack_cmd max] * 1e12}]]

# Slower flavors for the new cells
# As in the leakage recovery, a new cell of a faster flavor moves to RVT,
# or from SLVT to LVT, where the setup slack through it stays at 30 ps.
set floor 30
proc output_slack {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set slowed 0
foreach cell $new_cells {
  set name [[$cell getMaster] getName]
  if {[string match SDF* $name] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base flavor]} continue
  set old [$cell getMaster]
  foreach target [expr {$flavor eq "SL" ? {R L} : {R}}] {
    $cell swapMaster [$db findMaster ${base}$target]
    if {[output_slack $cell] >= $floor} {
      incr slowed
      break
    }
    $cell swapMaster $old
  }
}
puts [format "eco: %d new cells to slower flavors, worst setup %.2f ps, worst hold %.2f ps" $slowed \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Fill and supplies
foreach entry $statuses {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
filler_placement $fill_cells
source flow/global_connect.tcl
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt

write_db $::env(OUT)
write_def $::env(DEF)
write_logic_netlist $::env(NETLIST)

# Parasitics and the new paths
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)
set endpoints {}
foreach cell [concat $flops [lmap name $spliced { register $name }]] {
  lappend endpoints [sta::db_to_sta_pin [$cell findITerm D]]
}
report_checks -path_delay max -to [get_pins $endpoints] -group_path_count 5 -digits 2 > $reports/eco_setup.txt
report_checks -path_delay min -to [get_pins $endpoints] -group_path_count 5 -digits 2 > $reports/eco_hold.txt
puts [format "eco: worst setup %.2f ps, worst hold %.2f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
