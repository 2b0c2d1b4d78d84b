# Global route, repair on its estimates, antennas, detailed route

source flow/corners.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(REPORTS)
file mkdir $reports

# Cut blockage in front of the buffer macros' pins
# About 50 pins of each buffer macro lie in line with its M4 supply stripes,
# 24 nm short of them, and a via dropped onto such a pin from M5 shorts to
# the stripe. A V4 blockage along the pin edge makes the router enter every
# pin on M4 from outside the macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cut_layer [[ord::get_db_tech] findLayer V4]
set reach [expr {round($pin_via_keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $buffer_master} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  odb::dbObstruction_create $block $cut_layer [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]
}

# Global route
# The router writes its congestion report only where a gcell edge is over
# its capacity, so a report left by an earlier run is removed first.
source flow/global_route.tcl
file delete -force $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
# Setup again with scan_en held at 0, as the functional constraints hold
# it. The timer then takes the kit's conditional full-adder arcs, which make
# some lane paths slower.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $route_hold_margin
# Hold repair sizes its buffers for delay alone. On dcmb one of them drove
# the write address of all four buffer macros at 375 ps of slew after
# routing, over the 320 ps limit, so the design is repaired again with a
# slew margin for what routing adds.
# That repair can speed a hold buffer up again: on dcmb it took the read
# address of lane 0's buffer macros from 15.0 to 8.8 ps of hold at global
# route and -1.4 ps after detailed routing, so hold is repaired once more.
if {$route_hold_slew_margin ne {}} {
  repair_design -slew_margin $route_hold_slew_margin
  repair_timing -hold -hold_margin $route_hold_margin
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/global_route_setup.txt
report_worst_slack -min -digits 1 > $reports/global_route_hold.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/global_route_paths.txt

# Antennas
set antennas [check_antennas -report_file $reports/antenna_global_route.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin 30
}

# Gate for detailed routing
# Overflow stops the stage unless signoff/pending lists it, and so does
# setup under route_slack_floor.
set overflow 0
if {[file exists $reports/congestion.rpt]} {
  set congestion [open $reports/congestion.rpt]
  foreach line [split [read $congestion] \n] {
    if {[regexp {congestion:([0-9]+)} $line -> excess]} {
      incr overflow $excess
    }
  }
  close $congestion
}
set overflow_listed 0
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  set overflow_listed [regexp -line {^global-route-overflow\s} [read $pending]]
  close $pending
}
set report [open $reports/global_route_setup.txt]
set setup_slack [lindex [read $report] end]
close $report
puts "route: global route overflow $overflow tracks, setup slack $setup_slack ps"
if {($overflow > 0 && !$overflow_listed) || $setup_slack < $route_slack_floor} {
  puts "route: no detailed route"
  write_db $::env(OUT).failed
  exit 1
}

# Detailed route
# The time limit stops a route that does not converge, and the check at the
# end of the stage fails on what is left.
detailed_route -output_drc $reports/drc.rpt -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file $reports/antenna.rpt

source flow/global_connect.tcl
write_db $::env(OUT)
write_def $::env(DEF)

# Reports on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::env(ROUTED) 1
source flow/stage_reports.tcl
