# Picture of a layout from its DEF
# A placed layout shows cells and macros only. A routed one (WIRES=1) also
# shows the wiring up to M4, since the upper layers would cover the macros.

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

set hidden {M5 M6 M7 M8 M9 Pad}
if {![info exists ::env(WIRES)] || $::env(WIRES) ne "1"} {
  set hidden [concat {M2 M3 M4} $hidden]
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}

save_image -resolution 0.25 {*}$options \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PNG)
