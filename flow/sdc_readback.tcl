# Probe: the worst setup and hold slack of a routed layout under one SDC
# file, and the setup slack of a path from fft_data[5], so that a resolved
# hand-off SDC can be compared with the constraints it came from. Opens
# the layout as the hand-off does (flow/open_routed.tcl: IN, SPEF, SDC,
# CORNER).

source flow/open_routed.tcl
set path [lindex [find_timing_paths -from [get_ports {fft_data[5]}] -path_delay max] 0]
puts [format "sdc_readback: %s setup %.1f ps, hold %.1f ps, from fft_data\[5\] %.1f ps" $::env(SDC) \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [get_property $path slack]]
