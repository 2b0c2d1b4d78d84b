# A routed layout opened for timing: the database, its extracted parasitics
# and the constraints of $::env(SDC), with the clock tree built. The
# parasitics come first, since the port budgets are set against the clock
# arrivals when the SDC is read. CORNER, if set, loads that corner alone.

source flow/corners.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
