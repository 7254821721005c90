# Rail via stacks

# Keep one rail via stack in eight along each rail, each rail a strap later
# than the one below, so that the stacks of neighbouring rails do not line
# up. Global routing counts every met2 and met3 pad of a stack against its
# whole gcell, and with a stack on every rail each met4 strap took about a
# quarter of the met3 tracks across the bus channel. A rail fed every
# 217 um raised the worst static drop from 0.45 to 3.36 mV, within the 3% limit. A rail
# piece that would keep no stack keeps its middle one.
set keep_every 8

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Number each net's met4 straps west to east
set ::rail_strap_xs [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set xs {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "met4" && [$sbox getWireShapeType] eq "STRIPE"} {
                lappend xs [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            }
        }
    }
    dict set ::rail_strap_xs [$net getName] [lsort -integer -unique $xs]
}

# Strap of a net under a point, by the nearest strap centre
proc rail_vias_strap {net x} {
    set xs [dict get $::rail_strap_xs $net]
    set position [lsearch -integer -bisect $xs $x]
    set best [expr {max(0, $position)}]
    if {$position + 1 < [llength $xs] && abs([lindex $xs [expr {$position + 1}]] - $x) < abs([lindex $xs $best] - $x)} {
        set best [expr {$position + 1}]
    }
    return $best
}

# Collect the rails and the shapes of each stack
set rails [dict create]
set stacks [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || ![regexp {^via[234]_[345]_} [$via getName]]} {
                    continue
                }
            } else {
                set layer [[$sbox getTechLayer] getName]
                if {$layer eq "met1" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
                    dict lappend rails "[$net getName] $y" [list [$sbox xMin] [$sbox xMax]]
                    continue
                }
                if {$layer ni {met2 met3} || [$sbox getDX] > 4 * $dbu || [$sbox getDY] > 4 * $dbu} {
                    continue
                }
            }
            set strap [rail_vias_strap [$net getName] $x]
            dict lappend stacks "[$net getName] $y" [list $x $strap $sbox]
        }
    }
}

# Thin out the stacks of each rail piece
set kept 0
set removed 0
dict for {rail pieces} $rails {
    set rail_index [expr {[lindex $rail 1] / $row_height / 2}]
    set shapes [expr {[dict exists $stacks $rail] ? [dict get $stacks $rail] : {}}]
    foreach piece $pieces {
        lassign $piece x1 x2
        set here [dict create]
        foreach shape $shapes {
            lassign $shape x strap sbox
            if {$x >= $x1 && $x <= $x2} {
                dict lappend here $strap $sbox
            }
        }
        set straps [lsort -integer [dict keys $here]]
        set keep [lmap strap $straps {expr {($strap + $rail_index) % $keep_every == 0 ? $strap : [continue]}}]
        if {[llength $keep] == 0 && [llength $straps] > 0} {
            set keep [list [lindex $straps [expr {[llength $straps] / 2}]]]
        }
        foreach strap $straps {
            if {$strap in $keep} {
                incr kept
                continue
            }
            foreach sbox [dict get $here $strap] {
                odb::dbSBox_destroy $sbox
            }
            incr removed
        }
    }
}
puts "rail_vias: $kept rail via stacks kept, $removed removed"
