# Probe of how far the weight macros' registers stand from their pin edges

source flow/corners.tcl
read_db $::env(IN)

# Near is within NEAR um of the edge in x, about a pin channel's width
set near_um [expr {[info exists ::env(NEAR)] ? $::env(NEAR) : 20.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pin edge of each weight macro
set edges [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $weight_master} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp $weight_column_pattern $name -> column] || ![regexp $weight_row_pattern $name -> row]} {
    error "word_registers: no store column and row in $name"
  }
  set box [$inst getBBox]
  dict set edges "$row $column" [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
}
if {[dict size $edges] != 12} {
  error "word_registers: [dict size $edges] weight macros, not 12"
}

# Wrapper registers by row, column and name
set register_pattern $weight_row_pattern
append register_pattern {\.} $weight_column_pattern {\.([a-z_]+)}
set counts [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp $register_pattern $name -> row column kind]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - [dict get $edges "$row $column"]) / double($dbu)}]
  set where [expr {$distance <= $near_um ? "near" : "far"}]
  dict incr counts "$kind $where"
}
foreach kind [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
  set near [expr {[dict exists $counts "$kind near"] ? [dict get $counts "$kind near"] : 0}]
  set far [expr {[dict exists $counts "$kind far"] ? [dict get $counts "$kind far"] : 0}]
  puts [format "word_registers: %-16s %5d within %.0f um of their macro's pin edge, %5d farther" $kind $near $near_um $far]
}
