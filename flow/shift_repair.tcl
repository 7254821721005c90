# Shift mode repairs

# The flow times the functional mode alone, where scan_en is held at 0. This
# step reads the shift constraints after global routing and repairs what
# only shifting asks for.
foreach variable {STAGE_DB SHIFT_SDC SLOW_LIB_FILES FAST_LIB_FILES HOLD_SLACK_MARGIN} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "shift_repair: $variable is not set"
    }
}
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -global_routing
source [file join [file dirname [info script]] padding.tcl]

# Repair the scan enable tree
# Both modes hold scan_en at a constant, so no repair of the flow looks at
# its tree, while the tester switches it at the start and the end of every
# shift. Its slew is repaired with the case analysis lifted, to 80% of the
# limit, because routing adds to it.
puts "shift_repair: before repair"
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 1 [get_ports scan_en]

# Repair hold
# scan_clk reaches the four trees through their muxes at different times,
# so paths between the functional domains, which are bounded crossings in
# the functional mode, get a hold check of their own here.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
puts "shift_repair: after repair"
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators
write_db $::env(STAGE_DB)
puts "shift_repair: $::env(STAGE_DB) written"
