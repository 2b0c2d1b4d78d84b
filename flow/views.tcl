# Liberty view at one corner, LEF abstract at the slow one

source flow/open_routed.tcl

set corner $::env(CORNER)
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(OUT)/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$top.lef
}
