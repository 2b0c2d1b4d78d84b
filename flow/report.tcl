# Timing, area and congestion reports of a saved stage

source flow/libraries.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set reports $::env(REPORTS)
report_wns -digits 1 > $reports/wns.txt
report_tns -digits 1 > $reports/tns.txt
report_worst_slack -min -digits 1 > $reports/hold.txt
report_checks -path_delay max -group_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

# Congestion
set routable [check_routability -report_file $reports/congestion.rpt]
puts "report: routable $routable"
