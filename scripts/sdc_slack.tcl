# Slack of the routed layout under one SDC

foreach variable {VIEW_DB VIEW_CORNERS SLACK_SDC} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "sdc_slack: $variable is not set"
    }
}
set corners $::env(VIEW_CORNERS)

# Load the routed layout at every corner
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(VIEW_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}

# Time against the built tree
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# Worst and total negative slack of a path group at one corner
proc group_slack {path_delay corner group} {
    with_output_to_variable text {
        report_checks -path_delay $path_delay -corner $corner -path_group $group \
            -group_path_count 100000 -endpoint_count 1 -format end -digits 4
    }
    set worst -
    set total 0.0
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$worst eq "-" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
    }
    return [list $worst [expr {$worst eq "-" ? "-" : [format %.4f $total]}]]
}

# Print setup and hold by corner and path group
set groups [lmap clock [all_clocks] {get_name $clock}]
lappend groups asynchronous
puts [format "slack: %-13s %-14s %10s %10s %10s %10s" corner group setup_wns setup_tns hold_wns hold_tns]
foreach corner $corners {
    foreach group $groups {
        lassign [group_slack max $corner $group] setup_wns setup_tns
        lassign [group_slack min $corner $group] hold_wns hold_tns
        if {$setup_wns eq "-" && $hold_wns eq "-"} {
            continue
        }
        puts [format "slack: %-13s %-14s %10s %10s %10s %10s" $corner $group \
            $setup_wns $setup_tns $hold_wns $hold_tns]
    }
}
puts "slack: limits violated: slew [sta::max_slew_violation_count], capacitance\
    [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
