# Shift mode repairs

# The flow times the functional mode alone, where scan_en is held at 0. This
# step times both modes together after global routing and repairs what only
# shifting asks for, so that no repair for the shift costs functional setup.
foreach variable {STAGE_DB FUNC_SDC SHIFT_SDC SLOW_LIB_FILES FAST_LIB_FILES HOLD_SLACK_MARGIN} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "shift_repair: $variable is not set"
    }
}
foreach lib [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
    read_liberty $lib
}
read_db $::env(STAGE_DB)

# Time both modes at both corners
# The constraints are read once the wires are estimated, because the port
# budgets count from a register picked at the mean clock arrival.
set_mode func
set_mode shift
set scenes {}
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
        lappend scenes ${mode}_$corner
    }
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
source [file join [file dirname [info script]] padding.tcl]

# Report the worst slack of each scene
proc report_scenes {label} {
    foreach scene $::scenes {
        foreach delay {max min} {
            with_output_to_variable text {
                report_checks -path_delay $delay -scenes $scene -format end \
                    -group_path_count 1 -endpoint_count 1 -digits 3
            }
            set worst -
            foreach line [split $text "\n"] {
                if {[regexp {\s(-?\d+\.\d+)\s+\((MET|VIOLATED)\)} $line -> slack]
                    && ($worst eq "-" || $slack < $worst)} {
                    set worst $slack
                }
            }
            puts "shift_repair: $label $scene $delay $worst"
        }
    }
}
report_scenes before
report_check_types -max_slew -max_capacitance -violators

# Note the cells that stand before the repairs
set standing [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set standing [$inst getName] 1
}

# Repair the scan enable tree
# Both modes hold scan_en at a constant, so no repair of the flow looks at
# its tree, while the tester switches it at the start and the end of every
# shift. Its slew is repaired with the case analysis of the shift mode
# lifted, to 70% of the limit, because routing adds to it. At 80% the
# nets to the gate copies' test enables reached 0.765 ns once routed
# (run r12-lib), with 1,043 copies on the tree.
global_route -start_incremental
set_mode shift
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 1 [get_ports scan_en]

# Take 0.15 ns more hold margin on the data inputs
# Their registers stand against the pins at the die's edges, where the
# routed tree clocks them up to 0.26 ns later than the estimate of global
# routing does, and the margin of the whole repair did not cover that.
# The extra margin is for this repair only.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -min -0.15 \
    [get_ports {link* host_cmd_valid host_cmd_data[*] host_out_ready trigger pass_in*}]

# Repair hold
# scan_clk reaches the four trees through their muxes at different times,
# so paths between the functional domains, which are bounded crossings in
# the functional mode, get a hold check of their own here. Port paths take
# their budget from the mean arrival of scan_clk, which the dclk trees bring
# earlier than the core registers.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
check_placement

# Name the new cells after this step
# The prefix shift_ tells the cell counts which buffers the shift mode
# alone asked for.
set added 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $standing [$inst getName]]} {
        if {![$inst rename shift_[$inst getName]]} {
            error "shift_repair: cannot name [$inst getName] shift_[$inst getName]"
        }
        incr added
    }
}
puts "shift_repair: $added cells added, named shift_*"

estimate_parasitics -global_routing
report_scenes after
report_check_types -max_slew -max_capacitance -violators
write_db $::env(STAGE_DB)
puts "shift_repair: $::env(STAGE_DB) written"
