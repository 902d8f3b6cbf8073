# Tile outline

# Sum the synthesized cell area
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Size the core for the routed utilization. Scan flops and taps grow the
# synthesized area by the first factor, and the clock tree with the repair and
# hold buffers by the second.
set core_area [expr {$cell_area * [setting scan_tap_growth] * [setting tree_repair_growth] / [setting utilization]}]

# Solve the tile height so that a row of tiles over the feeder strip makes the
# top's outline. With tile width w and height h, the top is n*w + (n-1)*channel
# + 2*side wide and h + strip + north high, and its width is the aspect times
# its height. The tile core, inset by the margins, holds the core area.
set outline [read_settings [file join $flow_dir [setting outline]]]
set aspect [dict get $outline die_aspect]
set tiles [dict get $outline tiles]
set channel [dict get $outline tile_channel]
set side [dict get $outline tile_side_margin]
set height_rest [expr {[dict get $outline strip_height] + [dict get $outline tile_north_margin]}]
set margin_x [setting core_margin_x]
set margin_y [setting core_margin_y]
if {[dict exists $::settings tile_width]} {
  # Keep the width of a grade whose top outline is fixed, and take the height
  # that holds the core area
  set die_width [setting tile_width]
  set die_height [expr {$core_area / ($die_width - 2 * $margin_x) + 2 * $margin_y}]
} else {
  set k [expr {$aspect * $height_rest - ($tiles - 1) * $channel - 2 * $side - 2 * $tiles * $margin_x}]
  set b [expr {$k - 2 * $aspect * $margin_y}]
  set c [expr {-2 * $margin_y * $k - $tiles * $core_area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
  set die_width [expr {($aspect * ($die_height + $height_rest) - ($tiles - 1) * $channel - 2 * $side) / $tiles}]
}

# Snap the height to whole rows and the width to the site and M5 pitches
set row 0.27
set column 0.432
set die_height [expr {ceil(($die_height - 2 * $margin_y) / $row) * $row + 2 * $margin_y}]
set die_width [expr {ceil($die_width / $column) * $column}]

# Keep a fixed outline where the settings give one, since a later RTL change
# must not move the tiles or the top's die
if {[dict exists $::settings tile_height]} {
  set die_width [setting tile_width]
  set die_height [setting tile_height]
}
set die [list 0 0 $die_width $die_height]
set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "Outline: cells %.1f um2, core target %.1f um2, die %.3f x %.3f um" $cell_area $core_area $die_width $die_height]
