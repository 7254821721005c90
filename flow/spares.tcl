# Spare cell clusters

# Cells of one cluster, each name with its master
set ::spare_cells {
    nand2_0 sky130_fd_sc_hd__nand2_1
    nand2_1 sky130_fd_sc_hd__nand2_1
    nor2_0 sky130_fd_sc_hd__nor2_1
    nor2_1 sky130_fd_sc_hd__nor2_1
    inv_0 sky130_fd_sc_hd__inv_1
    inv_1 sky130_fd_sc_hd__inv_1
    mux2 sky130_fd_sc_hd__mux2_1
    a21oi sky130_fd_sc_hd__a21oi_1
    buf sky130_fd_sc_hd__buf_1
    sdfrtp sky130_fd_sc_hd__sdfrtp_1
    diode sky130_fd_sc_hd__diode_2
}
set ::spare_tie sky130_fd_sc_hd__conb_1

# Regions, each with the registers whose clock leaves it may share
# A cluster is named spare_REGION_CELL. The north band of a domain holds its
# tap, stop controller and FIFO write side, all clocked by the domain's
# gated clock. The core side of a FIFO is its read pointer and the
# synchronizer of the write pointer.
set ::spare_regions {
    north0 {u_tap0.* u_stop0.* u_fifo0.gen_entry* u_fifo0.wptr_q* u_fifo0.u_rptr_sync.*}
    north1 {u_tap1.* u_stop1.* u_fifo1.gen_entry* u_fifo1.wptr_q* u_fifo1.u_rptr_sync.*}
    north2 {u_tap2.* u_stop2.* u_fifo2.gen_entry* u_fifo2.wptr_q* u_fifo2.u_rptr_sync.*}
    fifo0_core {u_fifo0.rptr_q* u_fifo0.u_wptr_sync.*}
    fifo1_core {u_fifo1.rptr_q* u_fifo1.u_wptr_sync.*}
    fifo2_core {u_fifo2.rptr_q* u_fifo2.u_wptr_sync.*}
    ring0 {u_ring0.*}
    ring1 {u_ring1.*}
    ring2 {u_ring2.*}
    cmd {u_cmd.*}
    aligner {u_aligner.*}
    framer {u_framer.*}
    pass_west {u_pass.stage1_*}
    pass_east {u_pass.stage2_*}
}

# Leaf load rule of the core tree's last level, which the flow settings give
set ::spare_leaf_registers $::env(CORE_LEAF_REGISTERS)
set ::spare_leaf_load_ff $::env(CORE_LEAF_LOAD_FF)
set ::spare_leaf_wire_ff_per_um $::env(CORE_LEAF_WIRE_FF_PER_UM)

# Storage cells and macros
proc is_storage {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {__(s?e?df|s?dl|dlx)} [$master getName]]}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Estimate the load of a clock leaf with one more register at a point
set ::clock_pin_cap [dict create]
proc pin_cap_ff {master pin} {
    set key "$master/$pin"
    if {![dict exists $::clock_pin_cap $key]} {
        set lib_pin [get_lib_pins */$master/$pin]
        dict set ::clock_pin_cap $key [expr {[get_property [lindex $lib_pin 0] capacitance] * 1000.0}]
    }
    return [dict get $::clock_pin_cap $key]
}

proc leaf_load {net extra_x extra_y} {
    set pins 0.0
    set registers 0
    set box [list $extra_x $extra_y $extra_x $extra_y]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        incr registers
        set pins [expr {$pins + [pin_cap_ff [[$inst getMaster] getName] [[$iterm getMTerm] getName]]}]
        lassign [inst_center $inst] x y
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    lassign $box x0 y0 x1 y1
    set wire [expr {double($x1 - $x0 + $y1 - $y0) / $::micron}]
    return [list $registers [expr {$pins + $wire * $::spare_leaf_wire_ff_per_um}] $wire]
}

# Registers with a connected clock pin
proc spare_clocked_registers {} {
    set registers {}
    foreach inst [$::block getInsts] {
        if {[is_storage $inst] && ![[$inst getMaster] isBlock]} {
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

# Choose a clock leaf for each spare cluster
# The leaf is the one whose registers lie in the region and which can take
# one more register under the leaf rule, nearest the region's centre. A leaf
# whose registers centre in one of the keep-out boxes (x0 y0 x1 y1 in
# database units) is passed over. The choice goes to ::cluster_places,
# ::leaf_report and ::leaf_candidates.
proc spare_choose_leaves {clocked_registers {keep_out {}}} {
    set ::spare_flop_cap [pin_cap_ff sky130_fd_sc_hd__sdfrtp_1 CLK]
    set ::cluster_places [dict create]
    set ::leaf_report {}
    set ::leaf_candidates [dict create]
    foreach {region patterns} $::spare_regions {
        set leaves [dict create]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach inst $clocked_registers {
            set name [$inst getName]
            set hit 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set hit 1
                    break
                }
            }
            if {!$hit} {
                continue
            }
            set clock [$inst findITerm CLK]
            lassign [inst_center $inst] x y
            incr sum_x $x
            incr sum_y $y
            incr count
            dict incr leaves [[$clock getNet] getName]
        }
        if {$count == 0} {
            error "spares: region $region has no registers"
        }
        set centre_x [expr {$sum_x / $count}]
        set centre_y [expr {$sum_y / $count}]

        set best ""
        set best_distance 0
        dict for {leaf_name in_region} $leaves {
            set net [$::block findNet $leaf_name]
            set sinks [llength [$net getITerms]]
            incr sinks -1
            if {$in_region * 2 < $sinks} {
                continue
            }
            dict lappend ::leaf_candidates $region $leaf_name
            set sum_x 0
            set sum_y 0
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lassign [inst_center [$iterm getInst]] x y
                    incr sum_x $x
                    incr sum_y $y
                }
            }
            set leaf_x [expr {$sum_x / $sinks}]
            set leaf_y [expr {$sum_y / $sinks}]
            set kept_out 0
            foreach box $keep_out {
                lassign $box x0 y0 x1 y1
                if {$leaf_x >= $x0 && $leaf_x <= $x1 && $leaf_y >= $y0 && $leaf_y <= $y1} {
                    set kept_out 1
                }
            }
            if {$kept_out} {
                continue
            }
            lassign [leaf_load $net $leaf_x $leaf_y] registers load wire
            set load [expr {$load + $::spare_flop_cap}]
            if {$registers + 1 > $::spare_leaf_registers || $load > $::spare_leaf_load_ff} {
                continue
            }
            set distance [expr {abs($leaf_x - $centre_x) + abs($leaf_y - $centre_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf_name
                set best_distance $distance
                set best_place [list $leaf_x $leaf_y]
                set best_figures [list $registers $load]
            }
        }
        if {$best eq ""} {
            error "spares: no clock leaf in region $region has room for one more register"
        }
        set driver ""
        foreach iterm [[$::block findNet $best] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
                set driver_master [[[$iterm getInst] getMaster] getName]
            }
        }
        dict set ::cluster_places $region $best_place
        lappend ::leaf_report [list $region $best $driver $driver_master {*}$best_figures {*}$best_place]
        puts [format "spares: cluster %s beside leaf %s (%s, %d registers, %.1f fF with the spare flop)" \
            $region $best $driver [lindex $best_figures 0] [lindex $best_figures 1]]
    }
}

# Create the spare clusters
# Every input is tied low through the cluster's own tie cell, the flop's
# clock and reset pins too, so the flop is no clock sink and holds 0. A
# cluster whose leaf lies in a domain's fenced region joins that region's
# group, because no other cell may be placed inside the fence. The aim of
# each cell goes to ::new_places. The caller gives find_master, new_net and
# connect.
proc spare_create_clusters {} {
    set micron $::micron
    set spare_names {}
    dict for {region place} $::cluster_places {
        lassign $place x y
        set group "NULL"
        set leaf [lindex [lsearch -inline -index 0 $::leaf_report $region] 1]
        foreach iterm [[$::block findNet $leaf] getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getInst] getGroup] ne "NULL"} {
                set group [[$iterm getInst] getGroup]
            }
        }
        if {$group ne "NULL"} {
            set nearest ""
            foreach box [[$group getRegion] getBoundaries] {
                set inside_x [expr {min(max($x, [$box xMin] + 20 * $micron), [$box xMax] - 20 * $micron)}]
                set inside_y [expr {min(max($y, [$box yMin] + 3 * $micron), [$box yMax] - 3 * $micron)}]
                set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set snapped [list $inside_x $inside_y]
                }
            }
            lassign $snapped x y
            dict set ::cluster_places $region $snapped
        }
        puts [format "spares: cluster %s aimed at %.1f %.1f%s" $region [expr {double($x) / $micron}] \
            [expr {double($y) / $micron}] [expr {$group eq "NULL" ? "" : " in group [$group getName]"}]]
        set tie [odb::dbInst_create $::block [find_master $::spare_tie] "spare_${region}_tie"]
        if {$group ne "NULL"} {
            $group addInst $tie
        }
        lappend spare_names [$tie getName]
        dict set ::new_places [$tie getName] $place
        set low [new_net "spare_${region}_tie_lo"]
        connect [$tie findITerm LO] $low
        set offset 0
        foreach {cell master} $::spare_cells {
            set inst [odb::dbInst_create $::block [find_master $master] "spare_${region}_$cell"]
            lappend spare_names [$inst getName]
            if {$group ne "NULL"} {
                $group addInst $inst
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    connect $iterm $low
                }
            }
            incr offset
            dict set ::new_places [$inst getName] [list [expr {$x + (($offset % 4) - 2) * 3 * $micron}] \
                [expr {$y + (($offset / 4) - 1) * 3 * $micron}]]
        }
    }
    foreach name $spare_names {
        [$::block findInst $name] setDoNotTouch 1
    }
    return $spare_names
}

# Region of a register, from its name
proc region_of {name} {
    foreach {region patterns} $::spare_regions {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $region
            }
        }
    }
    return ""
}

# Clock leaves of every region, into ::all_leaves
proc spare_all_leaves {clocked_registers} {
    set ::all_leaves [dict create]
    foreach inst $clocked_registers {
        set net [[$inst findITerm CLK] getNet]
        set region [region_of [$inst getName]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {__(clkbuf|clkinv|inv|buf|bufbuf|clkdlybuf|sdlclkp|dlclkp)}\
                    [[[$iterm getInst] getMaster] getName]]} {
                dict lappend ::all_leaves $region [$net getName]
            }
        }
    }
}

# A spare flop is seated only where a leaf of its region has room for it
proc seat_has_leaf {name x y} {
    if {![regexp {^spare_(.*)_sdfrtp$} $name -> region]} {
        return 1
    }
    foreach candidate [concat [dict get $::leaf_candidates $region] [dict get $::all_leaves $region]] {
        lassign [leaf_load [$::block findNet $candidate] $x $y] registers load wire
        if {$registers + 1 <= $::spare_leaf_registers && $load + $::spare_flop_cap <= $::spare_leaf_load_ff} {
            return 1
        }
    }
    return 0
}
