# Synthesis of a level: gatesyn tools/synth.tcl OUT_DIR TOP LANES THREADS SDC FILE...

lassign $argv out_dir top lanes threads sdc_file
set rtl_files [lrange $argv 5 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $threads

# Slow corner, three Vt flavors, macros last
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Barred cells
# Flops without a scan twin stay out, so that every flop can be swapped for
# an SDFH or SDFL flop after the floorplan. Scan flops come only from that
# swap and latches not at all. The fractional drive strengths are the kit's
# own bar against pin congestion.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Sources
# A derivative's top sets LANES on dcmb itself, so only dcmb takes it here.
set parameters {}
if {$top eq "dcmb"} {
  set parameters [list -parameter LANES=$lanes]
}
read_rtl -top $top {*}$parameters -ignore_assertions $rtl_files

# Registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells are grouped by unit for the counts and for placement, while
# optimisation still crosses the unit borders.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay as written, also one whose enable could be
# proved constant, so that every gated branch keeps its test enable.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -group_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist -flat -paths $out_dir/dcmb.v
