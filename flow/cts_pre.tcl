# Clock tree preparation

source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock mux on a port's net
proc root_mux {port} {
    set found {}
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[regexp {__mux2_} [[[$iterm getInst] getMaster] getName]]} {
            lappend found [$iterm getInst]
        }
    }
    if {[llength $found] != 1} {
        error "cts_pre: expected one clock mux on $port, found [llength $found]"
    }
    return [lindex $found 0]
}

# Mean place of the loads of an output pin, ports included
proc load_centroid {iterm} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set net [$iterm getNet]
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            set box [[$load getInst] getBBox]
            set sum_x [expr {$sum_x + [$box xCenter]}]
            set sum_y [expr {$sum_y + [$box yCenter]}]
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
        incr count
    }
    if {$count == 0} {
        error "cts_pre: [[$iterm getInst] getName] drives nothing"
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}

proc move_to {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

# Move each design clock's root gate and mux to the centre of the gate's loads
# The gate's loads are the entry gates, the registers of the gated branch and
# the forwarded clock port, which together hold all but a dozen of the
# domain's registers. The mux sits beside the gate, so that neither the port
# nor the mux drives a long wire, and the free branch to the stop controller
# is the one that the tree builder stretches.
set roots {}
foreach domain {0 1 2} {
    set mux [root_mux dclk$domain]
    set gates {}
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
        if {[regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        }
    }
    if {[llength $gates] != 1} {
        error "cts_pre: expected one root gate behind the dclk$domain mux, found [llength $gates]"
    }
    set gate [lindex $gates 0]
    set point [load_centroid [$gate findITerm GCLK]]
    move_to $gate $point
    move_to $mux $point
    puts [format "cts_pre: %s and %s to %.1f %.1f um, centre of %d loads" [$mux getName] [$gate getName] \
              [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] [lindex $point 2]]
    lappend roots $mux $gate
}

# Drive each forwarded clock port from its own buffer beside the root gate
# The port's wire to the north edge otherwise loads the gate and slows the
# edge into the whole gated tree. The port keeps its own net. The buffer is
# joined to the gate only after the tree is built, because the tree builder
# would balance it with the registers and delay the port by 2 ns.
set ::port_drivers [dict create]
foreach domain {0 1 2} {
    set gate [lindex $roots [expr {2 * $domain + 1}]]
    set port_net [[$gate findITerm GCLK] getNet]
    set port [$block findBTerm gclk$domain]
    if {[$port getNet] ne $port_net} {
        error "cts_pre: gclk$domain is not driven by [$gate getName]"
    }
    set tree_net [odb::dbNet_create $block "[$port_net getName]_tree"]
    $tree_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        set kept [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $tree_net
        [$iterm getInst] setDoNotTouch $kept
    }
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] "gclk${domain}_drive"]
    [$driver findITerm X] connect $port_net
    set box [$gate getBBox]
    move_to $driver [list [$box xCenter] [$box yCenter]]
    $driver setDoNotTouch 1
    dict set ::port_drivers [$driver getName] [$tree_net getName]
    lappend roots $driver
}
global_connect

# Split each FIFO entry gate into one copy for every 200 um of its loads
# The entry registers sit under the link pins of their bits, so the 98
# registers behind one entry gate spread over the whole width of the FIFO.
# A copy of the gate beside each group leaves each leaf of the tree short,
# where one gate would need a tree of its own across the millimetre. The
# copies are kept at full strength.
set gate_span 200.0
set copies 0
foreach domain {0 1 2} {
    set gate_net [[[lindex $roots [expr {2 * $domain + 1}]] findITerm GCLK] getNet]
    foreach iterm [$gate_net getITerms] {
        set entry_gate [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {__s?dlclkp_} [[$entry_gate getMaster] getName]]} {
            continue
        }
        set output_net [[$entry_gate findITerm GCLK] getNet]
        set loads {}
        foreach load [$output_net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [list [[[$load getInst] getBBox] xCenter] $load]
            }
        }
        set loads [lsort -integer -index 0 $loads]
        set span [expr {([lindex $loads end 0] - [lindex $loads 0 0]) / double($dbu)}]
        set parts [expr {max(1, int(ceil($span / $gate_span)))}]
        set count [llength $loads]
        for {set part 0} {$part < $parts} {incr part} {
            set group [lrange $loads [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
            if {$part == 0} {
                set copy $entry_gate
            } else {
                set copy [odb::dbInst_create $block [$entry_gate getMaster] "[$entry_gate getName]_part$part"]
                foreach pin {CLK GATE SCE} {
                    [$copy findITerm $pin] connect [[$entry_gate findITerm $pin] getNet]
                }
                set copy_net [odb::dbNet_create $block "[$output_net getName]_part$part"]
                $copy_net setSigType CLOCK
                [$copy findITerm GCLK] connect $copy_net
                foreach entry $group {
                    set load [lindex $entry 1]
                    $load disconnect
                    $load connect $copy_net
                }
                incr copies
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach entry $group {
                set box [[[lindex $entry 1] getInst] getBBox]
                set sum_x [expr {$sum_x + [$box xCenter]}]
                set sum_y [expr {$sum_y + [$box yCenter]}]
            }
            move_to $copy [list [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]]
            $copy setDoNotTouch 1
        }
    }
}
global_connect
puts "cts_pre: $copies copies of FIFO entry gates"

# Legalize the moved and new cells, then fix the roots
detailed_placement
foreach inst $roots {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "cts_pre: %s legal at %.1f %.1f um" [$inst getName] \
              [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Drive the scan_clk trunks to the clock muxes
# scan_clk is no clock in the functional constraints, so the tree builder
# leaves it alone. The port drives only the core mux and one buffer beside
# the pin, so that the core tree sees nearly the edge it has under
# core_clk. That buffer drives one strong buffer for each dclk mux, a few
# hundred microns away for dclk1 and about 1 mm for dclk0 and dclk2. One
# buffer is faster there than a chain of two, because a wire of 1 mm on
# met3 and met4 adds little delay. The root is a clkbuf_16 and the trunks
# are buf_16, which took 0.1 ns off the dclk0 path in shift mode against a
# clkbuf_4 root and clkbuf_16 trunks.
proc trunk_buffer {name point input_net {master_name sky130_fd_sc_hd__clkbuf_16}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    move_to $inst [list [plan_dbu [lindex $point 0]] [plan_dbu [lindex $point 1]]]
    lappend ::trunk_cells $inst
    return $output_net
}

# Move a pin of a kept cell to another net
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

proc plan_dbu {um_value} {
    return [expr {round($um_value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Remove the buffers that placement put on a net
proc sweep_buffers {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
            continue
        }
        set output_net [[$inst findITerm X] getNet]
        sweep_buffers $output_net
        foreach load [$output_net getITerms] {
            if {[$load isInputSignal]} {
                reconnect $load $net
            }
        }
        puts "cts_pre: removed [$inst getName] from [$net getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
    }
}

set ::trunk_cells {}
set scan_net [[$block findBTerm scan_clk] getNet]
sweep_buffers $scan_net
set pin_box [[$block findBTerm scan_clk] getBBox]
set core_top [[$block getCoreArea] yMax]
set pin_point [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {$core_top / double($dbu) - 6.0}]]
reconnect [[root_mux core_clk] findITerm A1] $scan_net
set trunk_net [trunk_buffer scan_trunk_root $pin_point $scan_net]
foreach domain {0 1 2} {
    set input [[root_mux dclk$domain] findITerm A1]
    reconnect $input [trunk_buffer scan_trunk_$domain $pin_point $trunk_net sky130_fd_sc_hd__buf_16]
    set mux_box [[$input getInst] getBBox]
    puts [format "cts_pre: scan_clk trunk for dclk%d, %.0f um to its mux" $domain \
              [expr {abs([$mux_box xCenter] / double($dbu) - [lindex $pin_point 0])
                     + abs([$mux_box yCenter] / double($dbu) - [lindex $pin_point 1])}]]
}
if {[llength [$scan_net getITerms]] != 2} {
    error "cts_pre: scan_clk drives [llength [$scan_net getITerms]] pins, not the core mux and the trunk buffer"
}
global_connect
detailed_placement
foreach inst $::trunk_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}

# Build the last level of the core tree
# The gate copies and the free last-level cells are one level, built under
# one load rule and kept from the tree builder, which builds only the levels
# above. Each gated register then sees one stage below the upper tree, as a
# free one does, where the builder put leaves of its own below every gate.
source [file join [file dirname [info script]] core_leaves.tcl]
global_connect
detailed_placement

# Keep the two-stage bufinv cells out of the trees
# As the root of a tree one cost 0.5 ns at the slow corner, where an
# inverter pair of the tree's own cells takes 0.3.
set_dont_use {sky130_fd_sc_hd__bufinv_*}


# Build the core tree to its last level, then keep it
# The core tree's sinks are the inputs of its last level, whose cells are
# matched by load, so this run ignores the time behind them. With that
# time counted the builder built eleven levels and 4.5 ns. The design
# clocks need it counted, or their free registers come 2 ns early, so the
# flow's own run builds them afterwards and keeps the core tree, whose
# cells and nets are dont_touch by then.
set core_net [[[root_mux core_clk] findITerm X] getNet]
clock_tree_synthesis {*}$::env(CTS_ARGS) {*}$::env(CORE_CTS_ARGS) -no_insertion_delay -clk_nets [list [$core_net getName]]
proc keep_tree {net} {
    $net setDoNotTouch 1
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst in $::core_leaf_cells
            || ![regexp {__(clk)?(buf|inv|bufbuf|invlp)_\d+$} [[$inst getMaster] getName]]} {
            continue
        }
        $inst setDoNotTouch 1
        incr count
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr count [keep_tree [$output getNet]]
            }
        }
    }
    return $count
}
puts "cts_pre: core tree built and kept, [keep_tree $core_net] cells above its last level"
