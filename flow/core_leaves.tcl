# Last level of the core clock tree

# Sinks of one last-level cell: registers, or an SRAM with registers of its
# own slice. Each entry is {x y capacitance iterm}, in database units and pF.
set ::leaf_count_limit [expr {int($::env(CORE_LEAF_REGISTERS))}]
set ::leaf_load_limit [expr {$::env(CORE_LEAF_LOAD_FF) * 1e-3}]
set ::leaf_wire_cap [expr {$::env(CORE_LEAF_WIRE_FF_PER_UM) * 1e-3}]

proc sink_entry {iterm} {
    set box [$iterm getBBox]
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::pin_caps($key)]} {
        set lib_pins [get_lib_pins -quiet */$key]
        if {[llength $lib_pins] == 0} {
            error "core_leaves: no Liberty pin $key"
        }
        set ::pin_caps($key) [get_property [lindex $lib_pins 0] capacitance]
    }
    return [list [$box xCenter] [$box yCenter] $::pin_caps($key) $iterm]
}

# Estimated load of a group driven from its centre
# The wire is the larger of the half perimeter and the length of a Steiner
# tree over points spread evenly in the box.
proc group_load {group} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap entry $group {lindex $entry 0}]
    set ys [lmap entry $group {lindex $entry 1}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set count [llength $group]
    set wire [expr {max($width + $height, 0.7 * sqrt(($count + 1) * $width * $height))}]
    set pins 0.0
    foreach entry $group {
        set pins [expr {$pins + [lindex $entry 2]}]
    }
    return [expr {$pins + $wire * $::leaf_wire_cap}]
}

# Split sinks into groups under the load rule
# Each group starts from the sink farthest from the centre of those left
# and takes the nearest sinks while the rule holds, so that most groups
# come out near the limit. Sets of more than 64 sinks are first halved
# across their longer side.
proc leaf_groups {sinks} {
    set count [llength $sinks]
    if {$count > 64} {
        set xs [lmap entry $sinks {lindex $entry 0}]
        set ys [lmap entry $sinks {lindex $entry 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
        set half [expr {$count / 2}]
        return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                       [leaf_groups [lrange $sorted $half end]]]
    }
    set groups [fill_groups $sinks $::leaf_load_limit]
    if {[llength $groups] < 2} {
        return $groups
    }

    # Fill again to the mean load of the first fill, so that the set's
    # groups come out nearly equal and no light group is left at its end
    set total 0.0
    foreach group $groups {
        set total [expr {$total + [group_load $group]}]
    }
    set even [fill_groups $sinks [expr {min($::leaf_load_limit, 1.1 * $total / [llength $groups])}]]
    if {[llength $even] <= [llength $groups]} {
        return $even
    }
    return $groups
}

proc fill_groups {sinks fill} {
    set groups {}
    set left $sinks
    while {[llength $left] > 0} {
        lassign [group_centre $left] centre_x centre_y
        set seed 0
        set farthest -1
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 0] - $centre_x) + abs([lindex $entry 1] - $centre_y)}]
            if {$distance > $farthest} {
                set farthest $distance
                set seed $index
            }
            incr index
        }
        set seed_entry [lindex $left $seed]
        set group [list $seed_entry]
        set order {}
        set index 0
        foreach entry $left {
            if {$index != $seed} {
                lappend order [list [expr {abs([lindex $entry 0] - [lindex $seed_entry 0])
                                           + abs([lindex $entry 1] - [lindex $seed_entry 1])}] $entry]
            }
            incr index
        }
        set rest {}
        foreach pair [lsort -integer -index 0 $order] {
            set entry [lindex $pair 1]
            if {[llength $group] < $::leaf_count_limit
                && [group_load [concat $group [list $entry]]] <= $fill} {
                lappend group $entry
            } else {
                lappend rest $entry
            }
        }
        lappend groups $group
        set left $rest
    }
    return $groups
}

proc group_centre {group} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 0]}]
        set sum_y [expr {$sum_y + [lindex $entry 1]}]
    }
    return [list [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]]
}

proc group_span {group} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap entry $group {lindex $entry 0}]
    set ys [lmap entry $group {lindex $entry 1}]
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

proc move_sinks {group net} {
    foreach entry $group {
        set iterm [lindex $entry 3]
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $kept
    }
}

proc place_at {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

# Sinks on the core clock root, by kind
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_net [[[$block findInst u_core_clk_mux.u_cell] findITerm X] getNet]
set gates {}
set free_sinks {}
set sram_sinks {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__sdlclkp_} $master]} {
        lappend gates $inst
    } elseif {[$inst isBlock]} {
        lappend sram_sinks [sink_entry $iterm]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
        lappend free_sinks [sink_entry $iterm]
    } else {
        error "core_leaves: $master [$inst getName] on the core clock is no register, gate or SRAM"
    }
}
puts "core_leaves: [llength $gates] gates, [llength $free_sinks] free registers, [llength $sram_sinks] SRAMs on the core clock"

set ::leaf_rows {}
set ::core_leaf_cells {}
set ::core_leaf_nets {}

# Gated side: one copy of each gate for each group of its registers
set copies 0
foreach gate $gates {
    set output_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [sink_entry $iterm]
        }
    }
    set part 0
    foreach group [leaf_groups $sinks] {
        if {$part == 0} {
            set copy $gate
            set copy_net $output_net
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$part"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block "[$output_net getName]_part$part"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            move_sinks $group $copy_net
            incr copies
        }
        place_at $copy [group_centre $group]
        $copy setDoNotTouch 1
        lappend ::core_leaf_cells $copy
        lappend ::core_leaf_nets $copy_net
        lappend ::leaf_rows [list $copy gated [llength $group] [group_load $group] [group_span $group]]
        incr part
    }
}

# SRAMs: each with the registers of its own slice nearest its clock pin
# A slice's SRAM and its ungated registers then share one last-level cell,
# so the macro is clocked with them.
set free_master [[ord::get_db] findMaster $::env(CORE_LEAF_FREE_CELL)]
set leaves 0
proc free_leaf {group master root name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $root
    [$inst findITerm X] connect $net
    move_sinks $group $net
    place_at $inst [group_centre $group]
    $inst setDoNotTouch 1
    lappend ::core_leaf_cells $inst
    lappend ::core_leaf_nets $net
    return $inst
}

foreach sram $sram_sinks {
    set iterm [lindex $sram 3]
    set prefix [string range [[$iterm getInst] getName] 0 [string last . [[$iterm getInst] getName]]]
    set slice {}
    set rest {}
    foreach entry $free_sinks {
        if {[string first $prefix [[[lindex $entry 3] getInst] getName]] == 0} {
            set distance [expr {abs([lindex $entry 0] - [lindex $sram 0]) + abs([lindex $entry 1] - [lindex $sram 1])}]
            lappend slice [list $distance $entry]
        } else {
            lappend rest $entry
        }
    }
    if {[llength $slice] == 0} {
        error "core_leaves: no ungated register of ${prefix}* for [[$iterm getInst] getName]"
    }
    set group [list $sram]
    set taken 0
    foreach pair [lsort -integer -index 0 $slice] {
        set entry [lindex $pair 1]
        if {$taken < $::leaf_count_limit - 1 && [group_load [concat $group [list $entry]]] <= $::leaf_load_limit} {
            lappend group $entry
            incr taken
        } else {
            lappend rest $entry
        }
    }
    set nearest [expr {[lindex [lsort -integer -index 0 $slice] 0 0] / double($dbu)}]
    set free_sinks $rest
    set inst [free_leaf $group $free_master $core_net core_leaf_$leaves]
    incr leaves
    lappend ::leaf_rows [list $inst sram [llength $group] [group_load $group] [group_span $group]]
    puts [format "core_leaves: %s clocks %s with %d registers of its slice, the nearest %.1f um from its pin" \
              [$inst getName] [[$iterm getInst] getName] $taken $nearest]
}

# Free side: the other ungated registers
foreach group [leaf_groups $free_sinks] {
    set inst [free_leaf $group $free_master $core_net core_leaf_$leaves]
    incr leaves
    lappend ::leaf_rows [list $inst free [llength $group] [group_load $group] [group_span $group]]
}

# Choose each last-level cell by its Liberty delay at its load
# Balance is set at ss. The target is the mean delay of the gate copies
# as sdlclkp_4. Each cell takes the candidate of its side whose delay at
# its own load comes nearest the target, with an output slew no worse
# than that of an sdlclkp_4 at the load limit. A clkbuf_4 is about 50 ps
# faster than an sdlclkp_4 at any load, and light groups, such as an SRAM
# with a few registers, are faster still.
set liberty [lindex $::env(SLOW_LIB_FILES) 0]
set handle [open $liberty]
set ::liberty_text [read $handle]
close $handle

proc liberty_table {cell related pin kind} {
    set start [string first "cell (\"$cell\")" $::liberty_text]
    if {$start < 0} {
        error "core_leaves: no cell $cell in Liberty"
    }
    set end [string first "\n    cell (" $::liberty_text [expr {$start + 1}]]
    set text [string range $::liberty_text $start $end]
    set pin_start [string first "pin (\"$pin\")" $text]
    set timing [string first "timing () \{" $text $pin_start]
    while {$timing >= 0} {
        set next [string first "timing () \{" $text [expr {$timing + 1}]]
        set block [string range $text $timing [expr {$next < 0 ? "end" : $next}]]
        set table [string first "$kind (" $block]
        if {[string first "related_pin : \"$related\"" $block] >= 0 && $table >= 0} {
            set block [string range $block $table end]
            regexp {index_1\s*\("([^"]*)"\)} $block -> first
            regexp {index_2\s*\("([^"]*)"\)} $block -> second
            regexp {values\s*\((.*?)\);} $block -> values
            set rows {}
            foreach {- row} [regexp -all -inline {"([^"]*)"} $values] {
                lappend rows [split [string map {" " ""} $row] ,]
            }
            return [list [split [string map {" " ""} $first] ,] [split [string map {" " ""} $second] ,] $rows]
        }
        set timing $next
    }
    error "core_leaves: no $kind of $cell $related to $pin in Liberty"
}

proc table_index {axis value} {
    set index 0
    while {$index < [llength $axis] - 2 && $value > [lindex $axis [expr {$index + 1}]]} {
        incr index
    }
    return $index
}

proc table_value {table slew load} {
    lassign $table first second rows
    set i [table_index $first $slew]
    set j [table_index $second $load]
    set x [expr {($slew - [lindex $first $i]) / ([lindex $first [expr {$i + 1}]] - [lindex $first $i])}]
    set y [expr {($load - [lindex $second $j]) / ([lindex $second [expr {$j + 1}]] - [lindex $second $j])}]
    set a [lindex $rows $i $j]
    set b [lindex $rows [expr {$i + 1}] $j]
    set c [lindex $rows $i [expr {$j + 1}]]
    set d [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
    return [expr {(1 - $x) * (1 - $y) * $a + $x * (1 - $y) * $b + (1 - $x) * $y * $c + $x * $y * $d}]
}

proc cell_timing {cell load} {
    if {![info exists ::cell_tables($cell)]} {
        lassign [expr {[string match *dlclkp* $cell] ? {CLK GCLK} : {A X}}] input output
        set ::cell_tables($cell) [list [liberty_table sky130_fd_sc_hd__$cell $input $output cell_rise] \
                                       [liberty_table sky130_fd_sc_hd__$cell $input $output rise_transition]]
    }
    lassign $::cell_tables($cell) delay slew
    set input_slew $::env(CORE_LEAF_INPUT_SLEW)
    return [list [table_value $delay $input_slew $load] [table_value $slew $input_slew $load]]
}

set copy_delays {}
foreach row $::leaf_rows {
    if {[lindex $row 1] eq "gated"} {
        lappend copy_delays [lindex [cell_timing sdlclkp_4 [lindex $row 3]] 0]
    }
}
set target [expr {[tcl::mathop::+ {*}$copy_delays] / double([llength $copy_delays])}]
set slew_limit [lindex [cell_timing sdlclkp_4 $::leaf_load_limit] 1]
set report [open $::env(REPORTS_DIR)/core_leaves.rpt w]
puts $report [format "# target delay %.3f ns at ss, output slew at most %.3f ns" $target $slew_limit]
puts $report [format "%-48s %-6s %-18s %5s %8s %8s %8s %8s" cell side master sinks load_fF span_um delay_ns slew_ns]
array set choices {}
foreach row $::leaf_rows {
    lassign $row inst side count load span
    set candidates [expr {$side eq "gated" ? $::env(CORE_LEAF_GATE_CELLS) : $::env(CORE_LEAF_FREE_CELLS)}]
    set best ""
    foreach cell $candidates {
        lassign [cell_timing $cell $load] delay slew
        if {$slew > $slew_limit} {
            continue
        }
        if {$best eq "" || abs($delay - $target) < abs([lindex $best 1] - $target)} {
            set best [list $cell $delay $slew]
        }
    }
    if {$best eq ""} {
        error "core_leaves: no cell of [join $candidates {, }] meets the slew limit at [format %.1f [expr {$load * 1e3}]] fF"
    }
    lassign $best cell delay slew
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    $inst setDoNotTouch 1
    incr choices($side,$cell)
    puts $report [format "%-48s %-6s %-18s %5d %8.1f %8.1f %8.3f %8.3f" [$inst getName] $side $cell $count \
                      [expr {$load * 1e3}] $span $delay $slew]
}
close $report
foreach key [lsort [array names choices]] {
    puts "core_leaves: [lindex [split $key ,] 0] side, $choices($key) [lindex [split $key ,] 1]"
}
puts [format "core_leaves: target delay %.3f ns at ss, cells chosen in core_leaves.rpt" $target]

# Keep the level's nets from the tree builder and from repair
foreach net $::core_leaf_nets {
    $net setDoNotTouch 1
}
puts "core_leaves: $copies gate copies added, $leaves free last-level cells"
