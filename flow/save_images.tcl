# Layout pictures

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(PLACED_DEF)
file mkdir $::env(IMAGE_DIR)

# Estimate congestion by a global route
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -allow_congestion -verbose -congestion_report_file $::env(IMAGE_DIR)/congestion.rpt

# Draw cells, density and congestion
proc draw_images {} {
    set folder $::env(IMAGE_DIR)
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/li1" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 3 $folder/placement.png
    gui::set_display_controls "Layers/li1" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -resolution 3 $folder/density.png
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -resolution 3 $folder/congestion.png
}
gui::show draw_images false
foreach picture {placement density congestion} {
    if {![file exists $::env(IMAGE_DIR)/$picture.png]} {
        error "save_images: $picture.png was not written"
    }
}
puts "save_images: pictures in $::env(IMAGE_DIR)"
