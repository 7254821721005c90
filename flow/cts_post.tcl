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

# Join each forwarded clock port's buffer to its root gate
dict for {name net_name} $::port_drivers {
    set driver [$block findInst $name]
    $driver setDoNotTouch 0
    [$driver findITerm A] connect [$block findNet $net_name]
    $driver setDoNotTouch 1
    puts "cts_post: $name joined to $net_name"
}

# Give each SRAM a leaf of its own beside its clock pin
# The new leaf copies the nearest leaf cell of the register tree and shares
# its input, so the macro is clocked with the registers of that leaf and
# no register leaf carries a long wire to the macro.
set dbu [$block getDbUnitsPerMicron]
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
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set rising 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                set rising 1
                break
            }
        }
        if {$driver eq "" || !$rising} {
            continue
        }
        set box [$driver getBBox]
        set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts_post: no register leaf of $net_name for $name"
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} {
            set input_pin [[$iterm getMTerm] getName]
            set input_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output_pin [[$iterm getMTerm] getName]
        }
    }
    set leaf [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_[string map {. _} $name]"]
    set leaf_net [odb::dbNet_create $block "clknet_sram_[string map {. _} $name]"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm $input_pin] connect $input_net
    [$leaf findITerm $output_pin] connect $leaf_net
    [$inst findITerm clk0] connect $leaf_net
    $leaf setLocation [$pin_box xCenter] [$pin_box yCenter]
    $leaf setPlacementStatus PLACED
    puts [format "cts_post: %s clk0 on a copy of %s, %.1f um from it" \
              $name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Strengthen weak leaves
# The trees aim at 0.25 ns at the registers at ss. Leaves of size 4 or less
# that drive more than four registers came out over the 150 ps that sign-off
# allows at tt once routed, so they take the size 8 of their kind.
set upsized 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]
        || ![regexp {^(sky130_fd_sc_hd__(clk)?(inv|buf))_[124]$} [[$inst getMaster] getName] -> kind]} {
        continue
    }
    set sinks 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set sinks [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
    }
    if {$sinks > 4} {
        $inst swapMaster [[ord::get_db] findMaster ${kind}_8]
        incr upsized
    }
}
puts "cts_post: $upsized leaves of size 4 or less set to size 8"
global_connect
detailed_placement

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
