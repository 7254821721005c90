# Clock tree completion and repair

set block [ord::get_db_block]

# Join each forwarded clock port's buffer to its root gate
dict for {name net_name} $::port_drivers {
    set driver [$block findInst $name]
    $driver setDoNotTouch 0
    [$driver findITerm A] connect [$block findNet $net_name]
    $driver setDoNotTouch 1
    puts "cts_post: $name joined to $net_name"
}

# Swap the cell of a kept instance
proc swap_kept {inst master_name} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    $inst setDoNotTouch $kept
}

# Strengthen weak cells of the core tree above its leaves
# Cells of size 6 or less that the builder left between the clock mux and
# the leaves drive long wires, and one inv_4 there took 0.44 ns at ss on
# the latest core path. They take the size 8 of their kind, as weak leaves
# do below.
proc upper_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^sky130_fd_sc_hd__(clk)?(inv|buf|bufbuf|invlp)_\d+$} [[$inst getMaster] getName]]} {
            continue
        }
        set out_net ""
        foreach out_iterm [$inst getITerms] {
            if {[$out_iterm isOutputSignal] && [$out_iterm getNet] ne "NULL"} {
                set out_net [$out_iterm getNet]
            }
        }
        if {$out_net eq ""} {
            continue
        }
        set drives_tree 0
        foreach load [$out_net getITerms] {
            if {[$load isInputSignal]
                && [regexp {^sky130_fd_sc_hd__(clk)?(inv|buf|bufbuf|invlp)_\d+$} [[[$load getInst] getMaster] getName]]} {
                set drives_tree 1
            }
        }
        if {$drives_tree} {
            lappend cells $inst {*}[upper_cells $out_net]
        }
    }
    return $cells
}
set upsized 0
foreach inst [upper_cells [[[$block findInst u_core_clk_mux.u_cell] findITerm X] getNet]] {
    if {[regexp {^(sky130_fd_sc_hd__(clk)?(inv|buf))_[1246]$} [[$inst getMaster] getName] -> kind]} {
        swap_kept $inst ${kind}_8
        incr upsized
    }
}
puts "cts_post: $upsized cells of size 6 or less in the core tree above its leaves set to size 8"

# Strengthen the core clock mux
# The mux2_4 took 0.415 ns at ss into the first tree cell, and scan_clk
# reached the core registers 27 ps past the 3.2 ns aim through it. A mux2_8
# on the same wires gave 0.08 ns less on both clocks, and the tree below it
# is unchanged.
swap_kept [$block findInst u_core_clk_mux.u_cell] sky130_fd_sc_hd__mux2_8
puts "cts_post: core clock mux set to mux2_8"

# Strengthen the design clock muxes
# scan_clk reaches the FIFO registers of domain 0 through its mux 0.85 ns
# after the pin, and its mux2_4 took 0.49 ns there, so scan_clk missed the
# 3.2 ns aim through that mux. The three take the mux2_8 as the core mux did.
foreach domain {0 1 2} {
    swap_kept [$block findInst u_stop$domain.u_clk_mux.u_cell] sky130_fd_sc_hd__mux2_8
}
puts "cts_post: design clock muxes set to mux2_8"

# Strengthen weak leaves
# The trees aim at 0.25 ns at the registers at ss. Leaves of size 4 or less
# that drive more than four registers came out over the 150 ps that sign-off
# allows at tt once routed, so they take the size 8 of their kind. A
# clkbuf_1 leaf with three registers reached 160 ps, so leaves of size 1
# and 2 take size 4 whatever their load.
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
        swap_kept $inst ${kind}_8
        incr upsized
    } elseif {[regexp {_[12]$} [[$inst getMaster] getName]]} {
        swap_kept $inst ${kind}_4
        incr upsized
    }
}
puts "cts_post: $upsized leaves of size 4 or less set to size 8, or of size 1 or 2 to size 4"

# Split crowded leaves, where the settings ask for it
# The builder fills a cluster up to 64 sinks within its diameter, and a
# clkbuf_16 leaf of 34 registers over 363 um of wire reached 154 ps at tt
# once routed. A leaf that drives only registers, more than
# CTS_LEAF_MAX_SINKS of them, gives its eastern half to a copy of itself
# beside them, fed from the same net.
if {[info exists ::env(CTS_LEAF_MAX_SINKS)] && $::env(CTS_LEAF_MAX_SINKS) ne ""} {
    set split 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]
            || ![regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} {
            continue
        }
        set input [$inst findITerm A]
        set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
        set net [$output getNet]
        set sinks {}
        set registers_only 1
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
                if {![regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]]} {
                    set registers_only 0
                }
            }
        }
        if {!$registers_only || [llength $sinks] <= $::env(CTS_LEAF_MAX_SINKS)} {
            continue
        }
        set feed [$input getNet]
        set feed_kept [$feed isDoNotTouch]
        set net_kept [$net isDoNotTouch]
        $feed setDoNotTouch 0
        $net setDoNotTouch 0
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
        set copy_net [odb::dbNet_create $block "[$net getName]_split"]
        $copy_net setSigType [$net getSigType]
        [$copy findITerm A] connect $feed
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        set moved [lrange [lsort -integer -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
        set sum_x 0
        set sum_y 0
        foreach entry $moved {
            set iterm [lindex $entry 1]
            set register [$iterm getInst]
            lassign [$register getLocation] x y
            incr sum_x $x
            incr sum_y $y
            set register_kept [$register isDoNotTouch]
            $register setDoNotTouch 0
            $iterm disconnect
            $iterm connect $copy_net
            $register setDoNotTouch $register_kept
        }
        $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
        $copy setPlacementStatus PLACED
        $copy setDoNotTouch [$inst isDoNotTouch]
        $feed setDoNotTouch $feed_kept
        $net setDoNotTouch $net_kept
        $copy_net setDoNotTouch $net_kept
        puts "cts_post: leaf [$inst getName] of [llength $sinks] sinks split, [llength $moved] to [$copy getName]"
        incr split
    }
    puts "cts_post: $split leaves split"
}
global_connect
detailed_placement

# Time against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

# Give area back on paths with slack, where the settings ask for it
# Cells on paths with more setup slack than the margin are sized down, and
# hold is repaired again after them.
if {[info exists ::env(CTS_RECOVER_PERCENT)] && $::env(CTS_RECOVER_PERCENT) ne ""} {
    repair_timing -recover_power $::env(CTS_RECOVER_PERCENT) -setup_margin $::env(CTS_RECOVER_SETUP_MARGIN) \
        -match_cell_footprint -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# Buffer every input port again where the repair left logic on its net
# The repair may take a port's input buffer out and hang a gate on the port
# itself (host_cmd_valid once drove a nand2 so). Each such gate gets its own
# buffer beside the pin, as the flow gives every port.
set mended 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set bare {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && ![$load isDoNotTouch]
            && ![regexp {__((clk)?(buf|inv|bufbuf)|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|diode)_\d+$} [[$load getMaster] getName]]} {
            lappend bare $iterm
        }
    }
    if {[llength $bare]} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] port_mend_$mended]
        set buffered [odb::dbNet_create $block port_mend_${mended}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        foreach iterm $bare {
            $iterm disconnect
            $iterm connect $buffered
        }
        set pin_box [$bterm getBBox]
        $buffer setPlacementStatus PLACED
        $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
        puts "cts_post: [$bterm getName] drove [llength $bare] gates, now behind port_mend_$mended"
        incr mended
    }
}
puts "cts_post: $mended input ports buffered again"

# Free the kept cells that a widened clock mux overlaps
# Each mux was legalized beside its root gate and port buffer at the width
# of a mux2_4, and then fixed. Where its mux2_8 now overlaps a neighbour,
# the mux and every kept or fixed root cell under it are legalized again
# with the rest, and then kept and fixed as before.
proc overlaps {inst} {
    set box [$inst getBBox]
    set found {}
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            lappend found $other
        }
    }
    return $found
}
set freed {}
foreach name {u_core_clk_mux.u_cell u_stop0.u_clk_mux.u_cell u_stop1.u_clk_mux.u_cell u_stop2.u_clk_mux.u_cell} {
    set mux [$block findInst $name]
    set neighbours [overlaps $mux]
    if {![llength $neighbours]} {
        continue
    }
    foreach inst [concat $mux $neighbours] {
        set status [$inst getPlacementStatus]
        if {$status in {FIXED COVER LOCKED} || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            continue
        }
        if {[$inst isDoNotTouch] || $status eq "FIRM"} {
            lappend freed [list $inst [$inst isDoNotTouch] $status]
            $inst setDoNotTouch 0
            $inst setPlacementStatus PLACED
        }
    }
    puts "cts_post: $name overlaps [llength $neighbours] cells, legalized again"
}
detailed_placement
foreach entry $freed {
    lassign $entry inst kept status
    $inst setPlacementStatus $status
    $inst setDoNotTouch $kept
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
