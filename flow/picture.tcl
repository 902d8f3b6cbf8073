# Layout picture

# Show macros and the cell density on a grid of 50 squares a height, 500
# pixels high
proc save_picture {path} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set resolution [expr {$height / 500.0}]
  set grid [format %.1f [expr {max(2.0, $height / 50.0)}]]
  gui::show [join [list \
    {gui::set_display_controls "Nets/*" visible false} \
    {gui::set_display_controls "Instances/*" visible false} \
    {gui::set_display_controls "Instances/Macro" visible true} \
    {gui::set_display_controls "Heat Maps/Placement Density" visible true} \
    [list gui::set_heatmap Placement GridX $grid] \
    [list gui::set_heatmap Placement GridY $grid] \
    {gui::set_heatmap Placement ShowLegend 1} \
    [list save_image -resolution $resolution $path]] "; "] false
}

# Show the routed level: cells, macros and signal wires, 600 pixels on the
# longer side
proc save_routed_picture {path} {
  set box [[ord::get_db_block] getBBox]
  set longer [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
  set resolution [expr {$longer / 600.0}]
  gui::show [join [list \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    [list save_image -resolution $resolution $path]] "; "] false
}
