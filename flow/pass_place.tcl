# Pass-through stage placement

# The flow sources this file inside a procedure, and the procedures below
# read these tables.
global dbu rows row_height row_bottoms taken
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc pass_is_flop {inst} {
    return [regexp {__s?df[a-z]+_\d+$} [[$inst getMaster] getName]]
}

proc pass_is_buffer {inst} {
    return [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

# Flops that a net reaches through buffers
proc pass_loads {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[pass_is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend flops $inst
        } elseif {[pass_is_buffer $inst]} {
            lappend flops {*}[pass_loads [[$inst findITerm X] getNet]]
        }
    }
    return $flops
}

# Flop that drives a net through buffers
proc pass_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[pass_is_flop $inst]} {
            return $inst
        } elseif {[pass_is_buffer $inst]} {
            return [pass_driver [[$inst findITerm A] getNet]]
        }
    }
    return ""
}

# Find both stages of every bit from the ports
set bits {}
foreach bterm [$block getBTerms] {
    if {![regexp {^pass_in_(data\[(\d+)\]|valid)$} [$bterm getName] -> - index]} {
        continue
    }
    set label [expr {$index eq "" ? "valid" : $index}]
    set out_name [string map {pass_in_ pass_out_} [$bterm getName]]
    set first [pass_loads [$bterm getNet]]
    set second [pass_driver [[$block findBTerm $out_name] getNet]]
    if {[llength $first] != 1 || $second eq ""} {
        error "pass_place: [$bterm getName] reaches [llength $first] flops and $out_name has driver '$second'"
    }
    set first [lindex $first 0]
    if {[pass_driver [[$second findITerm D] getNet]] ne $first} {
        error "pass_place: [$second getName] is not fed by [$first getName]"
    }
    if {[[$second findITerm D] getNet] ne [[$first findITerm Q] getNet]} {
        error "pass_place: cells between [$first getName] and [$second getName]"
    }
    lappend bits [list $label $first $second [$bterm getBBox] [[$block findBTerm $out_name] getBBox]]
}
if {[llength $bits] != 257} {
    error "pass_place: [llength $bits] pass-through bits found, not 257"
}

# Rows by their lower edge
set rows [dict create]
foreach row [$block getRows] {
    dict lappend rows [lindex [$row getOrigin] 1] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_bottoms [lsort -integer [dict keys $rows]]

proc pass_row_of {y} {
    foreach bottom $::row_bottoms {
        if {$y >= $bottom && $y < $bottom + $::row_height} {
            return $bottom
        }
    }
    error "pass_place: no row at y [expr {$y / double($::dbu)}] um"
}

# Mark the fixed cells of the rows between the pins as taken
set pin_heights {}
foreach bit $bits {
    lappend pin_heights [[lindex $bit 3] yCenter] [[lindex $bit 4] yCenter]
}
set channel_low [expr {[pass_row_of [tcl::mathfunc::min {*}$pin_heights]] - 2 * $row_height}]
set channel_high [expr {[pass_row_of [tcl::mathfunc::max {*}$pin_heights]] + 3 * $row_height}]
array set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $channel_low || [$box yMin] >= $channel_high} {
        continue
    }
    foreach bottom $row_bottoms {
        if {$bottom < [$box yMax] && $bottom + $row_height > [$box yMin]} {
            lappend taken($bottom) [list [$box xMin] [$box xMax]]
        }
    }
}

proc pass_taken {bottom} {
    return [expr {[info exists ::taken($bottom)] ? $::taken($bottom) : {}}]
}

# Put a cell on the free sites nearest a point of its row
# A macro can split a row into pieces. The pieces are searched in the
# database's order, unless a layout setting (PASS_NEAREST_PIECE) asks for
# the piece that holds the point, or else the nearest one, first: in the
# database's order a point east of a split goes to the west piece's end.
proc pass_put {inst bottom centre {spare 0}} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set pieces [dict get $::rows $bottom]
    if {[info exists ::env(PASS_NEAREST_PIECE)] && $::env(PASS_NEAREST_PIECE) eq "1"} {
        set distances {}
        foreach row $pieces {
            set box [$row getBBox]
            lappend distances [list [expr {max(0, [$box xMin] - $centre, $centre - [$box xMax])}] $row]
        }
        set pieces {}
        foreach entry [lsort -real -index 0 $distances] {
            lappend pieces [lindex $entry 1]
        }
    }
    foreach row $pieces {
        set site [[$row getSite] getWidth]
        set box [$row getBBox]
        set origin [$box xMin]
        set home [expr {$origin + round(($centre - $width / 2.0 - $origin) / double($site)) * $site}]
        set span [expr {([$box xMax] - $origin) / $site}]
        for {set step 0} {$step < $span} {incr step} {
            foreach x [list [expr {$home + $step * $site}] [expr {$home - $step * $site}]] {
                if {$x < $origin || $x + $width + $spare * $site > [$box xMax]} {
                    continue
                }
                set free 1
                foreach interval [pass_taken $bottom] {
                    if {$x < [lindex $interval 1] && $x + $width + $spare * $site > [lindex $interval 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    lappend ::taken($bottom) [list $x [expr {$x + $width + $spare * $site}]]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x $bottom
                    $inst setPlacementStatus FIRM
                    return [expr {$x + $width / 2}]
                }
            }
        }
    }
    error "pass_place: no room for [$inst getName] in the row at [expr {$bottom / double($::dbu)}] um"
}

# Place stage 1 against the west edge and stage 2 against the east edge
# Each register takes the row of its own pin, so the bus stays in pin
# order. The pass_out pins lie about 180 um above the pass_in pins, so the
# repeaters step from the one row to the other along the way.
# The registers stay fixed to the end. Three free sites beside each let
# repair give it a larger size without an overlap.
# The registers that share a row stand 50 um apart, so that their port
# buffers, hold cells and first repeaters spread over a strip of about
# 200 um along the edge, where all of them in the first 60 um overflowed
# the horizontal tracks at global routing.
set placed {}
set slot_pitch [expr {50 * $dbu}]
array set in_slots {}
array set out_slots {}
foreach bit $bits {
    lassign $bit label first second in_box out_box
    set in_row [pass_row_of [$in_box yCenter]]
    set out_row [pass_row_of [$out_box yCenter]]
    set in_slot [expr {[info exists in_slots($in_row)] ? $in_slots($in_row) : 0}]
    set out_slot [expr {[info exists out_slots($out_row)] ? $out_slots($out_row) : 0}]
    set in_slots($in_row) [expr {$in_slot + 1}]
    set out_slots($out_row) [expr {$out_slot + 1}]
    set first_x [pass_put $first $in_row \
        [expr {[$core xMin] + [[$first getMaster] getWidth] / 2 + $in_slot * $slot_pitch}] 3]
    set second_x [pass_put $second $out_row \
        [expr {[$core xMax] - [[$second getMaster] getWidth] / 2 - $out_slot * $slot_pitch}] 3]
    lappend placed [list $label $first $second $in_row $out_row $first_x $second_x]
}
puts [format "pass_place: %d stage-1 and %d stage-2 registers against the west and east edges" \
          [llength $placed] [llength $placed]]

# Repeat each middle wire with twelve inv_2, the first beside stage 1
# An even count keeps the polarity. The routed pieces carry about 0.30 fF
# per um with their vias. At ss an inv_2 holds its output to 0.6 ns up to
# 81 fF, about 257 um of such wire, and to the 0.75 ns limit up to 320 um.
# The register drives only the short wire to the first inverter, and the
# other eleven split the rest into twelve pieces of about 267 um. The met3
# side-area rule allows 860 um on an inv_2 input that also sees the
# driver's diffusion, so slew sets the pitch.
# A layout setting may name a stronger repeater (PASS_REPEATER_CELL).
set repeater_cell sky130_fd_sc_hd__inv_2
if {[info exists ::env(PASS_REPEATER_CELL)] && $::env(PASS_REPEATER_CELL) ne ""} {
    set repeater_cell $::env(PASS_REPEATER_CELL)
}
set repeater_master [[ord::get_db] findMaster $repeater_cell]
set repeater_count 12
set repeaters 0
set longest 0.0
set kept {}
foreach bit $placed {
    lassign $bit label first second in_row out_row first_x second_x
    set source [[$first findITerm Q] getNet]
    set d_pin [$second findITerm D]
    $d_pin disconnect
    for {set index 1} {$index <= $repeater_count} {incr index} {
        set name "pass_repeat_${label}_$index"
        set inst [odb::dbInst_create $block $repeater_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$inst findITerm A] connect $source
        [$inst findITerm Y] connect $net
        if {$index == 1} {
            set start_x [pass_put $inst $in_row $first_x]
            set pitch [expr {($second_x - $start_x) / double($repeater_count)}]
            set longest [expr {max($longest, $pitch / $dbu)}]
        } else {
            set share [expr {($index - 1) / double($repeater_count)}]
            set row [expr {$in_row + round($share * ($out_row - $in_row) / $row_height) * $row_height}]
            pass_put $inst $row [expr {round($start_x + ($index - 1) * $pitch)}]
        }
        lappend kept $inst $net
        set source $net
        incr repeaters
    }
    $d_pin connect $source
}
global_connect

# Keep the repeaters and their nets from later repair
foreach object $kept {
    $object setDoNotTouch 1
}
puts [format "pass_place: %d %s repeaters on the middle wires, pitch up to %.1f um" $repeaters \
          [$repeater_master getName] $longest]
