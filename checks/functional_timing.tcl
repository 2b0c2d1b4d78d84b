# Layout tool's timer under the functional constraints, one corner a run

# SDC is normally the functional constraints, whose scan_en at 0 makes the
# timer take the full adders' conditional arcs.
source flow/open_routed.tcl
set floor [expr {[info exists ::env(HOLD_FLOOR)] ? $::env(HOLD_FLOOR) : 10.0}]
set out [open $::env(OUT) w]

proc path_line {path} {
  format "%-44s %8.1f ps  from %s" [get_full_name [get_property $path endpoint]] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]
}

proc give_up {message} {
  puts "functional_timing $message FAIL"
  exit 1
}

# Hold at FF
# Ends under the floor are listed where the path starts at a register or
# macro, and negative hold at such an end fails.
if {$::env(CORNER) eq "fast"} {
  set paths [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $floor -sort_by_slack]
  set internal {}
  set ports 0
  foreach path $paths {
    if {[get_property [get_property $path startpoint] is_port]} {
      incr ports
      continue
    }
    lappend internal $path
  }
  set worst [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    give_up "hold: no path"
  }
  set worst [lindex $worst 0]
  puts $out "functional hold at FF, ends under $floor ps from a register or macro: [llength $internal]"
  puts $out "functional hold at FF, ends under $floor ps from an input port: $ports"
  foreach path $internal {
    puts $out "hold [path_line $path]"
  }
  puts $out "worst hold [path_line $worst]"
  close $out
  if {[llength $internal] > 0} {
    set slack [get_property [lindex $internal 0] slack]
    set where [get_full_name [get_property [lindex $internal 0] endpoint]]
  } else {
    set slack $floor
    set where "none under the floor"
  }
  set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
  puts [format "functional_timing corner=fast hold_between_registers_ps=%.1f at=%s ends_under_%g_ps=%d hold_all_ps=%.1f %s" \
    $slack $where $floor [llength $internal] [get_property $worst slack] $verdict]
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Setup at SS, and at the listed ends
set worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $worst] == 0} {
  give_up "setup: no path"
}
set worst [lindex $worst 0]
puts $out "worst setup [path_line $worst]"
set listed 0
set least ""
if {[info exists ::env(ENDS)] && $::env(ENDS) ne ""} {
  set ends [open $::env(ENDS)]
  foreach line [split [read $ends] \n] {
    if {![regexp {^hold (\S+)} $line -> pin]} continue
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -sort_by_slack] 0]
    if {$path eq ""} {
      give_up "setup: no path to $pin"
    }
    puts $out "setup [path_line $path]"
    incr listed
    set slack [get_property $path slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  close $ends
}
close $out
set slack [get_property $worst slack]
set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
puts [format "functional_timing corner=slow setup_ps=%.1f at=%s listed_ends=%d least_setup_at_listed_ps=%s %s" \
  $slack [get_full_name [get_property $worst endpoint]] $listed \
  [expr {$least eq "" ? "none" : [format %.1f $least]}] $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
