# Clock tree completion and repair

set block [ord::get_db_block]

# Leaf nets of a tree, with the inversion on the way
proc tree_leaves {net inverted} {
    set leaves {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?(buf|inv|bufbuf|bufinv|invlp|dlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master -> - kind]} {
            foreach out_iterm [$inst getITerms] {
                if {[$out_iterm isOutputSignal] && [$out_iterm getNet] ne "NULL"} {
                    set flip [expr {[string match *inv* $kind] ? !$inverted : $inverted}]
                    lappend leaves {*}[tree_leaves [$out_iterm getNet] $flip]
                }
            }
            incr buffers
        }
    }
    if {$buffers == 0} {
        lappend leaves [list $net $inverted]
    }
    return $leaves
}

# Hang each SRAM on the leaf of its nearest register
dict for {name net_name} $::sram_clock_nets {
    set inst [$block findInst $name]
    set root [$block findNet $net_name]
    set pin_box [[$inst findITerm clk0] getBBox]
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves $root 0] {
        lassign $leaf net inverted
        if {$inverted} {
            continue
        }
        foreach iterm [$net getITerms] {
            set sink [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {__s?e?df} [[$sink getMaster] getName]]} {
                continue
            }
            set box [$sink getBBox]
            set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts_post: no register leaf of $net_name for $name"
    }
    [$inst findITerm clk0] connect $best
    puts [format "cts_post: %s clk0 on %s, %.1f um from its register" \
              $name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Time against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
