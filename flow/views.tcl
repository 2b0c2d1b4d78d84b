# Timing view of the finished block at one corner, and at the slow corner
# the LEF abstract and the SDC as read

source flow/corners.tcl
read_db $::env(IN)
set ::clock_tree_built 1
# The parasitics come first, since the port budgets are set against the
# clock arrivals when the SDC is read
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNER)
write_timing_model -library_name dcmb_$corner -cell_name dcmb $::env(OUT)/dcmb_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/dcmb.lef
}
