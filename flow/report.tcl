# Timing, area and congestion reports of a saved stage

source flow/libraries.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set reports $::env(REPORTS)
report_worst_slack -max -digits 1 > $reports/setup.txt
report_tns -digits 1 > $reports/tns.txt
report_worst_slack -min -digits 1 > $reports/hold.txt
report_checks -path_delay max -group_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/hold_paths.txt
report_checks -path_delay max -from [all_inputs] -group_count 10 -digits 1 > $reports/input_paths.txt
report_checks -path_delay max -to [all_outputs] -group_count 10 -digits 1 > $reports/output_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

# Vt mix, taps left out
set flavors {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TAPCELL} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} continue
  dict incr flavors $flavor
}
set total [tcl::mathop::+ {*}[dict values $flavors]]
set mix [open $reports/vt_mix.txt w]
dict for {flavor count} $flavors {
  puts $mix [format "%-3s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $mix

# Congestion, by the router's own estimate
source $::env(ROUTABILITY_HOOK)
