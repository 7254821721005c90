# Floorplan plan

# Bands and channels, in microns
set ::plan_north_band 170
set ::plan_tie_channel 30
set ::plan_south_band 150
set ::plan_bus_channel_min 300
set ::plan_halo 30
set ::plan_strip_min 300
set ::plan_min_row 14
set ::plan_sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set ::plan_slice0_room 40
set ::plan_region_margin 20

# Port-0 edges of the macros on the 6.9 um gcell grid
# The macro's met1 and met2 obstruction stands 0.62 um inside its outline.
# An edge 0.8 um outside a grid line leaves 0.18 um of it in the gcell in
# front of the pins, so that gcell keeps its tracks.
set ::plan_top_grid 6.9
set ::plan_top_offset 0.8

# Domains whose row C macro faces its data pins north, into the tie channel
# and the bus channel, in place of the south band (release 2.1's layout
# revisions; empty in the released layouts before them)
set ::plan_row_c_north [expr {[info exists ::env(PLAN_ROW_C_NORTH)] ? $::env(PLAN_ROW_C_NORTH) : {}}]

# Row C macros moved south into the south band, as pairs of a domain and
# its move in gcell rows (release 2.2's layout revisions; empty in the
# layouts before them)
# The bus channel above such a macro gains the rows that the south band
# loses, and the macro keeps its edges on the grid.
set ::plan_row_c_south [expr {[info exists ::env(PLAN_ROW_C_SOUTH)] ? $::env(PLAN_ROW_C_SOUTH) : {}}]
if {[llength $::plan_row_c_south] % 2 != 0} {
    error "plan: PLAN_ROW_C_SOUTH takes pairs of a domain and gcell rows, not {$::plan_row_c_south}"
}

# Routing reserves of global routing, a share of each layer's tracks
set ::plan_reserves {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

proc plan_um {dbu_value} {
    return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plan_dbu {um_value} {
    return [expr {round($um_value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap an edge to 0.8 um outside a grid line
# A west or south edge lies below its line, an east or north edge above it.
proc plan_snap_edge {target side direction} {
    set offset [expr {$side in {west south} ? -$::plan_top_offset : $::plan_top_offset}]
    set steps [expr {($target - $offset) / $::plan_top_grid}]
    if {$direction eq "down"} {
        set steps [expr {floor($steps + 1e-9)}]
    } elseif {$direction eq "up"} {
        set steps [expr {ceil($steps - 1e-9)}]
    } else {
        set steps [expr {round($steps)}]
    }
    return [expr {$steps * $::plan_top_grid + $offset}]
}

proc plan_snap_top {target direction} {
    set steps [expr {($target - $::plan_top_offset) / $::plan_top_grid}]
    if {$direction eq "down"} {
        set steps [expr {floor($steps + 1e-9)}]
    } else {
        set steps [expr {ceil($steps - 1e-9)}]
    }
    return [expr {$steps * $::plan_top_grid + $::plan_top_offset}]
}

# Domain and slice of an SRAM instance, from its name
proc plan_macro_place {inst} {
    if {![regexp {u_ring(\d+)\\?[./]u_slice(\d+)\\?[./]u_sram$} [$inst getName] -> domain slice]} {
        error "plan: cannot tell ring and slice of [$inst getName]"
    }
    return [list $domain $slice]
}

proc plan_sram_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::plan_sram_master} {
            lappend found $inst
        }
    }
    return $found
}

# Orientation of a slice in a domain
# Row A faces north (MX), and domain 2 is mirrored east to west (MY). So
# does row C in the domains of plan_row_c_north.
proc plan_orientation {domain slice} {
    set flip_x [expr {$slice == 0 || ($slice == 2 && $domain in $::plan_row_c_north)}]
    set flip_y [expr {$domain == 2}]
    if {$flip_x && $flip_y} {
        return R180
    } elseif {$flip_x} {
        return MX
    } elseif {$flip_y} {
        return MY
    }
    return R0
}

# Derive the plan from the core and the macro LEF
proc plan_derive {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set master [[ord::get_db] findMaster $::plan_sram_master]
    if {$master eq "NULL"} {
        error "plan: no LEF master $::plan_sram_master"
    }
    set row [lindex [$block getRows] 0]
    set site_width [plan_um [[$row getSite] getWidth]]
    set row_height [plan_um [[$row getSite] getHeight]]

    set core_left [plan_um [$core xMin]]
    set core_right [plan_um [$core xMax]]
    set core_bottom [plan_um [$core yMin]]
    set core_top [plan_um [$core yMax]]
    set core_width [expr {$core_right - $core_left}]
    set core_height [expr {$core_top - $core_bottom}]
    set macro_width [plan_um [$master getWidth]]
    set macro_height [plan_um [$master getHeight]]

    # rows, north to south
    # Row A faces its data pins north, rows B and C south, and each row's
    # data edge goes on the grid.
    set top(0) [plan_snap_edge [expr {$core_top - $::plan_north_band}] north down]
    set bottom(1) [plan_snap_edge [expr {$top(0) - $macro_height - $::plan_tie_channel - $macro_height}] south down]
    set top(1) [expr {$bottom(1) + $macro_height}]
    set bottom(2) [plan_snap_edge [expr {$core_bottom + $::plan_south_band}] south up]
    set top(2) [expr {$bottom(2) + $macro_height}]
    set bus_channel [expr {$top(1) - $macro_height - $top(2) - $::plan_tie_channel}]
    if {$bus_channel < $::plan_bus_channel_min} {
        error [format "plan: bus channel %.1f um is under %d um; the core is %.1f um high" \
                   $bus_channel $::plan_bus_channel_min $core_height]
    }

    # columns, west to east
    set gap [expr {2 * $::plan_halo}]
    set strip [expr {($core_width - 3 * $macro_width - $gap) / 3.0}]
    if {$strip < $::plan_strip_min} {
        error [format "plan: ring strips of %.1f um are under %d um" $strip $::plan_strip_min]
    }
    set snap_strip [expr {floor($strip / $site_width) * $site_width}]
    # Rings 0 and 1 have their port-0 pins on the west edge, ring 2, which
    # is mirrored, on the east edge. Column 1 snaps west to keep its gap to
    # column 2.
    set left(0) [plan_snap_edge [expr {$core_left + $snap_strip}] west nearest]
    set left(1) [plan_snap_edge [expr {$left(0) + $macro_width + $snap_strip}] west down]
    set right(2) [plan_snap_edge [expr {$left(1) + 2 * $macro_width + $gap}] east up]
    set left(2) [expr {$right(2) - $macro_width}]
    if {$left(2) - $left(1) - $macro_width < $gap} {
        error [format "plan: column gap %.2f um is under %.0f um" [expr {$left(2) - $left(1) - $macro_width}] $gap]
    }

    # Put a column flush with the core edge where the rows beside it would
    # be too short to take a tap.
    foreach domain {0 1 2} {
        if {$left($domain) - $core_left < $::plan_min_row} {
            set left($domain) $core_left
        }
        if {$core_right - ($left($domain) + $macro_width) < $::plan_min_row} {
            set left($domain) [expr {$core_right - $macro_width}]
        }
    }

    dict set plan core [list $core_left $core_bottom $core_right $core_top]
    dict set plan die [list [plan_um [$die xMin]] [plan_um [$die yMin]] [plan_um [$die xMax]] [plan_um [$die yMax]]]
    dict set plan macro [list $macro_width $macro_height]
    dict set plan site_width $site_width
    dict set plan row_height $row_height
    dict set plan strip $snap_strip
    dict set plan gap $gap
    dict set plan bus_channel $bus_channel
    dict set plan bus_band [list [expr {$top(2) + $::plan_tie_channel}] [expr {$top(1) - $macro_height}]]
    foreach slice {0 1 2} {
        dict set plan row_top $slice $top($slice)
    }
    foreach domain {0 1 2} {
        dict set plan column_left $domain $left($domain)
        dict set plan third $domain [list \
            [expr {$core_left + $domain * $core_width / 3.0}] \
            [expr {$core_left + ($domain + 1) * $core_width / 3.0}]]
    }
    return $plan
}

# Distance that a domain's row C macro moves south
proc plan_row_c_drop {domain} {
    if {[dict exists $::plan_row_c_south $domain]} {
        return [expr {[dict get $::plan_row_c_south $domain] * $::plan_top_grid}]
    }
    return 0.0
}

proc plan_macro_box {plan domain slice} {
    lassign [dict get $plan macro] width height
    set x [dict get $plan column_left $domain]
    set top [dict get $plan row_top $slice]
    # A row C macro that faces north puts its data edge, now the top, on
    # the grid, down from the row's top.
    if {$slice == 2 && $domain in $::plan_row_c_north} {
        set top [plan_snap_edge $top north down]
    }
    if {$slice == 2} {
        set top [expr {$top - [plan_row_c_drop $domain]}]
    }
    return [list $x [expr {$top - $height}] [expr {$x + $width}] $top]
}

proc plan_report {plan} {
    lassign [dict get $plan core] core_left core_bottom core_right core_top
    lassign [dict get $plan macro] macro_width macro_height
    set core_width [expr {$core_right - $core_left}]
    set core_height [expr {$core_top - $core_bottom}]
    puts [format "plan: core %.2f x %.2f um (aspect %.3f), macro %.2f x %.2f um" \
              $core_width $core_height [expr {$core_width / $core_height}] $macro_width $macro_height]
    set west [expr {[dict get $plan column_left 0] - $core_left}]
    set middle [expr {[dict get $plan column_left 1] - [dict get $plan column_left 0] - $macro_width}]
    set gap [expr {[dict get $plan column_left 2] - [dict get $plan column_left 1] - $macro_width}]
    set east [expr {$core_right - [dict get $plan column_left 2] - $macro_width}]
    puts [format "plan: strips %.2f, %.2f and %.2f um, column gap %.2f um, bus channel %.2f um" \
              $west $middle $east $gap [dict get $plan bus_channel]]
    set top0 [dict get $plan row_top 0]
    set top1 [dict get $plan row_top 1]
    set top2 [dict get $plan row_top 2]
    puts [format "plan: north band %.2f, tie channel A-B %.2f, tie channel above C %.2f, south band %.2f um" \
              [expr {$core_top - $top0}] \
              [expr {$top0 - $macro_height - $top1}] \
              $::plan_tie_channel \
              [expr {$top2 - $macro_height - $core_bottom}]]
    foreach slice {0 1 2} {
        puts [format "plan: row %s top edge %.3f um" [string index ABC $slice] [dict get $plan row_top $slice]]
    }
    foreach domain {0 1 2} {
        puts [format "plan: column %d west edge %.3f um" $domain [dict get $plan column_left $domain]]
    }
}

# Boxes of a domain's region in the north band
# The region leaves two rows free under the core's top edge for the port
# buffers, and room above row A for the slice 0 registers. It is cut into
# three boxes with three free rows between them, where the tree and repair
# buffers, which join no group, find room close to their loads.
proc plan_domain_boxes {plan domain} {
    lassign [dict get $plan core] core_left core_bottom core_right core_top
    lassign [dict get $plan third $domain] left right
    set row_height [dict get $plan row_height]
    set low [plan_snap_row $plan [expr {[dict get $plan row_top 0] + $::plan_slice0_room}] up]
    set high [expr {$core_top - 2 * $row_height}]
    set gap_rows 3
    set rows [expr {int(round(($high - $low) / $row_height))}]
    set box_rows [expr {($rows - 2 * $gap_rows) / 3}]
    set boxes {}
    for {set box 0} {$box < 3} {incr box} {
        set y1 [expr {$high - ($box + 1) * $box_rows * $row_height - $box * $gap_rows * $row_height}]
        set y2 [expr {$y1 + $box_rows * $row_height}]
        lappend boxes [list [expr {$left + $::plan_region_margin}] $y1 [expr {$right - $::plan_region_margin}] $y2]
    }
    return $boxes
}

proc plan_snap_row {plan y direction} {
    set bottom [lindex [dict get $plan core] 1]
    set row_height [dict get $plan row_height]
    set rows [expr {($y - $bottom) / $row_height}]
    set rows [expr {$direction eq "up" ? ceil($rows - 1e-9) : floor($rows + 1e-9)}]
    return [expr {$bottom + $rows * $row_height}]
}

# Tracks of one gcell that the reserves leave, over the layers of a direction
proc plan_gcell_tracks {direction} {
    set tech [[ord::get_db] getTech]
    set tracks 0
    dict for {name reserve} $::plan_reserves {
        set layer [$tech findLayer $name]
        if {[$layer getDirection] ne $direction} {
            continue
        }
        set pitch [plan_um [$layer getPitch]]
        incr tracks [expr {int(floor($::plan_top_grid / $pitch * (1.0 - $reserve)))}]
    }
    return $tracks
}

# Port-0 pins of a macro by edge, with the two port-1 address pins that the
# macro puts on its port-0 data edge
proc plan_port0_pins {inst} {
    set box [$inst getBBox]
    set pins [dict create]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^(addr0|clk0|csb0|web0|din0|dout0|wmask0)\y} $name]
            && ![regexp {^addr1\[[78]\]$} $name]} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} {
            set edge west
        } elseif {[$pin xMax] == [$box xMax]} {
            set edge east
        } elseif {[$pin yMin] == [$box yMin]} {
            set edge south
        } elseif {[$pin yMax] == [$box yMax]} {
            set edge north
        } else {
            error "plan: pin $name of [$inst getName] lies on no edge"
        }
        dict lappend pins $edge [list $name [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
    return $pins
}

# Cut the placement rows out of a region, in whole sites
# Rows and not a placement blockage keep cells out, because taps and fixed
# cells may not stand under a blockage, and a row that is cut gets no tap.
proc plan_cut_rows {region} {
    set block [ord::get_db_block]
    lassign [lmap value $region {plan_dbu $value}] x1 y1 x2 y2
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set width [$site getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set name [$row getName]
        set orient [$row getOrient]
        set sites [$row getSiteCount]
        set left [expr {max(0, ($x1 - $origin_x) / $width)}]
        set right [expr {min($sites, ($x2 - $origin_x + $width - 1) / $width)}]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $width
        }
        if {$right < $sites} {
            odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $right * $width}] $origin_y \
                $orient HORIZONTAL [expr {$sites - $right}] $width
        }
        incr cut
    }
    return $cut
}
