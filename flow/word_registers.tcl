# Probe: how far each weight macro's registers stand from the macro's pin
# edge in a placed or routed database (IN). A register counts as near when
# it lies within NEAR um (default 20) of the edge in x, which is about the
# width of a pin channel. Prints one line per register kind.
#
#   IN=build/flow/place/dcmb.odb THREADS=4 <layout tool> flow/word_registers.tcl

source flow/corners.tcl
read_db $::env(IN)
set near_um [expr {[info exists ::env(NEAR)] ? $::env(NEAR) : 20.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pin edge of each weight macro, by its store row and column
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

# A register of a macro's wrapper: the macro's store row and column as the
# floorplan reads them, then the register's name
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
