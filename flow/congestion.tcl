# ------------------------------------------------------------------------------
# congestion.tcl    Picture of global-route congestion from a stage's DEF
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)
source $platform/openRoad/make_tracks.tcl

# The picture's router routes the placed DEF with the flow's layers and
# capacity adjustments, since a DEF keeps no global routes.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 $::env(LOWER_ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) $::env(UPPER_ROUTING_ADJUSTMENT)
global_route -allow_congestion

# The heat map is filled only while the viewer runs, here offscreen and for
# this one picture.
gui::show {
    gui::fit
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false
