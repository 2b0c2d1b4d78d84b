# Resolved SDC of one mode at one corner

# Port budgets are taken against this layout's mean clock arrival and
# written as plain SDC, so a top can read them without the sign-off
# command's SDC helper.
source flow/open_routed.tcl
write_sdc -no_timestamp $::env(OUT)
