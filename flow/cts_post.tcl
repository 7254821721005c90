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
# The new leaf copies the nearest leaf cell that clocks registers of the
# macro's own slice and shares its input, so the macro is clocked with
# those registers and no register leaf carries a long wire to the macro.
# A leaf qualifies only through an ungated register of the slice, because
# a clock gate's CLK pin sits on a net ahead of its gated leaves and would
# clock the macro early.
proc slice_registers {net prefix} {
    set names {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [$master findMTerm Q] ne "NULL"
            && [string first $prefix [$load getName]] == 0} {
            lappend names [$load getName]
        }
    }
    return $names
}

set dbu [$block getDbUnitsPerMicron]
set core_root [[[$block findInst u_core_clk_mux.u_cell] findITerm X] getNet]
dict for {name net_name} $::sram_clock_nets {
    set inst [$block findInst $name]
    set root [expr {[string match core_region_* $net_name] ? $core_root : [$block findNet $net_name]}]
    set pin_box [[$inst findITerm clk0] getBBox]
    set prefix [string range $name 0 [string last . $name]]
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
        if {$driver eq "" || [llength [slice_registers $net $prefix]] == 0} {
            continue
        }
        set box [$driver getBBox]
        set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
            set best_net $net
        }
    }
    if {$best eq ""} {
        error "cts_post: no leaf of $net_name clocks an ungated register of ${prefix}*, for $name"
    }
    set loads {}
    foreach iterm [$best_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    puts "cts_post: $name takes the leaf of [$best getName], which drives [llength $loads] pins: [join $loads {, }]"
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

    # Strengthen the driver that the new leaf shares
    # The copy hangs up to 350 um of wire on that driver's net. Behind an
    # inv_2 this made the registers of the copied leaf the latest of the
    # core tree, 0.27 ns after the mean at ss once routed.
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]
            && [regexp {^(sky130_fd_sc_hd__(clk)?(inv|buf))_(\d+)$} [[[$iterm getInst] getMaster] getName] -> kind - - size]
            && $size < 8} {
            [$iterm getInst] swapMaster [[ord::get_db] findMaster ${kind}_8]
            puts "cts_post: [[$iterm getInst] getName], which drives the copied leaf, set to ${kind}_8"
        }
    }
}

# Take the region buffers out of the built tree
# They give the tree builder its twelve subtrees, and once the tree is built
# each of them only repeats the leaf of the upper tree that drives it. Their
# loads move to the net that feeds them, which takes one stage, about 0.2 ns
# at ss, off every core register. The SRAM leaves above found their trees
# by the names of the region nets, so this comes after them.
set strengthened 0
foreach name $::region_buffers {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    $inst setDoNotTouch 0

    # Give the region's subtree a driver of the region buffer's strength
    # The upper tree's last cell was sized for one buffer input beside it.
    # On the netlist of the fixed RTL a clkbuf_2 there then drove the roots
    # of its region's subtree, took 0.72 ns at ss and set core_clk's
    # insertion at 4.2 ns.
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]
            && [regexp {^sky130_fd_sc_hd__(clk)?(inv|buf|bufbuf|invlp)_(\d+)$} [[[$iterm getInst] getMaster] getName] -> - kind size]
            && ($size < 16 || $kind in {bufbuf invlp})} {
            set strong [expr {[string match *inv* $kind] ? "sky130_fd_sc_hd__clkinv_16" : "sky130_fd_sc_hd__clkbuf_16"}]
            [$iterm getInst] swapMaster [[ord::get_db] findMaster $strong]
            incr strengthened
        }
    }
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input_net
            $load setDoNotTouch $kept
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}
puts "cts_post: [llength $::region_buffers] region buffers taken out of the core tree, $strengthened of their drivers set to size 16"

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
        $inst swapMaster [[ord::get_db] findMaster ${kind}_8]
        incr upsized
    }
}
puts "cts_post: $upsized cells of size 6 or less in the core tree above its leaves set to size 8"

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
        $inst swapMaster [[ord::get_db] findMaster ${kind}_8]
        incr upsized
    } elseif {[regexp {_[12]$} [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster ${kind}_4]
        incr upsized
    }
}
puts "cts_post: $upsized leaves of size 4 or less set to size 8, or of size 1 or 2 to size 4"
global_connect
detailed_placement

# Time against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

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
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
