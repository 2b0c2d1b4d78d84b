# Stage reports at both corners for the stage check

set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 20 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/hold_$corner.txt
  report_checks -path_delay max -corner $corner -slack_max 0 -format end -group_path_count 100000 \
    -endpoint_path_count 1 -digits 1 > $reports/setup_failing_$corner.txt
  report_checks -path_delay min -corner $corner -slack_max 0 -format end -group_path_count 100000 \
    -endpoint_path_count 1 -digits 1 > $reports/hold_failing_$corner.txt
}
report_tns -digits 1 > $reports/tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_clock_skew -digits 1 > $reports/clock_skew.txt
check_setup -verbose > $reports/check_setup.txt
report_design_area > $reports/area.txt

# Macro legality
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set structure [open $reports/structure.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend faults "off the manufacturing grid"
  }
  foreach fault $faults {
    puts $structure "illegal_macro [$inst getName] $fault"
  }
}

# Supply connections
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      puts $structure "unconnected_supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]} {
    puts $structure "unconnected_supply $net grid: [string map {\n { }} $message]"
  }
}

# Wiring, with ROUTED=1
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      puts $structure "unrouted_net [$net getName]"
    }
  }
}
close $structure
