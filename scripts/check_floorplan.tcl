# Floorplan and scan check

set passed 0
set failed 0

proc verdict {ok item detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $item: $detail"
    } else {
        incr failed
        puts "FAIL $item: $detail"
    }
}

proc finish {} {
    global passed failed
    puts "check_floorplan: $passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

foreach name {PLACED_DB SYNTH_NETLIST FLOW_CONFIG} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        verdict 0 inputs "$name is not set or names no file"
        finish
    }
}
# Row C macros that face north, as the layout settings give them
set north_c [expr {[info exists ::env(PLAN_ROW_C_NORTH)] ? $::env(PLAN_ROW_C_NORTH) : {}}]

proc faces_north {domain slice} {
    return [expr {$slice == 0 || ($slice == 2 && $domain in $::north_c)}]
}

# Row C macros moved south, in gcell rows by domain
set south_c [expr {[info exists ::env(PLAN_ROW_C_SOUTH)] ? $::env(PLAN_ROW_C_SOUTH) : {}}]

proc moved_south {domain slice} {
    return [expr {$slice == 2 && [dict exists $::south_c $domain] ? [dict get $::south_c $domain] : 0}]
}

puts "check_floorplan: reading $::env(PLACED_DB)"
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap_area {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {$dx <= 0 || $dy <= 0} {
        return 0.0
    }
    return [expr {double($dx) * $dy}]
}

# Flow settings
puts "check_floorplan: settings"
set settings [dict create]
set handle [open $::env(FLOW_CONFIG)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $handle
foreach {key expected} {DIE_AREA {0 0 3254.56 2041.60} CORE_AREA {10.12 10.88 3244.38 2029.12} MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
    set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "(unset)"}]
    verdict [expr {$value eq $expected}] "setting $key" "$value, target $expected"
}

# Starting utilization, from the synthesized netlist
puts "check_floorplan: outline"
set core [$block getCoreArea]
set core_box [box_list $core]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set netlist_area 0.0
set netlist_cells 0
set unknown {}
set handle [open $::env(SYNTH_NETLIST)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(sky130_\w+)\s+\S} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            lappend unknown $master_name
            continue
        }
        set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr netlist_cells
    }
}
close $handle
verdict [expr {$netlist_cells > 0 && [llength $unknown] == 0}] "netlist read" \
    "$netlist_cells cells in $::env(SYNTH_NETLIST), [llength [lsort -unique $unknown]] unknown masters"
set utilization [expr {100.0 * $netlist_area / $core_area}]
verdict [expr {abs($utilization - 45.0) <= 2.0}] "starting utilization" \
    [format "%.2f%% of %.0f um2 with the macros, target 45 +- 2" $utilization $core_area]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - 1.6) <= 0.02}] "outline" \
    [format "core %.2f x %.2f um, %.3f:1 east-west, target 1.6:1" [um [$core dx]] [um [$core dy]] $aspect]

# Macros
puts "check_floorplan: macros"
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
verdict [expr {[llength $macros] == 9}] "macro count" "[llength $macros], target 9"
set slots {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master ne "sky130_sram_2kbyte_1rw1r_32x512_8"
        || ![regexp {u_ring(\d)\\?[./]u_slice(\d)\\?[./]u_sram$} $name -> domain slice]} {
        verdict 0 "macro $name" "unexpected master $master or name"
        continue
    }
    set box [box_list [$inst getBBox]]
    lappend slots [list $domain $slice $inst $box]
    set expected [expr {[faces_north $domain $slice] ? ($domain == 2 ? "R180" : "MX") : ($domain == 2 ? "MY" : "R0")}]
    verdict [expr {[$inst getOrient] eq $expected}] "orientation $name" "[$inst getOrient], target $expected"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "fixed $name" [$inst getPlacementStatus]
    lassign $box x1 y1 x2 y2
    verdict [expr {$x1 >= [lindex $core_box 0] && $y1 >= [lindex $core_box 1]
                   && $x2 <= [lindex $core_box 2] && $y2 <= [lindex $core_box 3]}] "inside core $name" \
        [format "%.3f %.3f %.3f %.3f" [um $x1] [um $y1] [um $x2] [um $y2]]

    # Port-0 edges 0.8 um outside a gcell grid line
    set side [expr {$domain == 2 ? "east" : "west"}]
    set data [expr {[faces_north $domain $slice] ? "north" : "south"}]
    foreach edge [list $side $data] {
        switch $edge {
            west  { set at [um $x1]; set offset -0.8 }
            east  { set at [um $x2]; set offset 0.8 }
            south { set at [um $y1]; set offset -0.8 }
            north { set at [um $y2]; set offset 0.8 }
        }
        set miss [expr {fmod($at - $offset + 6.9 * 1000, 6.9)}]
        verdict [expr {$miss < 0.005 || $miss > 6.895}] "port-0 $edge edge grid $name" \
            [format "%.3f um, %.3f um off %+.1f um from a multiple of 6.9" $at [expr {min($miss, 6.9 - $miss)}] $offset]
    }
}

# Macro places of the floorplan
set expected_columns {385.60 1441.30 2188.10}
set expected_rows {1440.36 992.80 164.80}
foreach slot $slots {
    lassign $slot domain slice inst box
    set x [format %.2f [um [lindex $box 0]]]
    set y [format %.2f [um [lindex $box 1]]]
    set want_x [lindex $expected_columns $domain]
    set want_y [lindex $expected_rows $slice]
    # A north-facing row C macro sits 0.94 um low, with its data edge on the grid.
    if {$slice == 2 && [faces_north $domain $slice]} {
        set want_y [format %.2f [expr {$want_y - 0.94}]]
    }
    # A row C macro moved south sits whole gcells of 6.9 um lower.
    set want_y [format %.2f [expr {$want_y - 6.9 * [moved_south $domain $slice]}]]
    verdict [expr {$x == $want_x && $y == $want_y}] "place [$inst getName]" "$x $y, target $want_x $want_y"
}

# Keep-outs in front of the port-0 pins
# No row may reach into the gcells in front of a port-0 edge, 6.10 um deep
# on the side and 26.80 um on the data edge, over the pins and a gcell
# beyond them. The tie cells of addr1[8:7] stand beside their pins.
foreach slot $slots {
    lassign $slot domain slice inst box
    lassign $box x1 y1 x2 y2
    set side [expr {$domain == 2 ? "east" : "west"}]
    set data [expr {[faces_north $domain $slice] ? "north" : "south"}]
    set spans [dict create]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(addr0|csb0|web0|clk0|din0|dout0|wmask0)\y} $pin]} {
            continue
        }
        lassign [box_list [$iterm getBBox]] px1 py1 px2 py2
        if {$px1 == $x1 || $px2 == $x2} {
            dict lappend spans side $py1 $py2
        } else {
            dict lappend spans data $px1 $px2
        }
    }
    foreach {kind edge depth} [list side $side 6.10 data $data 26.80] {
        if {![dict exists $spans $kind]} {
            verdict 0 "keep-out [$inst getName] $edge" "no port-0 pins found on the $edge edge"
            continue
        }
        set along [lsort -integer [dict get $spans $kind]]
        set low [expr {[lindex $along 0] - round(6.9 * $dbu)}]
        set high [expr {[lindex $along end] + round(6.9 * $dbu)}]
        set deep [expr {round($depth * $dbu)}]
        switch $edge {
            west  { set front [list [expr {$x1 - $deep}] $low $x1 $high] }
            east  { set front [list $x2 $low [expr {$x2 + $deep}] $high] }
            south { set front [list $low [expr {$y1 - $deep}] $high $y1] }
            north { set front [list $low $y2 $high [expr {$y2 + $deep}]] }
        }
        set inside 0
        foreach row [$block getRows] {
            if {[overlap_area [box_list [$row getBBox]] $front] > 0} {
                incr inside
            }
        }
        verdict [expr {$inside == 0}] "keep-out [$inst getName] $edge" \
            [format "%d rows reach into %.2f %.2f %.2f %.2f" $inside {*}[lmap value $front {um $value}]]
    }
    foreach pin {addr1[7] addr1[8]} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        set tie ""
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[regexp {__conb_1$} [[[$other getInst] getMaster] getName]]} {
                    set tie [$other getInst]
                }
            }
        }
        if {$tie eq ""} {
            verdict 0 "tie [$inst getName] $pin" "no tie cell drives it"
            continue
        }
        set distance [expr {abs([[$tie getBBox] xCenter] - [[$iterm getBBox] xCenter])
                            + abs([[$tie getBBox] yCenter] - [[$iterm getBBox] yCenter])}]
        verdict [expr {$distance <= 40 * $dbu}] "tie [$inst getName] $pin" \
            [format "[$tie getName] %.1f um from the pin, at most 40" [um $distance]]
    }
}

# Legal macro places: grid, overlaps and placement rows
set grid [$tech getManufacturingGrid]
set off_grid {}
foreach slot $slots {
    lassign [lindex $slot 3] x1 y1
    if {$grid > 0 && ($x1 % $grid != 0 || $y1 % $grid != 0)} {
        lappend off_grid [[lindex $slot 2] getName]
    }
}
verdict [expr {[llength $off_grid] == 0}] "macro grid" \
    "[llength $off_grid] macros off the [um $grid] um grid: $off_grid"
set overlaps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
        continue
    }
    set box [box_list [$inst getBBox]]
    foreach slot $slots {
        if {[overlap_area $box [lindex $slot 3]] > 0} {
            lappend overlaps "[$inst getName] on [[lindex $slot 2] getName]"
        }
    }
}
for {set a 0} {$a < [llength $slots]} {incr a} {
    for {set b [expr {$a + 1}]} {$b < [llength $slots]} {incr b} {
        if {[overlap_area [lindex $slots $a 3] [lindex $slots $b 3]] > 0} {
            lappend overlaps "[[lindex $slots $a 2] getName] on [[lindex $slots $b 2] getName]"
        }
    }
}
verdict [expr {[llength $overlaps] == 0}] "macro overlaps" \
    "[llength $overlaps] overlaps of macros with cells or macros: [lrange $overlaps 0 4]"

# Supply pins on the supply nets
puts "check_floorplan: supplies"
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {$supply_pins > 0 && [llength $unconnected] == 0}] "supply pins" \
    "$supply_pins supply pins, [llength $unconnected] not on VDD or VSS: [lrange $unconnected 0 4]"

# Rows north to south and columns west to east
# A row C macro that faces north or moved south is placed on its own and
# checked above.
foreach slice {0 1 2} {
    set heights {}
    foreach slot [lsearch -all -inline -index 1 $slots $slice] {
        if {$slice == 2 && ([faces_north [lindex $slot 0] $slice] || [moved_south [lindex $slot 0] $slice])} {
            continue
        }
        lappend heights [lindex $slot 3 1]
    }
    set heights [lsort -unique $heights]
    verdict [expr {[llength $heights] == 1}] "row of slice $slice" "bottom edges at {[lmap y $heights {um $y}]}"
    set row_y($slice) [lindex $heights 0]
}
verdict [expr {$row_y(0) > $row_y(1) && $row_y(1) > $row_y(2)}] "row order" "slice 0 north, slice 2 south"
foreach domain {0 1 2} {
    set lefts [lsort -unique [lmap slot [lsearch -all -inline -index 0 $slots $domain] {lindex $slot 3 0}]]
    verdict [expr {[llength $lefts] == 1}] "column of ring $domain" "west edges at {[lmap x $lefts {um $x}]}"
    set column_x($domain) [lindex $lefts 0]
}
verdict [expr {$column_x(0) < $column_x(1) && $column_x(1) < $column_x(2)}] "column order" "ring 0 west, ring 2 east"

# Halos in front of every edge that has pins
set halo [expr {30 * $dbu}]
foreach slot $slots {
    lassign $slot domain slice inst box
    lassign $box x1 y1 x2 y2
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [box_list [$iterm getBBox]] px1 py1 px2 py2
        if {$px1 == $x1} { lappend edges west }
        if {$px2 == $x2} { lappend edges east }
        if {$py1 == $y1} { lappend edges south }
        if {$py2 == $y2} { lappend edges north }
    }
    foreach edge [lsort -unique $edges] {
        switch $edge {
            west  { set front [list [expr {$x1 - $halo}] $y1 $x1 $y2] }
            east  { set front [list $x2 $y1 [expr {$x2 + $halo}] $y2] }
            south { set front [list $x1 [expr {$y1 - $halo}] $x2 $y1] }
            north { set front [list $x1 $y2 $x2 [expr {$y2 + $halo}]] }
        }
        set clear [expr {[overlap_area $front $core_box] == [overlap_area $front $front]}]
        foreach other $slots {
            if {[lindex $other 2] ne $inst && [overlap_area $front [lindex $other 3]] > 0} {
                set clear 0
            }
        }
        verdict $clear "halo [$inst getName] $edge" "30 um clear of other macros and inside the core"
    }
    foreach {gap side} [list [expr {$x1 - [lindex $core_box 0]}] west [expr {[lindex $core_box 2] - $x2}] east \
                            [expr {$y1 - [lindex $core_box 1]}] south [expr {[lindex $core_box 3] - $y2}] north] {
        if {$gap > 0 && $gap < 14 * $dbu} {
            verdict 0 "core edge [$inst getName] $side" [format "%.2f um rows without taps" [um $gap]]
        }
    }
}

# Soft blockages over the channels between macros
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
        lappend soft [box_list [$blockage getBBox]]
    }
}
set channels 0
foreach a $slots {
    foreach b $slots {
        lassign [lindex $a 3] ax1 ay1 ax2 ay2
        lassign [lindex $b 3] bx1 by1 bx2 by2
        set channel {}
        if {$bx1 > $ax2 && $bx1 - $ax2 < 100 * $dbu && min($ay2, $by2) > max($ay1, $by1)} {
            set channel [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
        } elseif {$by1 > $ay2 && $by1 - $ay2 < 100 * $dbu && min($ax2, $bx2) > max($ax1, $bx1)} {
            set channel [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
        }
        if {$channel eq ""} {
            continue
        }
        incr channels
        set covered 0.0
        foreach box $soft {
            set covered [expr {$covered + [overlap_area $channel $box]}]
        }
        set share [expr {min(1.0, $covered / [overlap_area $channel $channel])}]
        verdict [expr {$share >= 0.9}] "keep-out [[lindex $a 2] getName] to [[lindex $b 2] getName]" \
            [format "%.0f%% of the channel under soft blockages" [expr {100 * $share}]]
    }
}
verdict [expr {$channels > 0}] "channels" "$channels channels between macros"

# Pins on their edges
puts "check_floorplan: pins"
set die [$block getDieArea]
set die_box [box_list $die]
set third_width [expr {[$core dx] / 3.0}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set met4 [[$tech findLayer met4] getRoutingLevel]
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced "$name (no pin)"
        continue
    }
    set box [box_list [$bterm getBBox]]
    lassign $box x1 y1 x2 y2
    set edge ""
    if {$y2 >= [lindex $die_box 3]} { set edge north }
    if {$y1 <= [lindex $die_box 1]} { set edge south }
    if {$x1 <= [lindex $die_box 0]} { set edge west }
    if {$x2 >= [lindex $die_box 2]} { set edge east }
    set x [expr {($x1 + $x2) / 2.0}]
    set third [expr {int(($x - [$core xMin]) / $third_width)}]
    set expected ""
    set where_ok 1
    if {[regexp {^(link(\d)_.*|drstn_(\d)|dclk(\d)|gclk(\d))$} $name -> - d1 d2 d3 d4]} {
        set expected north
        set where_ok [expr {$third == "$d1$d2$d3$d4"}]
    } elseif {$name in {core_clk scan_clk}} {
        set expected north
        set where_ok [expr {abs($x - $centre) <= 50 * $dbu}]
    } elseif {[regexp {^(host_|trigger$|core_rst_n$|test_mode$|scan_en$|scan_in\[|scan_out\[)} $name]} {
        set expected south
    } elseif {[string match pass_in_* $name]} {
        set expected west
    } elseif {[string match pass_out_* $name]} {
        set expected east
    }
    set layer_ok 1
    foreach bpin $pins {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $met4} {
                set layer_ok 0
            }
        }
    }
    incr pin_count
    if {$expected eq "" || $edge ne $expected || !$where_ok || !$layer_ok} {
        lappend misplaced "$name ($edge, target $expected)"
    }
}
verdict [expr {$pin_count > 0 && [llength $misplaced] == 0}] "pin edges" \
    "$pin_count ports, [llength $misplaced] off their edge, third or layers: [lrange $misplaced 0 9]"

# Pass-through pins in the rows of their inputs
# The tolerance is one met3 track, the grid that both edges snap their pins
# to. Neighbouring bus pins are at least two tracks apart, so a pin within
# it cannot sit in the row of another bit.
set track [[$tech findLayer met3] getPitchY]
set pairs {}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend pairs "pass_in_data\[$bit\]" "pass_out_data\[$bit\]"
}
lappend pairs pass_in_valid pass_out_valid
set pair_count 0
set shifted {}
set worst 0
foreach {in_name out_name} $pairs {
    set in_port [$block findBTerm $in_name]
    set out_port [$block findBTerm $out_name]
    if {$in_port eq "NULL" || $out_port eq "NULL"
        || [llength [$in_port getBPins]] == 0 || [llength [$out_port getBPins]] == 0} {
        lappend shifted "$out_name (no pin pair)"
        continue
    }
    incr pair_count
    set offset [expr {[[$out_port getBBox] yCenter] - [[$in_port getBBox] yCenter]}]
    if {abs($offset) > abs($worst)} {
        set worst $offset
    }
    if {abs($offset) > $track} {
        lappend shifted [format "%s %+.2f" $out_name [um $offset]]
    }
}
verdict [expr {$pair_count == 257 && [llength $shifted] == 0}] "pass-through rows" \
    [format "%d of 257 pass_out pins paired, %d more than %.2f um from their pass_in row, worst %+.2f um: %s" \
         $pair_count [llength $shifted] [um $track] [um $worst] [lrange $shifted 0 4]]

# Routing and grid layers
puts "check_floorplan: layers"
set max_level [$block getMaxRoutingLayer]
verdict [expr {$max_level == $met4}] "signal layers" "highest routing layer level $max_level, met4 is $met4"
set routed 0
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    incr routed
    foreach segment [$net getGuides] {
        if {[[$segment getLayer] getRoutingLevel] > $met4} {
            incr high_wires
        }
    }
}
verdict [expr {$high_wires == 0}] "signal wires" "$routed routed nets, $high_wires guides above met4"
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        verdict 0 "grid $supply" "no net"
        continue
    }
    set layers {}
    set over_macros [dict create]
    set met4_on_macros 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            # Only straps and rails count, not the pads of via stacks
            if {[$shape isVia] || max([$shape getDX], [$shape getDY]) < 5 * $dbu} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            lappend layers $layer
            foreach slot $slots {
                if {[overlap_area [box_list $shape] [lindex $slot 3]] > 0} {
                    if {$layer eq "met5"} {
                        dict incr over_macros [[lindex $slot 2] getName]
                    } elseif {$layer eq "met4"} {
                        incr met4_on_macros
                    }
                }
            }
        }
    }
    set layers [lsort -unique $layers]
    verdict [expr {$layers eq {met1 met4 met5}}] "grid layers $supply" "{$layers}, target {met1 met4 met5}"
    verdict [expr {[dict size $over_macros] == [llength $slots] && $met4_on_macros == 0}] "grid over macros $supply" \
        "met5 crosses [dict size $over_macros] of [llength $slots] macros, $met4_on_macros met4 straps over them"
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                lappend pin_layers [[$shape getTechLayer] getName]
            }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    verdict [expr {$pin_layers eq "met5"}] "supply pins $supply" "layers {$pin_layers}"
}

# Scan chains
puts "check_floorplan: scan"
proc kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|bufbuf|dlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master]} {
        return buffer
    } elseif {[regexp {__(clk)?(inv|bufinv|invlp)_\d+$} $master]} {
        return inverter
    } elseif {[regexp {__s?dlclkp_} $master]} {
        return gate
    } elseif {[regexp {__mux2_} $master]} {
        return mux
    } elseif {[regexp {__s(e)?df} $master]} {
        return scan
    } elseif {[regexp {__e?df} $master]} {
        return flop
    }
    return other
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Clock ports behind a clock net, scan_clk left out
proc clock_roots {net} {
    global root_memo
    if {$net eq "NULL"} {
        return {}
    }
    if {[info exists root_memo($net)]} {
        return $root_memo($net)
    }
    set root_memo($net) {}
    set roots {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ne "scan_clk"} {
            lappend roots [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        switch [kind $inst] {
            buffer - inverter { set inputs {A} }
            gate { set inputs {CLK} }
            mux { set inputs {A0 A1} }
            default { set inputs {} ; lappend roots "?[$inst getName]" }
        }
        foreach pin $inputs {
            lappend roots {*}[clock_roots [[$inst findITerm $pin] getNet]]
        }
    }
    set root_memo($net) [lsort -unique $roots]
    return $root_memo($net)
}

proc flop_domain {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
    }
    set roots [clock_roots [$pin getNet]]
    return [expr {[llength $roots] == 1 ? [lindex $roots 0] : "{$roots}"}]
}

# Next stops of scan data on a net, through buffers and inverters
proc scan_loads {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[kind $inst] eq "scan" && $pin eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[kind $inst] in {buffer inverter}} {
            lappend found {*}[scan_loads [output_net $inst]]
        }
    }
    return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    switch [kind $inst] {
        scan { lappend scan_flops $inst }
        flop { lappend plain_flops $inst }
    }
}
verdict [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] "scan flops" \
    "[llength $scan_flops] scan flops, [llength $plain_flops] flops without scan"

array set seen {}
set chain_domains [dict create]
set chains_found 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        verdict 0 "chain $chain" "no port scan_in\[$chain\]"
        continue
    }
    set stops [scan_loads [$port getNet]]
    set flops {}
    set end ""
    set problem ""
    while {$problem eq ""} {
        if {[llength $stops] != 1} {
            set problem "[llength $stops] next stops after [llength $flops] flops"
            break
        }
        lassign [lindex $stops 0] what item
        if {$what eq "port"} {
            set end $item
            break
        }
        if {[info exists seen($item)]} {
            set problem "[$item getName] is reached twice"
            break
        }
        set seen($item) $chain
        lappend flops $item
        set stops [scan_loads [[$item findITerm Q] getNet]]
    }
    if {$problem ne ""} {
        verdict 0 "chain $chain" $problem
        continue
    }
    incr chains_found
    set domains [lsort -unique [lmap flop $flops {flop_domain $flop}]]
    set last [lindex $flops end]
    verdict [expr {$end eq "scan_out\[$chain\]"}] "chain $chain ends" "at $end"
    verdict [expr {[llength $domains] == 1 && [lindex $domains 0] in {core_clk dclk0 dclk1 dclk2}}] \
        "chain $chain domain" "{$domains}"
    verdict [expr {[llength $flops] > 0 && [llength $flops] <= 1000}] "chain $chain length" "[llength $flops] flops, limit 1000"
    verdict [expr {$last ne "" && ![string match *stage1_q* [$last getName]]}] "chain $chain last flop" \
        [expr {$last eq "" ? "none" : [$last getName]}]
    if {[llength $domains] == 1} {
        dict lappend chain_domains [lindex $domains 0] $chain
    }
}
verdict [expr {$chains_found == 16}] "chains" "$chains_found of 16 traced from scan_in to scan_out"
set spread [lmap domain {core_clk dclk0 dclk1 dclk2} {
    expr {[dict exists $chain_domains $domain] ? [llength [dict get $chain_domains $domain]] : 0}}]
verdict [expr {$spread eq {7 3 3 3}}] "chains per domain" "core_clk dclk0 dclk1 dclk2: $spread, target 7 3 3 3"
set unstitched [llength [lmap flop $scan_flops {if {[info exists seen($flop)]} continue; set flop}]]
verdict [expr {$unstitched == 0}] "flops on chains" "$unstitched scan flops on no chain"

# Scan enable and its buffer tree
set enable_net [[$block findBTerm scan_en] getNet]
set reached 0
set widest 0
set pending [list $enable_net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[kind $inst] in {buffer inverter}} {
            lappend pending [output_net $inst]
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            incr reached
        }
    }
    set widest [expr {max($widest, $loads)}]
}
verdict [expr {$reached >= [llength $scan_flops]}] "scan enable" "$reached SCE pins reached from scan_en"
verdict [expr {$widest <= 64}] "scan enable tree" "widest net of the tree drives $widest loads, limit 64"

finish
