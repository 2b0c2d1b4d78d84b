# One mode's constraints at one corner, with the port budgets taken against
# the mean clock arrival of this layout and written out as plain SDC, so
# that a top can read them without the sign-off command's SDC helper.

source flow/open_routed.tcl
write_sdc -no_timestamp $::env(OUT)
