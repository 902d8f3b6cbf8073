# Top macro placement

# Find a master's instances, in the order of their index
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Tiles in one row along the north edge, west to east, pins down to the strip
set x $tile_x0
foreach inst [instances_of mlse_tile] {
  place_fixed $inst $x $tile_y R0
  set x [expr {$x + $tile_step}]
}

# Keep rows only in the feeder strip. The channels between the tiles carry
# wires alone, and rows there would take end caps and taps for no cell.
set strip_top [ord::microns_to_dbu [expr {$tile_y - [setting tap_halo]}]]
foreach row [[ord::get_db_block] getRows] {
  if {[[$row getBBox] yMax] > $strip_top} {
    odb::dbRow_destroy $row
  }
}

# Place each buffer's SRAMs in a row, each in FN with pins east or in N with
# pins west, so that every pin edge faces the logic on its pins, with a
# channel beside it. The sample buffer lies west of the centre, its west half
# in FN and its east half in N, facing its logic in the middle of the row. The
# reorder buffer lies east of the centre and takes its write data, addresses
# and enables from the gather, west of its row: its first bank is in FN and
# the other three in N, so that the first two face the channel between them,
# where that write logic stands, and the last two face west toward it.
proc place_row {masters x y orients} {
  set pitch 0.048
  set count [llength $masters]
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $masters $index]
    set orient [lindex $orients $index]
    place_fixed $inst [expr {round($x / $pitch) * $pitch}] $y $orient
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + [setting sram_channel]}]
  }
}

proc row_width {masters} {
  set width [expr {([llength $masters] - 1) * [setting sram_channel]}]
  foreach inst $masters {
    set width [expr {$width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  }
  return $width
}

# Rest the SRAMs on the core's south edge, since rows beside them need taps
set sram_y [expr {ceil([setting core_margin_y] / 0.048) * 0.048}]
set centre [expr {$die_width / 2}]
set samples [instances_of fakeram_256x64]
place_row $samples [expr {$centre - [setting centre_gap] - [row_width $samples]}] $sram_y {MY MY R0 R0}
set results [instances_of fakeregfile_128x64]
place_row $results [expr {$centre + [setting centre_gap]}] $sram_y {MY R0 R0 R0}
