# Routed layout picture

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(FINAL_DEF)

# Draw cells, macros and signal wires, without fill and grid
proc draw_layout {} {
    gui::fit
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Layers/met5" visible false
    gui::set_display_controls "Layers/via4" visible false
    save_image -resolution 5 $::env(IMAGE_FILE)
}
gui::show draw_layout false
if {![file exists $::env(IMAGE_FILE)]} {
    error "layout_image: $::env(IMAGE_FILE) was not written"
}
puts "layout_image: $::env(IMAGE_FILE)"
