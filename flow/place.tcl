# Scan swap, global placement, scan stitching, legal placement and repair

source flow/libraries.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops
source flow/scan_swap.tcl

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains
source flow/scan_stitch.tcl

# Legal placement and repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

write_db $::env(OUT)
write_def $::env(DEF)
