# Kowloon-SKB scan shift mode

# scan clock and its forwarded gated copies
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
foreach domain {0 1 2} {
    create_generated_clock -name scan_clk_gclk$domain -source [get_ports scan_clk] -divide_by 1 [get_ports gclk$domain]
}
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk*]

# test_mode = 1 selects scan_clk at every clock root and bypasses the reset
# synchronizers for the whole test session.
set_case_analysis 1 [get_ports test_mode]
# scan_en = 1 for the whole shift opens every clock gate and selects the scan
# inputs of the flip-flops.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Hold every net, the SRAM address and mask pins included, to this slew. The
# macro's own 0.04 ns limit is out of reach of any cell at the slow corner.
set_max_transition 0.75 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the derate.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# propagated clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# The functional clocks are deselected at every clock mux while test_mode is
# 1, so they start no path in this mode. They take the tester's budget only
# to mark them as driven.
set functional_clocks [get_ports {core_clk dclk0 dclk1 dclk2}]
set_input_delay {*}$outside -max 16.0 $functional_clocks
set_input_delay {*}$outside -min 0.0 $functional_clocks

# scan chains
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# The tester drives every other pin from scan_clk during the shift, the
# resets among them, which test_mode takes past their synchronizers.
set held_inputs [get_ports {core_rst_n drstn_* link* host_cmd_valid host_cmd_data[*] host_out_ready trigger pass_in*}]
set held_outputs [get_ports {host_cmd_ready host_out_valid host_out_data[*] pass_out*}]
set_input_delay {*}$outside -max 16.0 $held_inputs
set_input_delay {*}$outside -min 0.0 $held_inputs
set_output_delay {*}$outside -max 16.0 $held_outputs
set_output_delay {*}$outside -min 0.0 $held_outputs
