# Routed layout opened for timing

source flow/corners.tcl
read_db $::env(IN)
set ::clock_tree_built 1

# Parasitics go in before the SDC, because the port budgets are set against
# the clock arrivals when the SDC is read.
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
