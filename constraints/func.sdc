# Kowloon-SKB functional mode

# core clock
# The 83.3 MHz grade runs it at 12.0 ns. A speed grade gives its own period in
# CORE_PERIOD_NS (the 100 MHz grade: 10.0), and every budget below that
# follows the period is derived from it.
if {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} {
    set core_period $::env(CORE_PERIOD_NS)
} else {
    set core_period 12.0
}
# half a core cycle, the budget of the idle scan ports
set half_core [expr {$core_period / 2.0}]
# one core period less the skew at both ends and the capture window, the
# bound of every crossing and of the reset release
set crossing_bound [expr {$core_period - 2.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# design clocks and their forwarded gated copies
foreach domain {0 1 2} {
    create_clock -name dclk$domain -period 20.0 [get_ports dclk$domain]
    create_generated_clock -name dclk${domain}_gclk -source [get_ports dclk$domain] -divide_by 1 [get_ports gclk$domain]
}
set_clock_uncertainty -setup 0.6 [get_clocks dclk*]
set_clock_uncertainty -hold 0.05 [get_clocks dclk*]

# test_mode is static. At 0 the clock muxes pass the functional clocks and
# the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held at 0 outside shift, so the scan flip-flops take their D pins
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# host command and data streams
set outside [at_mean_arrival core_clk]
set host_inputs [get_ports {host_cmd_valid host_cmd_data[*] host_out_ready}]
set host_outputs [get_ports {host_cmd_ready host_out_valid host_out_data[*]}]
set_input_delay {*}$outside -max 5.4 $host_inputs
set_input_delay {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 6.0 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# trigger
set_input_delay {*}$outside -max 4.8 [get_ports trigger]
set_input_delay {*}$outside -min 0.0 [get_ports trigger]

# pass-through bus
set pass_inputs [get_ports {pass_in_valid pass_in_data[*]}]
set pass_outputs [get_ports {pass_out_valid pass_out_data[*]}]
set_input_delay {*}$outside -max 6.6 $pass_inputs
set_input_delay {*}$outside -min 0.0 $pass_inputs
set_output_delay {*}$outside -max 6.6 $pass_outputs
set_output_delay {*}$outside -min 0.0 $pass_outputs

# Scan ports are idle in this mode, where scan_en = 0 deselects every scan
# data pin. They are held to half a core cycle so that no path stays open,
# each against the clock of its chain's domain. The layout stitches chains
# 0 to 6 in the core_clk domain and three chains in each dclk domain after.
foreach {clock first last} {core_clk 0 6 dclk0 7 9 dclk1 10 12 dclk2 13 15} {
    set chain_outside [at_mean_arrival $clock]
    set chain_inputs {}
    set chain_outputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend chain_inputs "scan_in\[$chain\]"
        lappend chain_outputs "scan_out\[$chain\]"
    }
    set_input_delay {*}$chain_outside -max $half_core [get_ports $chain_inputs]
    set_input_delay {*}$chain_outside -min 0.0 [get_ports $chain_inputs]
    set_output_delay {*}$chain_outside -max $half_core [get_ports $chain_outputs]
    set_output_delay {*}$chain_outside -min 0.0 [get_ports $chain_outputs]
}
# scan_clk is deselected at every clock mux while test_mode is 0, so it starts
# no path in this mode. It takes the scan ports' budget only to mark it as
# driven.
set_input_delay {*}$outside -max $half_core [get_ports scan_clk]
set_input_delay {*}$outside -min 0.0 [get_ports scan_clk]

# link taps
foreach domain {0 1 2} {
    set outside [at_mean_arrival dclk$domain]
    set link_inputs [get_ports "link${domain}_valid link${domain}_ready link${domain}_data[*] link${domain}_side[*]"]
    set_input_delay {*}$outside -max 9.0 $link_inputs
    set_input_delay {*}$outside -min 0.0 $link_inputs
}

# clock domain crossings
foreach domain {dclk0 dclk1 dclk2} {
    # Core to domain: the stop request into its synchronizer, the read pointer
    # into its synchronizer, and the Gray timestamp that every FIFO entry
    # samples. The bound keeps the bits of each word within one core period.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $domain]
    # No hold relation exists between asynchronous clocks.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $domain]

    # Domain to core: the write pointer, change count, activity toggle and
    # overflow flag into their synchronizers, and the FIFO words that the core
    # reads two synchronizer stages after the write pointer moved.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $domain] -to [get_clocks core_clk]
    # No hold relation exists between asynchronous clocks.
    set_false_path -hold -from [get_clocks $domain] -to [get_clocks core_clk]
}

# asynchronous resets
set resets [get_ports {core_rst_n drstn_0 drstn_1 drstn_2}]
# Each reset takes the clock of the domain that samples it, so that its paths
# are timed. The bound below replaces the relation to that clock.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
foreach domain {0 1 2} {
    set_input_delay 0.0 -clock dclk$domain [get_ports drstn_$domain]
}
# The resets assert at any time and release through synchronizers in every
# domain. The bound keeps the release within one core period of the pin.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
# An asynchronous pin has no hold relation to any clock.
set_false_path -hold -from $resets
