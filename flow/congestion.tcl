source flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# GLOBAL ROUTES
# The picture tool cannot read the router's database, so it routes the DEF again with the flow's
# layers and reserve. Its overflow comes close to the flow's but is not the same figure.
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_reserve {
  set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion -verbose

# HEAT MAP
# The congestion map is filled only in the GUI, so the picture is taken in a GUI session without a
# window. Every layer counts, with the rails, so the scale starts at 90 % to show only crowded gcells.
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing DisplayMin 90
  gui::set_heatmap Routing DisplayMax 110
  gui::set_heatmap Routing ShowMin 0
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $congestion_area -width $congestion_width $::env(PICTURE_PNG)
  gui::hide
} false
