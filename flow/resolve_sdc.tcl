# One mode's constraints at one corner, with the port budgets taken against
# the mean clock arrival of this layout and written out as plain SDC, so
# that a top can read them without the sign-off command's SDC helper. The
# parasitics are read first, because the helper picks its reference
# register from the arrivals when the SDC is read.

source flow/corners.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT)
