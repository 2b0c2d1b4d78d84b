# Picture of a layout from its DEF

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Layers above M4 would cover the macros. M2 to M4 show only for a routed
# layout (WIRES=1).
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
