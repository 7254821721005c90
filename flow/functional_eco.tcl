# Functional ECO: patch, spares and legalization

define_corners slow fast
foreach lib $::env(ECO_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(ECO_CONE)
source $::env(ECO_SPARES)
set out_dir $::env(ECO_OUT)

set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
}
set changed_nets [dict create]
set added_cells {}
set removed_cells {}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "functional_eco: no master $name"
    }
    return $master
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "functional_eco: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    dict set ::changed_nets $name 1
    return $net
}

proc connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed_nets [$net getName] 1
}

proc new_name {name} {
    if {[string index $name 0] eq "_"} {
        return "eco14$name"
    }
    return $name
}

proc drive_family {master} {
    regsub {_[0-9]+$} $master "" family
    return $family
}

# Map the leaves of the cone onto the nets of the layout
set net_map [dict create]
dict for {cone_net driver} $cone_leaves {
    lassign $driver name pin
    if {$name eq "port"} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} {
            error "functional_eco: no port $pin"
        }
        dict set net_map $cone_net [$bterm getNet]
        continue
    }
    set iterm [$block findITerm "$name/$pin"]
    if {$iterm eq "NULL"} {
        error "functional_eco: leaf $name/$pin of $cone_net is not in the layout"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "eco14_[string map {/ _} $name]_$pin"]
        $iterm connect $net
    }
    dict set net_map $cone_net $net
}
puts "functional_eco: [dict size $net_map] leaf nets of the cone found in the layout"

# Build the cone in input order
# A cone cell whose master family and inputs equal those of a cell in the
# layout reuses that cell's output, so that logic which the patch leaves
# unchanged, such as the address decode, is not built twice.
set pending $cone_cells
set reused 0
while {[llength $pending]} {
    set waiting {}
    foreach cell $pending {
        lassign $cell name master pins
        set inputs {}
        set outputs {}
        set ready 1
        foreach {pin cone_net} $pins {
            set mterm [[find_master $master] findMTerm $pin]
            if {[$mterm getIoType] eq "OUTPUT"} {
                lappend outputs $pin $cone_net
            } elseif {[dict exists $net_map $cone_net]} {
                lappend inputs $pin [dict get $net_map $cone_net]
            } else {
                set ready 0
            }
        }
        if {!$ready} {
            lappend waiting $cell
            continue
        }

        set match ""
        if {[llength $inputs]} {
            set first_net [lindex $inputs 1]
            foreach load [$first_net getITerms] {
                set other [$load getInst]
                if {[drive_family [[$other getMaster] getName]] ne [drive_family $master]} {
                    continue
                }
                set same 1
                foreach {pin net} $inputs {
                    set other_iterm [$other findITerm $pin]
                    if {$other_iterm eq "NULL" || [$other_iterm getNet] ne $net} {
                        set same 0
                    }
                }
                foreach {pin cone_net} $outputs {
                    set other_output [$other findITerm $pin]
                    if {$other_output eq "NULL" || [$other_output getNet] eq "NULL"} {
                        set same 0
                    }
                }
                if {$same} {
                    set match $other
                    break
                }
            }
        }
        if {$match ne ""} {
            foreach {pin cone_net} $outputs {
                dict set net_map $cone_net [[$match findITerm $pin] getNet]
            }
            incr reused
            continue
        }

        set inst [odb::dbInst_create $block [find_master $master] [new_name $name]]
        lappend added_cells [$inst getName]
        foreach {pin net} $inputs {
            connect [$inst findITerm $pin] $net
        }
        foreach {pin cone_net} $outputs {
            set net [new_net [new_name $cone_net]]
            connect [$inst findITerm $pin] $net
            dict set net_map $cone_net $net
        }
    }
    if {[llength $waiting] == [llength $pending]} {
        foreach cell $waiting {
            puts "functional_eco: waiting [lrange $cell 0 2]"
        }
        error "functional_eco: [llength $waiting] cone cells have inputs that nothing drives"
    }
    set pending $waiting
}
puts "functional_eco: [llength $added_cells] cone cells added, $reused taken from the layout"

# Connect the changed register inputs
set old_drivers {}
foreach endpoint $cone_endpoints {
    lassign $endpoint name pin cone_net
    set iterm [$block findITerm "$name/$pin"]
    if {$iterm eq "NULL"} {
        error "functional_eco: endpoint $name/$pin is not in the layout"
    }
    set old [$iterm getNet]
    connect $iterm [dict get $net_map $cone_net]
    if {$old ne "NULL"} {
        lappend old_drivers $old
    }
}

# Remove the gates that drive nothing any more
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set candidates $old_drivers
while {[llength $candidates]} {
    set net [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[net_loads $net] > 0} {
        continue
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        if {[is_storage $inst] || ![dict exists $start_insts [$inst getName]]} {
            continue
        }
        set live 0
        foreach iterm [$inst getITerms] {
            set output_net [$iterm getNet]
            if {[$iterm isOutputSignal] && $output_net ne "NULL" && [net_loads $output_net] > 0} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
                continue
            }
            dict set changed_nets [$pin_net getName] 1
            $iterm disconnect
            if {[$iterm isInputSignal]} {
                lappend candidates $pin_net
            }
        }
        lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset changed_nets [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "functional_eco: [llength $removed_cells] cells removed"

# Keep the revision ties as they are
foreach inst [$block getInsts] {
    if {[string match *u_revision.* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Place each cone cell at the mean of the pins that it connects
# The new cells start at the endpoints and settle in a few rounds over the
# places of the cells that they connect.
set new_places [dict create]
set endpoint_x 0
set endpoint_y 0
foreach endpoint $cone_endpoints {
    lassign [inst_center [$block findInst [lindex $endpoint 0]]] x y
    incr endpoint_x $x
    incr endpoint_y $y
}
set endpoint_x [expr {$endpoint_x / [llength $cone_endpoints]}]
set endpoint_y [expr {$endpoint_y / [llength $cone_endpoints]}]
foreach name $added_cells {
    dict set new_places $name [list $endpoint_x $endpoint_y]
}
for {set round 0} {$round < 6} {incr round} {
    foreach name $added_cells {
        set inst [$block findInst $name]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_name eq $name} {
                    continue
                }
                if {[dict exists $new_places $other_name]} {
                    lassign [dict get $new_places $other_name] x y
                } else {
                    lassign [inst_center $other_inst] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set new_places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# Choose a clock leaf for each spare cluster, and create the clusters
set clocked_registers [spare_clocked_registers]
spare_choose_leaves $clocked_registers
set spare_names [spare_create_clusters]
set added_cells [concat $added_cells $spare_names]
puts "functional_eco: [llength $spare_names] spare cells in [dict size $cluster_places] clusters"

# Connect the supplies of the new cells
global_connect

# Clock leaves of every region, for the spare flops
spare_all_leaves $clocked_registers

# Collect the free sites of the core
# A free site holds fill, outside a fence unless the cell belongs to it.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set fences {}
foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
        lappend fences [list [$group getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc fence_at {x y} {
    foreach fence $::fences {
        lassign $fence name x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return ""
}

set fill_by_row [dict create]
foreach inst [$block getInsts] {
    if {[string match *__fill_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set runs_by_row [dict create]
dict for {row fills} $fill_by_row {
    set runs {}
    set start ""
    foreach fill [lsort -integer -index 0 $fills] {
        lassign $fill x0 x1 inst
        if {$start ne "" && $x0 == $end} {
            set end $x1
            lappend members $inst
            continue
        }
        if {$start ne ""} {
            lappend runs [list $start $end $members [fence_at $start $row]]
        }
        set start $x0
        set end $x1
        set members [list $inst]
    }
    lappend runs [list $start $end $members [fence_at $start $row]]
    dict set runs_by_row $row $runs
}
unset fill_by_row

# Collect where other nets run over the rows
# The router runs met1 over fill. A new cell under such a wire has pins
# that the wire shuts in, so a signal net whose met1 runs over a seat is
# routed again with the changed nets. A clock net is never routed again, so
# no cell is seated under its wires.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}
set spans_by_row [dict create]
set crossing_by_row [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed_nets [$net getName]]} {
        continue
    }
    set is_clock [dict exists $clock_nets [$net getName]]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[[$via getBottomLayer] getName] ni {li1 met1}} {
                continue
            }
        } elseif {[[$shape getTechLayer] getName] ne "met1"} {
            continue
        }
        set y0 [$shape yMin]
        set y1 [$shape yMax]
        set first [expr {$row_origin + (($y0 - $row_origin) / $row_height) * $row_height}]
        for {set row $first} {$row < $y1} {incr row $row_height} {
            if {$is_clock} {
                dict lappend spans_by_row $row [list [$shape xMin] [$shape xMax]]
            } else {
                dict lappend crossing_by_row $row [list [$shape xMin] [$shape xMax] $net]
            }
        }
    }
}
set blocked_by_row [dict create]
dict for {row spans} $spans_by_row {
    set starts {}
    set ends {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $ends] && $x0 <= [lindex $ends end]} {
            lset ends end [expr {max([lindex $ends end], $x1)}]
        } else {
            lappend starts $x0
            lappend ends $x1
        }
    }
    dict set blocked_by_row $row [list $starts $ends]
}
unset spans_by_row
set crossing_index [dict create]
dict for {row spans} $crossing_by_row {
    set sorted [lsort -integer -index 0 $spans]
    set starts {}
    set longest 0
    foreach span $sorted {
        lappend starts [lindex $span 0]
        set longest [expr {max($longest, [lindex $span 1] - [lindex $span 0])}]
    }
    dict set crossing_index $row [list $starts $sorted $longest]
}

# Count the signal nets whose met1 runs over a span of a row
proc crossing_nets {row x0 x1} {
    if {![dict exists $::crossing_index $row]} {
        return {}
    }
    lassign [dict get $::crossing_index $row] starts spans longest
    set nets [dict create]
    set index [lsearch -integer -sorted -bisect $starts [expr {$x1 - 1}]]
    for {} {$index >= 0} {incr index -1} {
        lassign [lindex $spans $index] b0 b1 net
        if {$b0 < $x0 - $longest} {
            break
        }
        if {$b1 > $x0} {
            dict set nets $net 1
        }
    }
    return [dict keys $nets]
}
puts "functional_eco: [dict size $runs_by_row] rows with free sites, [dict size $blocked_by_row] with clock wires over them"

# Seat cells on the free sites nearest their aims
# A tie cell keeps one site free on each side, because a tie cell that
# abuts some cells breaks the implant rule. No gap of one site is left,
# which the library does not allow.
# A seat under another net's met1 counts as this much further away.
set seats [dict create]
set crossing_cost [expr {20 * $micron}]
proc site_is_clear {row run_x0 run_x1 x0 x1} {
    if {[dict exists $::blocked_by_row $row]} {
        lassign [dict get $::blocked_by_row $row] starts ends
        set index [lsearch -integer -sorted -bisect $starts [expr {$x1 - 1}]]
        if {$index >= 0 && [lindex $ends $index] > $x0} {
            return 0
        }
    }
    set left $run_x0
    set right $run_x1
    dict for {name seat} $::seats {
        lassign $seat seat_row b0 b1
        if {$seat_row != $row} {
            continue
        }
        if {$b1 > $x0 && $b0 < $x1} {
            return 0
        }
        if {$b1 <= $x0 && $b1 > $left} {
            set left $b1
        }
        if {$b0 >= $x1 && $b0 < $right} {
            set right $b0
        }
    }
    foreach gap [list [expr {$x0 - $left}] [expr {$right - $x1}]] {
        if {$gap > 0 && $gap < 2 * $::site_width} {
            return 0
        }
    }
    return 1
}

proc seat_cell {name aim_x aim_y} {
    set inst [$::block findInst $name]
    set width [[$inst getMaster] getWidth]
    set margin [expr {[string match *conb* [[$inst getMaster] getName]] ? $::site_width : 0}]
    set group [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
    dict unset ::seats $name
    set best ""
    set best_distance 0
    set centre [expr {int(round(double($aim_y - $::row_origin) / $::row_height))}]
    for {set step 0} {$step < 800} {incr step} {
        foreach index [list [expr {$centre + $step}] [expr {$centre - $step}]] {
            set row [expr {$::row_origin + $index * $::row_height}]
            set distance_y [expr {abs($row + $::row_height / 2 - $aim_y)}]
            if {![dict exists $::runs_by_row $row]} {
                continue
            }
            foreach run [dict get $::runs_by_row $row] {
                lassign $run run_x0 run_x1 members fence
                if {$fence ne $group} {
                    continue
                }
                set low [expr {$run_x0 + $margin}]
                set high [expr {$run_x1 - $margin - $width}]
                if {$high < $low} {
                    continue
                }
                set near [expr {min(max($aim_x - $width / 2, $low), $high)}]
                if {$best ne "" && abs($near + $width / 2 - $aim_x) + $distance_y >= $best_distance} {
                    continue
                }
                set want [expr {$run_x0 + (($near - $run_x0) / $::site_width) * $::site_width}]
                for {set shift 0} {$shift * $::site_width <= $high - $low} {incr shift} {
                    foreach x [list [expr {$want + $shift * $::site_width}] [expr {$want - $shift * $::site_width}]] {
                        if {$x < $low || $x > $high} {
                            continue
                        }
                        set distance [expr {abs($x + $width / 2 - $aim_x) + $distance_y}]
                        if {$best ne "" && $distance >= $best_distance} {
                            continue
                        }
                        if {[site_is_clear $row $run_x0 $run_x1 [expr {$x - $margin}] [expr {$x + $width + $margin}]]
                            && [seat_has_leaf $name [expr {$x + $width / 2}] [expr {$row + $::row_height / 2}]]} {
                            set crossing [llength [crossing_nets $row [expr {$x - $::site_width}] \
                                [expr {$x + $width + $::site_width}]]]
                            set distance [expr {$distance + $crossing * $::crossing_cost}]
                            if {$best eq "" || $distance < $best_distance} {
                                set best [list $x $row]
                                set best_distance $distance
                            }
                        }
                    }
                    if {$best ne "" && $shift * $::site_width + $distance_y > $best_distance} {
                        break
                    }
                }
            }
        }
        if {$best ne "" && $step * $::row_height > $best_distance} {
            break
        }
    }
    if {$best eq ""} {
        error "functional_eco: no free sites clear of other nets for $name"
    }
    lassign $best x row
    dict set ::seats $name [list $row [expr {$x - $margin}] [expr {$x + $width + $margin}]]
    $inst setOrient [dict get $::row_orient $row]
    $inst setLocation $x $row
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    return [expr {double(abs(([$box xMin] + [$box xMax]) / 2 - $aim_x) + abs(([$box yMin] + [$box yMax]) / 2 - $aim_y))
        / $::micron}]
}

# Place of the gate that a revision tie drives
proc tie_load_place {tie} {
    foreach output {HI LO} {
        set net [[$tie findITerm $output] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $tie} {
                return [inst_center [$iterm getInst]]
            }
        }
    }
    error "functional_eco: revision tie [$tie getName] drives nothing"
}

# Seat the cells from the widest, and each revision tie last, beside the
# gate of the read multiplexer that it drives
proc seat_cells {names} {
    set ties {}
    set others {}
    foreach name $names {
        set inst [$::block findInst $name]
        if {[string match *u_revision.* $name]} {
            lappend ties [list $name 0]
        } else {
            lappend others [list $name [[$inst getMaster] getWidth]]
        }
    }
    set largest 0.0
    foreach entry [concat [lsort -integer -decreasing -index 1 $others] $ties] {
        set name [lindex $entry 0]
        lassign [dict get $::new_places $name] x y
        if {[string match *u_revision.* $name]} {
            lassign [tie_load_place [$::block findInst $name]] x y
            dict set ::new_places $name [list $x $y]
        }
        set move [seat_cell $name $x $y]
        set largest [expr {max($largest, $move)}]
        if {$move > 40.0} {
            puts [format "functional_eco: %s seated %.1f um from its aim" $name $move]
        }
    }
    return $largest
}

# Seat the new cells and repair their nets, in rounds
# Every start cell and every net that the patch leaves alone is held, so the
# repair sizes the new cells and buffers only the changed nets. The new
# cells sit between registers that lie far apart, and the cone from
# synthesis has no buffers. Each round seats the cells that the repair
# added or resized, and estimates the wires from the seats.
source $::env(PLATFORM_DIR)/setRC.tcl
set_max_transition 0.60 [current_design]
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $changed_nets [$net getName]] || [string match spare_* [$net getName]])
        && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}

set to_seat $added_cells
set widths [dict create]
for {set round 1} {$round <= 4 && [llength $to_seat]} {incr round} {
    set largest [seat_cells $to_seat]
    puts [format "functional_eco: round %d seated %d cells, largest move %.1f um from their aims" \
        $round [llength $to_seat] $largest]
    foreach name $added_cells {
        dict set widths $name [[[$block findInst $name] getMaster] getWidth]
    }
    estimate_parasitics -placement
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.70
    repair_timing -hold -hold_margin 0.10
    set to_seat {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_insts $name] || [string match *__fill_* [[$inst getMaster] getName]]} {
            continue
        }
        if {![dict exists $widths $name]} {
            lappend added_cells $name
            lappend to_seat $name
            dict set new_places $name [inst_center $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set changed_nets [$net getName] 1
                }
            }
        } elseif {[dict get $widths $name] != [[$inst getMaster] getWidth]} {
            lappend to_seat $name
            dict set new_places $name [inst_center $inst]
        }
    }
}
if {[llength $to_seat]} {
    error "functional_eco: the repair still changes [llength $to_seat] cells after four rounds"
}
foreach object $held {
    $object setDoNotTouch 0
}
puts "functional_eco: [llength $added_cells] new cells after the repair"

# Take out the fill under the new cells
set removed_fill 0
set destroyed [dict create]
dict for {name seat} $seats {
    lassign $seat row x0 x1
    foreach run [dict get $runs_by_row $row] {
        if {[lindex $run 1] <= $x0 || [lindex $run 0] >= $x1} {
            continue
        }
        foreach fill [lindex $run 2] {
            if {[dict exists $destroyed $fill]} {
                continue
            }
            set box [$fill getBBox]
            if {[$box xMax] > $x0 && [$box xMin] < $x1} {
                dict set destroyed $fill 1
                odb::dbInst_destroy $fill
                incr removed_fill
            }
        }
    }
}

# Route again the signal nets whose met1 runs over a seat
set released [dict create]
dict for {name seat} $seats {
    lassign $seat row x0 x1
    foreach net [crossing_nets $row [expr {$x0 - $site_width}] [expr {$x1 + $site_width}]] {
        if {![dict exists $changed_nets [$net getName]]} {
            dict set released [$net getName] 1
        }
    }
}
foreach name [dict keys $released] {
    dict set changed_nets $name 1
}
puts "functional_eco: [dict size $released] signal nets with met1 over a seat are routed again"

# Check the seats with every start cell locked
# The seats above are the legalization. The placer's own legalizer also
# trades places between new cells of one size to shorten their wires, which
# would put some of them back under held wires, so only its check runs here.
set statuses [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $new_places $name]} {
        dict set statuses $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -masters $spare_tie -left 1 -right 1
check_placement -verbose
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}

# Fill the gaps that the removed fill leaves
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "functional_eco: $removed_fill fill cells taken out under the new cells, the gaps filled anew"

# Take the wires off every changed net
set routed_changes 0
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset changed_nets $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr routed_changes
    }
}
puts "functional_eco: [dict size $changed_nets] nets changed, $routed_changes of them lose their wires"

# Write the edited layout and its records
write_db $out_dir/edited.odb
write_def $out_dir/edited.def
set file [open $out_dir/changed_nets.txt w]
puts $file [join [lsort [dict keys $changed_nets]] "\n"]
close $file
set file [open $out_dir/cells.txt w]
foreach name [lsort $added_cells] {
    puts $file "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach cell [lsort -index 0 $removed_cells] {
    puts $file "removed [lindex $cell 0] [lindex $cell 1]"
}
close $file
# Record each cluster with its leaf, the leaf's load with the spare flop
# at its seat, and the cluster's place
set file [open $out_dir/spare_leaves.txt w]
puts $file [join {cluster leaf_net leaf_cell leaf_master registers load_ff flop_x_um flop_y_um
    flop_to_leaf_um x0_um y0_um x1_um y1_um} "\t"]
# The leaf is chosen again for the flop's seat: the nearest leaf of the
# region that still has room for it there, or else the nearest leaf of
# any region that has.
foreach leaf $leaf_report {
    set region [lindex $leaf 0]
    set flop [$block findInst "spare_${region}_sdfrtp"]
    lassign [inst_center $flop] flop_x flop_y
    set net_name ""
    set own [dict get $leaf_candidates $region]
    foreach candidate [concat $own [lsort -unique [dict get $all_leaves $region]]] {
        if {$net_name ne "" && [lsearch -exact $own $candidate] < 0 && [lsearch -exact $own $net_name] >= 0} {
            break
        }
        set net [$block findNet $candidate]
        lassign [leaf_load $net $flop_x $flop_y] registers load wire
        set load [expr {$load + $spare_flop_cap}]
        if {$registers + 1 > $spare_leaf_registers || $load > $spare_leaf_load_ff} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf_driver [$iterm getInst]
            }
        }
        lassign [inst_center $leaf_driver] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$net_name eq "" || $distance < $best_distance} {
            set net_name $candidate
            set driver [$leaf_driver getName]
            set driver_master [[$leaf_driver getMaster] getName]
            set best_distance $distance
            set best_figures [list $registers $load]
        }
    }
    if {$net_name eq ""} {
        error "functional_eco: no leaf of $region has room for its spare flop at the flop's seat"
    }
    lassign $best_figures registers load
    lassign [inst_center [$block findInst $driver]] driver_x driver_y
    set x0 $flop_x
    set y0 $flop_y
    set x1 $flop_x
    set y1 $flop_y
    foreach inst [$block getInsts] {
        if {[string match "spare_${region}_*" [$inst getName]]} {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    puts $file [join [list $region $net_name $driver $driver_master $registers [format %.1f $load] \
        [format %.1f [expr {double($flop_x) / $micron}]] [format %.1f [expr {double($flop_y) / $micron}]] \
        [format %.1f [expr {double(abs($flop_x - $driver_x) + abs($flop_y - $driver_y)) / $micron}]] \
        [format %.1f [expr {double($x0) / $micron}]] [format %.1f [expr {double($y0) / $micron}]] \
        [format %.1f [expr {double($x1) / $micron}]] [format %.1f [expr {double($y1) / $micron}]]] "\t"]
}
close $file
puts "functional_eco: [llength $added_cells] cells added, [llength $removed_cells] removed, records in $out_dir"
