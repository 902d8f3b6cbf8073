# Top outline

# Take the tile size from its abstract and the row from the outline settings
set tile [[ord::get_db] findMaster mlse_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set outline [read_settings [file join $flow_dir [setting outline]]]

# Step the tiles on the M5 pitch, so that their pins land on the top's
# tracks, with channels no wider than the setting
set pitch 0.048
set tile_step [expr {floor(([dict get $outline tile_channel] + $tile_width) / $pitch) * $pitch}]
set tile_x0 [expr {ceil([dict get $outline tile_side_margin] / $pitch) * $pitch}]

# Fit a row of tiles and make the outline's aspect; the feeder strip takes
# the height that the tiles leave
set die_width [expr {$tile_x0 + ([dict get $outline tiles] - 1) * $tile_step + $tile_width + $tile_x0}]
set die_width [expr {ceil($die_width / 0.864) * 0.864}]
set die_height [expr {$die_width / [dict get $outline die_aspect]}]

# Keep the outline of the released grade where a grade fixes it, so that the
# grades share one footprint
if {[dict exists $::settings die_size]} {
  set row_width $die_width
  lassign [setting die_size] die_width die_height
  if {$row_width > $die_width} {
    error [format "the row of tiles needs a die %.3f um wide, more than %.3f um" $row_width $die_width]
  }
}
set tile_y [expr {floor(($die_height - [dict get $outline tile_north_margin] - $tile_height) / $pitch) * $pitch}]
set strip [expr {$tile_y - [setting core_margin_y]}]

set margin_x [setting core_margin_x]
set margin_y [setting core_margin_y]
set die [list 0 0 $die_width $die_height]
set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "Outline: die %.3f x %.3f um, tiles %.3f x %.3f um every %.3f um, strip %.1f um" \
  $die_width $die_height $tile_width $tile_height $tile_step $strip]
