# Pin plan

source [file join [file dirname [info script]] plan.tcl]

# Place the clock pins and the clock root cells first
source [file join [file dirname [info script]] clock_roots.tcl]

set ::pin_plan [plan_derive]
set block [ord::get_db_block]

# Positions along one edge that placed pins already take
# Only pins on the same edge count, so that the pass_out pins take the rows
# of their pass_in pins.
proc pin_taken {edge} {
    set die [[ord::get_db_block] getDieArea]
    set taken {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            continue
        }
        set box [$bterm getBBox]
        set on_edge [switch $edge {
            top { expr {[$box yMax] == [$die yMax]} }
            bottom { expr {[$box yMin] == [$die yMin]} }
            left { expr {[$box xMin] == [$die xMin]} }
            right { expr {[$box xMax] == [$die xMax]} }
        }]
        if {!$on_edge} {
            continue
        }
        if {$edge in {top bottom}} {
            lappend taken [plan_um [$box xCenter]]
        } else {
            lappend taken [plan_um [$box yCenter]]
        }
    }
    return $taken
}

# Spread ports in the given order over a stretch of one edge
# Every slot keeps 4 um from a pin placed before.
proc pin_spread {names edge low high} {
    lassign [dict get $::pin_plan die] die_left die_bottom die_right die_top
    set count [llength $names]
    if {$count == 0} {
        error "pins: no ports for $edge $low-$high"
    }
    set taken [pin_taken $edge]
    set slots {}
    set steps [expr {$count + [llength $taken] + 1}]
    set step [expr {($high - $low) / double($steps)}]
    for {set index 1} {$index < $steps} {incr index} {
        set position [expr {$low + $index * $step}]
        set free 1
        foreach other $taken {
            if {abs($other - $position) < 4.0} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend slots $position
        }
    }
    if {[llength $slots] < $count} {
        error "pins: [llength $slots] free places for $count ports on $edge $low-$high"
    }
    set layer [expr {$edge in {top bottom} ? $::env(IO_PLACER_V) : $::env(IO_PLACER_H)}]
    foreach name $names position [lrange $slots 0 [expr {$count - 1}]] {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            error "pins: no port $name"
        }
        switch $edge {
            top { set location [list $position $die_top] }
            bottom { set location [list $position $die_bottom] }
            left { set location [list $die_left $position] }
            right { set location [list $die_right $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
            $bpin setPlacementStatus FIRM
        }
    }
    puts [format "pins: %3d ports on %s %.1f-%.1f um, %s to %s" $count $edge $low $high \
              [lindex $names 0] [lindex $names end]]
}

proc bus_names {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Link ports along the third of the north edge of their domain
foreach domain {0 1 2} {
    lassign [dict get $::pin_plan third $domain] left right
    set names [concat [bus_names link${domain}_data 64] [bus_names link${domain}_side 8] \
                   link${domain}_valid link${domain}_ready drstn_$domain]
    pin_spread $names top [expr {$left + 20}] [expr {$right - 20}]
}

# Host, trigger, reset and test ports along the middle of the south edge
# They face the core logic in the middle of the south band.
lassign [dict get $::pin_plan third 1] left right
set names [concat host_cmd_valid [bus_names host_cmd_data 32] host_cmd_ready \
               trigger core_rst_n test_mode scan_en \
               host_out_valid [bus_names host_out_data 64] host_out_ready]
pin_spread $names bottom [expr {$left + 20}] [expr {$right - 20}]

# Pass-through bus at the height of the bus channel, bit 0 lowest
# Both ends keep the same order, so the bus runs straight across.
lassign [dict get $::pin_plan bus_band] low high
pin_spread [concat [bus_names pass_in_data 256] pass_in_valid] left [expr {$low + 10}] [expr {$high - 10}]
pin_spread [concat [bus_names pass_out_data 256] pass_out_valid] right [expr {$low + 10}] [expr {$high - 10}]

# Leave only the scan ports to the pin placer
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}
        && ![regexp {^scan_(in|out)\[} [$bterm getName]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins: ports without a place: [lrange $unplaced 0 9]"
}
