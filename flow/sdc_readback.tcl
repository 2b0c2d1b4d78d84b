# Probe of slack under one SDC, to compare a resolved SDC with its source

# IN, SPEF, SDC and CORNER as for the hand-off views
source flow/open_routed.tcl
set path [lindex [find_timing_paths -from [get_ports {fft_data[5]}] -path_delay max] 0]
puts [format "sdc_readback: %s setup %.1f ps, hold %.1f ps, from fft_data\[5\] %.1f ps" $::env(SDC) \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [get_property $path slack]]
