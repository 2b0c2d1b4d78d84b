# Fill, supplies, final database, DEF, netlist and parasitics

source flow/corners.tcl
source flow/logic_netlist.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Fill, decap first where it fits
filler_placement $fill_cells
source flow/global_connect.tcl
check_placement -verbose

write_db $::env(OUT)
write_def $::env(DEF)

# Router check and antennas
file mkdir $::env(REPORTS)
detailed_route -check_only -output_drc $::env(REPORTS)/drc.rpt
check_antennas -report_file $::env(REPORTS)/antenna.rpt

# Netlist without taps, fill and decap
write_logic_netlist $::env(NETLIST)

# Parasitics, extracted after the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)
set ::env(ROUTED) 1
source flow/stage_reports.tcl
