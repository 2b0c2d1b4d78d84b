# Probe of hold between registers and macros, input ports left out

# IN, SPEF, SDC and CORNER as for the hand-off views
source flow/open_routed.tcl
set paths [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max 10 -sort_by_slack]
set internal 0
set worst "none"
foreach path $paths {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} continue
  incr internal
  if {$worst eq "none"} {
    set worst [format "%.1f ps from %s to %s" [get_property $path slack] [get_full_name $start] \
      [get_full_name [get_property $path endpoint]]]
  }
}
set endpoints [llength [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1]]
puts "hold_probe: $internal of $endpoints endpoints under 10 ps from a register or macro; worst $worst"
puts "hold_probe: [expr {[llength $paths] - $internal}] more under 10 ps from an input port"
