# Clock arrival at register and macro clock pins, one corner

source flow/settings.tcl

foreach name {DEF SDC CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_tree: $name is not set"
  }
}
set corner $::env(CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  error "clock_tree: CORNER is $corner, not slow or fast"
}

# Views at the corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
foreach lef $macro_lefs {
  read_liberty $platform/lib/NLDM/[file rootname [file tail $lef]].lib
}

read_def $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
}

# Sinks: register clock pins, and the clock pins of the macros that timing
# does not count as registers (the write clock of the two-port macro)
set sinks {}
foreach clock [all_clocks] {
  dict set sinks [get_name $clock] {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set sinks [get_name $clock] [get_full_name $pin] $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    foreach clock [get_property $pin clocks] {
      dict set sinks [get_name $clock] [get_full_name $pin] $pin
    }
  }
}
if {[dict size $sinks] == 0} {
  error "clock_tree: the SDC defines no clock"
}

# Late rising arrival in ps
set unit_ps [expr {1.0 / [sta::time_sta_ui 1e-12]}]
dict for {clock pin_names} $sinks {
  set pins [dict values $pin_names]
  if {[llength $pins] == 0} {
    error "clock_tree: clock $clock reaches no register"
  }
  set arrivals {}
  set leaf_nets {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock_tree: no arrival of $clock at [get_full_name $pin]"
    }
    lappend arrivals [expr {$arrival * $unit_ps}]
    dict incr leaf_nets [get_full_name [get_nets -of_objects $pin]]
  }
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set largest_leaf [tcl::mathfunc::max {*}[dict values $leaf_nets]]
  puts [format "clock_tree corner=%s clock=%s sinks=%d insertion_min_ps=%.1f insertion_mean_ps=%.1f insertion_max_ps=%.1f skew_ps=%.1f leaf_nets=%d largest_leaf=%d parasitics=%s" \
    $corner $clock [llength $arrivals] $earliest [expr {$total / [llength $arrivals]}] $latest \
    [expr {$latest - $earliest}] [dict size $leaf_nets] $largest_leaf $parasitics]
}
