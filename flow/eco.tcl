# Hold ECO with a delay buffer before each listed pin

source flow/corners.tcl
source flow/logic_netlist.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stage reports on the written database
if {$::env(STEP) eq "reports"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set ::env(ROUTED) 1
  source flow/stage_reports.tcl
  exit
}

# Parasitics
# The flow's extraction reads hold at FF about 9 ps better than sign-off
# at the listed pins, so sign-off's own parasitics are read where given.
if {$::env(PARASITICS) ne ""} {
  read_spef $::env(PARASITICS)
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

set pins {}
set list [open $::env(PINS)]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend pins $line
  }
}
close $list

set reports $::env(REPORTS)
file mkdir $reports
report_checks -path_delay min -to [get_pins $pins] -fields {slew cap fanout} -digits 2 > $reports/eco_hold_before.txt
report_checks -path_delay max -to [get_pins $pins] -fields {slew cap fanout} -digits 2 > $reports/eco_setup_before.txt

# Lock the placement
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Delay buffers
# Every listed pin gets one whatever its slack, so the layout rebuilds from
# committed files. BUFx2 is the slowest buffer that the flow's cell list
# allows.
set hold_buffer BUFx2_ASAP7_75t_R
set buffer_offset 2.0
global_route -start_incremental
set touched {}
set index 0
foreach pin $pins {
  set iterm [$block findITerm $pin]
  set net [$iterm getNet]
  lappend touched $net
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # A macro pin's buffer goes just outside the macro edge, so the long wire
  # stays on the driver's net. A register's buffer starts at its pin, and
  # legalization finds it a site.
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getOrient] eq "MY"} {
      set x [expr {$x + $buffer_offset}]
    } else {
      set x [expr {$x - $buffer_offset}]
    }
  }
  insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] -location [list $x $y] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  set new_net [[$block findITerm $pin] getNet]
  lappend touched $new_net
  puts "eco: [[[$new_net getFirstOutput] getInst] getName] drives [$new_net getName] to $pin"
  incr index
}

# Legalize the new cells only
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the touched nets
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -droute_time_limit $route_time_limit -verbose 1

# Fill and supplies
filler_placement $fill_cells
source flow/global_connect.tcl
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt

write_db $::env(OUT)
write_def $::env(DEF)

write_logic_netlist $::env(NETLIST)

# Listed pins after the ECO
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay min -to [get_pins $pins] -fields {slew cap fanout} -digits 2 > $reports/eco_hold_after.txt
report_checks -path_delay max -to [get_pins $pins] -fields {slew cap fanout} -digits 2 > $reports/eco_setup_after.txt
