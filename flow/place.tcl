# Scan swap, global placement, scan stitching, legal placement and repair

source flow/libraries.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops
source flow/scan_swap.tcl

# Global placement
# The strips' blockages only thin global placement out. They are removed
# before legalization, which would otherwise refuse the taps under them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_blockages {}
foreach strip $placement_strips {
  lassign [lmap value $strip {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $placement_strip_density
  lappend strip_blockages $blockage
}
global_placement -timing_driven -density $place_density
foreach blockage $strip_blockages {
  odb::dbBlockage_destroy $blockage
}

# Scan chains
source flow/scan_stitch.tcl

# Legal placement and repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

write_db $::env(OUT)
write_def $::env(DEF)
