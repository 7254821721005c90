# Routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Describe what the ECO must leave alone
# Each entry is a key and a value that the ECO may not change: the cells,
# masters and pins of every clock net, the macros, the block pins and the
# supply shapes. A register on a clock net may take another size for
# setup, since every size of a flop has nearly the same clock pin, so only
# its name and pin are held.
proc held_objects {block} {
    set held {}
    foreach net [sta::find_all_clk_nets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst findITerm Q] ne "NULL" || [$inst findITerm Q_N] ne "NULL"} {
                set master register
            }
            lappend pins [list [$inst getName] $master [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set held "clock net [$net getName]" [lsort $pins]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set held "macro [$inst getName]" [list [$inst getLocation] [$inst getOrient] \
                [$inst getPlacementStatus]]
        }
    }
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set held "pin [$bterm getName]" [list [[$bterm getNet] getName] $boxes]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            set count 0
            foreach swire [$net getSWires] {
                incr count [llength [$swire getWires]]
            }
            dict set held "supply [$net getName]" $count
        }
    }
    return $held
}

# Record where the clock cells stand and how long the clock wires are
proc clock_layout {} {
    set cells {}
    set wires {}
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            dict set cells [$inst getName] [$inst getLocation]
        }
        set wire [$net getWire]
        dict set wires [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    }
    return [list $cells $wires]
}

# Name the master of each cell
proc cell_masters {block} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

set held_before [held_objects $block]
lassign [clock_layout] clock_cells_before clock_wires_before
set masters_before [cell_masters $block]
puts "eco: [llength [dict keys $held_before {clock net *}]] clock nets, [llength [dict keys $held_before {macro *}]]\
    macros, [llength [dict keys $held_before {pin *}]] pins and [llength [dict keys $held_before {supply *}]] supplies held"

# Keep the repair off the clock nets
set clock_nets [sta::find_all_clk_nets]
set_dont_touch $clock_nets

# Repair against the routed wires and route the changes
# A few long nets came out over the slew limit on their routed wires where
# the estimate of global routing had met it, and sign-off read 0.754 ns on
# a net that this extraction put at 0.705 ns. The session therefore repairs
# against a slew limit of 0.65 ns in place of 0.75 ns, and slew and load to
# 90% of their limits.
# Every net is extracted exactly. With the quick extraction of most nets
# this session started from other figures than the routing session had
# (setup slack 1.766 against 1.767), and its repair then sized another set
# of nets.
# Sign-off extracts the slow corner with the kit's maximum rules, which put
# 49 fF on a 300 um net where the platform's rules put 38 fF, so its slew
# came out at 0.778 ns against 0.625 ns (run r12-lib). The repair therefore
# extracts with those rules.
# Setup is repaired to 0.60 ns, the goal. Sign-off read 0.544 ns on a path
# from the trigger port to a core gate's enable, where this session read
# 0.385 ns and repaired nothing, since it aimed at 0.
# Hold is repaired to 0.10 ns. The port budgets count from a register that
# each session picks at the mean clock arrival, and sign-off picked a
# register 0.09 ns earlier than this session's for link1_data, which read
# +0.044 ns of hold at ff where this session saw +0.064 ns.
set_max_transition 0.65 [current_design]
source $::env(ROUTED_REPAIR_TCL)
routed_repair $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre 10 10 0.60 0.10
unset_dont_touch $clock_nets

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement

# Check the routes
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# Compare the held objects with the routed design
set held_after [held_objects $block]
set changed {}
dict for {key value} $held_before {
    if {![dict exists $held_after $key] || [dict get $held_after $key] ne $value} {
        lappend changed $key
    }
}
foreach key [dict keys $held_after] {
    if {![dict exists $held_before $key]} {
        lappend changed $key
    }
}
foreach key [lrange $changed 0 9] {
    puts "eco: $key was [string range [dict get $held_before $key] 0 300]"
    puts "eco: $key now [string range [expr {[dict exists $held_after $key] ? [dict get $held_after $key] : "gone"}] 0 300]"
}
if {[llength $changed]} {
    error "eco: [llength $changed] held objects changed"
}

# Report clock cells and wires that legalization and routing moved
# Legalization can shift a clock cell along its row to seat a new cell, and
# the router can lay a clock wire anew beside a changed net. Neither changes
# a clock cell, its size or its connections, so both are reported only.
lassign [clock_layout] clock_cells_after clock_wires_after
set moved 0
set largest_move 0.0
dict for {name location} $clock_cells_after {
    set before [dict get $clock_cells_before $name]
    if {$location ne $before} {
        set distance [expr {(abs([lindex $location 0] - [lindex $before 0])
            + abs([lindex $location 1] - [lindex $before 1])) / double($micron)}]
        set largest_move [expr {max($largest_move, $distance)}]
        incr moved
        puts [format "eco: clock cell %s moved by %.2f um" $name $distance]
    }
}
set rerouted 0
set length_change 0.0
dict for {name length} $clock_wires_after {
    set before [dict get $clock_wires_before $name]
    if {$length != $before} {
        incr rerouted
        set length_change [expr {$length_change + double($length - $before) / $micron}]
        puts [format "eco: clock net %s rerouted, %.2f um to %.2f um" $name \
            [expr {double($before) / $micron}] [expr {double($length) / $micron}]]
    }
}
puts [format "eco: %d clock cells moved by at most %.2f um, %d clock nets rerouted by %+.2f um in all" \
    $moved $largest_move $rerouted $length_change]

# Count the changes
set masters_after [cell_masters $block]
set added 0
set resized 0
set removed 0
dict for {name master} $masters_after {
    if {[string match *fill_* $master]} {
        continue
    }
    if {![dict exists $masters_before $name]} {
        incr added
    } elseif {[dict get $masters_before $name] ne $master} {
        incr resized
    }
}
foreach name [dict keys $masters_before] {
    if {![dict exists $masters_after $name]} {
        incr removed
    }
}
puts "eco: $added cells added, $resized resized, $removed removed;\
    clock cells and connections, macros, pins and supplies unchanged"

report_design_area
write_db $::env(RESULTS_DIR)/5_3_eco.odb
puts "eco: $::env(RESULTS_DIR)/5_3_eco.odb written"
