# Setup slack by endpoint class

foreach lib $::env(STAGE_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)

# Parasitics from global routes where the stage has them, else from places
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(STAGE_GRT)] && $::env(STAGE_GRT)} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}

# Read the constraints after the parasitics, since budgets count from the tree
set ::clock_tree_built [expr {[info exists ::env(STAGE_PROPAGATED)] && $::env(STAGE_PROPAGATED)}]
read_sdc $::env(STAGE_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set goal $::env(SLACK_GOAL)
puts "slack_classes: $::env(STAGE_DB), parasitics from $parasitics, goal $goal ns"

# Class of a path end: a clock gate's enable, a pin, or register to register
proc end_class {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[$path_end is_gated_clock]} {
        return gating
    }
    if {[get_property $end is_port] || [get_property $start is_port]} {
        return port
    }
    set cell [get_property [get_cells -of_objects $end] ref_name]
    if {[string match "*dlclkp*" $cell]} {
        return gating
    }
    return internal
}

# Every endpoint once, worst path first
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
              -sort_by_slack -slack_max 1e6]
set counts [dict create internal 0 port 0 gating 0]
set below {}
set histogram [dict create]
foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack eq "INF" || $slack > 1e5} {
        continue
    }
    set bin [expr {int(floor($slack / 0.25))}]
    dict incr histogram $bin
    if {$slack < $goal} {
        set class [end_class $path_end]
        dict incr counts $class
        lappend below [list $class $slack [get_full_name [get_property $path_end startpoint]] \
                           [get_full_name [get_property $path_end endpoint]] \
                           [get_name [get_property $path_end endpoint_clock]]]
    }
}

# Histogram in bins of 0.25 ns
puts "slack_classes: histogram of [llength $ends] endpoints, bins of 0.25 ns"
foreach bin [lsort -integer [dict keys $histogram]] {
    if {$bin * 0.25 > 3.0} {
        set rest 0
        foreach other [dict keys $histogram] {
            if {$other >= $bin} {
                incr rest [dict get $histogram $other]
            }
        }
        puts [format "histogram: %7.2f and more %6d" [expr {$bin * 0.25}] $rest]
        break
    }
    puts [format "histogram: %7.2f %6d" [expr {$bin * 0.25}] [dict get $histogram $bin]]
}

# Endpoints below the goal, by class
foreach class {internal port gating} {
    puts "slack_classes: $class, [dict get $counts $class] endpoints below $goal ns"
}
foreach entry $below {
    lassign $entry class slack start end clock
    puts [format "below: %-8s %8.3f %-8s %s -> %s" $class $slack $clock $start $end]
}
