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
