# Functional ECO: route the changed nets with every other net held

# Read the edited layout from its DEF
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set changed [dict create]
set file [open $::env(ECO_CHANGED_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
        error "eco_route: changed net $name is not in the layout"
    }
    dict set changed $name 1
}
close $file
puts "eco_route: [dict size $changed] changed nets to route"

# Hold every other net as special wiring
# The router lays neighbouring nets and clock trunks anew when it routes a
# net beside them, whatever their wire type. A special net is never routed,
# and its shapes stay in place as obstructions for the changed nets.
set held 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held with $held_shapes shapes"

# Keep the changed nets one track off the long clock wires
# Held nets routed again beside a clock trunk added up to 22 fF to it and
# 23 ps to the core clock at ss. Each clock wire of met2 to met4 longer than
# 10 um gets an obstruction one pitch wider on each side, in this session
# only, so no changed net runs in the next track along it.
set obstructions 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getName] ni {met2 met3 met4}} {
                continue
            }
            set pitch [$layer getPitch]
            set dx [expr {[$box xMax] - [$box xMin]}]
            set dy [expr {[$box yMax] - [$box yMin]}]
            if {max($dx, $dy) < 10 * [$block getDbUnitsPerMicron]} {
                continue
            }
            if {$dx > $dy} {
                odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] - $pitch}] \
                    [$box xMax] [expr {[$box yMax] + $pitch}]
            } else {
                odb::dbObstruction_create $block $layer [expr {[$box xMin] - $pitch}] [$box yMin] \
                    [expr {[$box xMax] + $pitch}] [$box yMax]
            }
            incr obstructions
        }
    }
}
puts "eco_route: $obstructions obstructions along clock wires"

# Route the changed nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1

# Check the routes without the obstructions
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
detailed_route -check_only -output_drc $::env(ECO_OUT)/route_check.rpt -verbose 1
set file [open $::env(ECO_OUT)/route_check.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
if {$violations} {
    error "eco_route: $violations routing violations, see $::env(ECO_OUT)/route_check.rpt"
}
puts "eco_route: no routing violation with the obstructions taken out"

# Check that every changed net is routed
set unrouted {}
dict for {name value} $changed {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "eco_route: [llength $unrouted] changed nets have no route: [lrange $unrouted 0 9]"
}

# Release the held nets, whose special shapes the DEF cannot carry
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
    }
}
write_def $::env(ECO_OUT)/routed.def
puts "eco_route: routes in $::env(ECO_OUT)/routed.def"
