# Placed design as DEF and netlist

read_db $::env(PLACED_DB)
write_def $::env(OUT_DIR)/placed.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
    $::env(OUT_DIR)/placed.v
puts "write_placed: $::env(OUT_DIR)/placed.def and placed.v"
