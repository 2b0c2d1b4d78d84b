# Outline, macros, pins and taps

source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area against the fixed outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The core is the smallest of the aspect ratio that holds the synthesized
# area at the starting utilization and is as wide as a row of weight macros.
set weight_width 33.25
set weight_height 84.0
set buffer_height 33.6
set pair_width [expr {2 * $weight_width + $pin_channel}]
set row_width [expr {3 * $pair_width + 2 * $pair_gap}]
set derived_area [expr {($cell_area + $macro_area) / $utilization}]
set area_width [expr {ceil(sqrt($derived_area * $aspect_ratio) / $site_width) * $site_width}]
set row_fit_width [expr {ceil($row_width / $site_width - 1e-6) * $site_width}]
set derived_width [expr {max($area_width, $row_fit_width)}]
set derived_height [expr {ceil($derived_width / $aspect_ratio / $row_height) * $row_height}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.2f" $cell_area $macro_area $utilization]
puts [format "floorplan: width %.3f um for the area at %.2f, %.3f um for the macro row of %.2f um" \
  $area_width $utilization $row_fit_width $row_width]
puts [format "floorplan: derived core %.3f x %.3f um = %.1f um2, aspect %.3f" \
  $derived_width $derived_height [expr {$derived_width * $derived_height}] [expr {$derived_width / $derived_height}]]
puts [format "floorplan: fixed core %.3f x %.3f um = %.1f um2, aspect %.3f, utilization %.3f" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}] $start_utilization]
if {$start_utilization > $utilization + 5e-4} {
  error [format "floorplan: starting utilization %.4f over %.2f in the fixed core" $start_utilization $utilization]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um = %.1f um2 with the %.2f um margin" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_margin]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Snap to the core grid
proc snap {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

# Weight macros
# Lane l owns store columns 2l and 2l+1, which take the slots of the lane's
# row that weight_slots gives. Lane 0's row lies along the north edge and
# lane 1's along the south edge. The pin edges of a pair face each other
# across the channel, so the western macro of a pair is mirrored.
set weight_macros {}
set weight_lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $weight_master} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp $weight_column_pattern $name -> column] || ![regexp $weight_row_pattern $name -> row]} {
    error "floorplan: no store column and row in $name"
  }
  lappend weight_macros [list $inst $column $row]
  lappend weight_lanes [expr {$column / 2}]
}
set weight_rows [llength [lsort -unique $weight_lanes]]
if {$weight_rows ni {1 2}} {
  error "floorplan: $weight_rows weight rows found, where one or two can be drawn"
}

# The band holds the logic and the buffer macros. With two rows it lies
# between them, with one row south of it.
set row_left [snap [expr {$core_right - $row_width}] $core_left $site_width]
set north_y [snap [expr {$core_top - $weight_height}] $core_bottom $row_height]
if {$weight_rows == 2} {
  set band_height [expr {$core_height - 2 * $weight_height - $south_row_lift}]
  set band_low [expr {$core_bottom + $south_row_lift + $weight_height + $macro_halo}]
  set band_high [expr {$core_top - $weight_height - $macro_halo}]
  puts [format "floorplan: weight rows %.2f um wide from x = %.2f, band of %.2f um between them" \
    $row_width $row_left $band_height]
} else {
  set band_height [expr {$north_y - $core_bottom}]
  set band_low $core_bottom
  set band_high [expr {$north_y - $macro_halo}]
  puts [format "floorplan: weight row %.2f um wide from x = %.2f, band of %.2f um south of it" \
    $row_width $row_left $band_height]
  if {$band_high - $band_low < 2 * $buffer_height} {
    error [format "floorplan: band of %.2f um cannot hold the lane's buffer macros" [expr {$band_high - $band_low}]]
  }
}

set weights 0
foreach entry $weight_macros {
  lassign $entry inst column row
  set lane [expr {$column / 2}]
  set slot [lindex $weight_slots [expr {$column % 2}] $row]
  set pair [expr {$slot / 2}]
  set half [expr {$slot % 2}]
  set x [expr {$row_left + $pair * ($pair_width + $pair_gap) + $half * ($weight_width + $pin_channel)}]
  set x [snap $x $core_left $site_width]
  if {$lane == 0} {
    set y $north_y
  } else {
    set y [snap [expr {$core_bottom + $south_row_lift}] $core_bottom $row_height]
  }
  set orient [expr {$half == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  incr weights
}

# Buffer macros, stacked at the lane's edge west of the lane logic. With
# one weight row the lane's stack stands on the south edge of the band.
set stack_pitch [expr {ceil($buffer_height / $row_height) * $row_height}]
set buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $buffer_master} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp $buffer_path_pattern $name -> lane half]} {
    error "floorplan: no lane and half in $name"
  }
  set slot [expr {$half eq "low" ? 0 : 1}]
  set x [snap [expr {$core_left + $buffer_west_offset}] $core_left $site_width]
  if {$lane == 0 && $weight_rows == 2} {
    set y [snap [expr {$core_top - $buffer_height}] $core_bottom $row_height]
    set y [expr {$y - $slot * $stack_pitch}]
  } else {
    set y [expr {$core_bottom + $slot * $stack_pitch}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  incr buffers
}
puts "floorplan: $weights weight macros and $buffers buffer macros placed"

# Output formatter
# Its cells are held to the east end of the band, next to the dm_ pins, so
# that the long wire from the lanes falls on the FIFO's write side with a
# whole cycle and not on the port's 402 ps.
set east_left [snap [expr {$core_right - $output_region_width}] $core_left $site_width]
set region [odb::dbRegion_create $block output_formatter]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($east_left * $dbu)}] [expr {round($band_low * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($band_high * $dbu)}]
set group [odb::dbGroup_create $region output_formatter]
set members 0
foreach inst [$block getInsts] {
  if {[string match $output_pattern [string map {\\ ""} [$inst getName]]]} {
    $group addInst $inst
    incr members
  }
}
puts [format "floorplan: %d cells of the output formatter held east of x = %.2f" $members $east_left]

# Taps and macro keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# The east pins stand beside the band. With two rows the west pins take the
# whole edge and the south pins the part west of the south row. With one
# row the west pins stand below it too, and the south pins west of the
# output formatter.
set west_pins [get_ports {fft_*}]
set east_pins [get_ports {dm_*}]
set south_pins [concat [get_ports {s_axi_*}] [get_ports {scan_*}] [get_ports {clk rst_n axi_clk axi_rst_n}]]
if {$weight_rows == 2} {
  set west_range *
  set south_end [expr {$row_left - $macro_halo}]
} else {
  set west_range ${band_low}-${band_high}
  set south_end [expr {$east_left - $macro_halo}]
}
set_io_pin_constraint -pin_names $west_pins -region left:$west_range
set_io_pin_constraint -pin_names $east_pins -region right:${band_low}-${band_high}
set_io_pin_constraint -pin_names $south_pins -region bottom:${core_left}-${south_end}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 -min_distance 0.144

report_design_area
write_db $::env(OUT)
write_def $::env(DEF)
