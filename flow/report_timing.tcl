# Slack by clock and corner

set corners {}
foreach {corner variable} {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend corners $corner
    }
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_DB)

# Parasitics: extracted where given, else estimated from the routes or places
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(STAGE_SPEF)
    }
    set parasitics "extracted"
} elseif {[info exists ::env(STAGE_GRT)] && $::env(STAGE_GRT)} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}
# Time against the built tree once there is one
# The constraints are read after the parasitics, because the port budgets
# count from a register picked at the mean clock arrival.
set ::clock_tree_built [expr {[info exists ::env(STAGE_PROPAGATED)] && $::env(STAGE_PROPAGATED)}]
read_sdc $::env(STAGE_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
puts "report_timing: $::env(STAGE_DB), $::env(STAGE_SDC), parasitics from $parasitics"

# Worst and total negative slack of a path group at one corner
proc group_slack {path_delay corner group} {
    with_output_to_variable text {
        report_checks -path_delay $path_delay -corner $corner -path_group $group \
            -group_path_count 100000 -endpoint_count 1 -format end -digits 3
    }
    set worst ""
    set total 0.0
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
    }
    if {$worst eq ""} {
        return [list - -]
    }
    return [list $worst [format %.3f $total]]
}

# Table of setup at every corner and hold at every corner, by path group
set groups {}
foreach clock [all_clocks] {
    lappend groups [get_name $clock]
}
lappend groups asynchronous
puts [format "%-9s %-16s %10s %10s %10s %10s" corner group setup_wns setup_tns hold_wns hold_tns]
foreach corner $corners {
    foreach group $groups {
        lassign [group_slack max $corner $group] setup_wns setup_tns
        lassign [group_slack min $corner $group] hold_wns hold_tns
        if {$setup_wns eq "-" && $hold_wns eq "-"} {
            continue
        }
        puts [format "%-9s %-16s %10s %10s %10s %10s" $corner [string map {" " _} $group] \
                  $setup_wns $setup_tns $hold_wns $hold_tns]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock-gating setup at the enable pins of every integrated clock gate, the
# core gates' copies among them, by capture clock and corner
set gate_pins {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[string match "sky130_fd_sc_hd__sdlclkp_*" $master] || [string match "sky130_fd_sc_hd__dlclkp_*" $master]} {
        lappend gate_pins [get_pins [get_full_name $cell]/GATE]
    }
}
if {[llength $gate_pins] == 0} {
    puts "gating: no clock gate found"
    exit 1
}
puts "gating: [llength $gate_pins] enable pins of clock gates"
puts [format "gating %-9s %-16s %6s %10s %s" corner group pins setup_wns worst_pin]
foreach corner $corners {
    with_output_to_variable text {
        report_checks -path_delay max -corner $corner -to $gate_pins \
            -group_path_count 100000 -endpoint_count 1 -format end -digits 3
    }
    set group ""
    array unset count
    array unset worst
    array unset where
    foreach line [split $text "\n"] {
        if {[regexp {^max_delay/setup group (\S+)} $line -> group]} {
            continue
        }
        if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?\d+\.\d+) \((MET|VIOLATED)\)\s*$} $line -> pin slack]} {
            if {$group eq ""} {
                puts "gating: endpoint line before any path group: $line"
                exit 1
            }
            incr count($group)
            if {![info exists worst($group)] || $slack < $worst($group)} {
                set worst($group) $slack
                set where($group) $pin
            }
        }
    }
    if {[array size count] == 0} {
        puts "gating: no clock-gating check reported at $corner"
        exit 1
    }
    foreach clock [lsort [array names count]] {
        puts [format "gating %-9s %-16s %6d %10s %s" $corner $clock $count($clock) $worst($clock) $where($clock)]
    }
}
