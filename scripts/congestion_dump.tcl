# Congestion dump of the first global route

foreach variable {CONGESTION_DB CONGESTION_SDC CONGESTION_LIBS CONGESTION_OUT FLOW_DIR PLATFORM_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "congestion_dump: $variable is not set"
    }
}
set out $::env(CONGESTION_OUT)
file mkdir $out

# Load the clock tree stage, as the global route stage does
foreach lib $::env(CONGESTION_LIBS) {
    read_liberty $lib
}
read_db $::env(CONGESTION_DB)
read_sdc $::env(CONGESTION_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(MIN_ROUTING_LAYER) met1
set ::env(MAX_ROUTING_LAYER) met4
set ::env(MIN_CLK_ROUTING_LAYER) met3
source $::env(FLOW_DIR)/global_route_pre.tcl

# Route as the stage does and keep the routes
pin_access
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 30 -verbose
write_global_route_segments $out/segments.txt
puts "congestion_dump: routes in $out/segments.txt"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Write a box in database units
proc dump_box {handle kind layer box args} {
    puts $handle [join [list $kind $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$args] " "]
}

# Write a master's shape moved to its instance
proc dump_shape {handle kind transform shape args} {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL"} {
        return
    }
    set box [odb::Rect]
    $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    $transform apply $box
    dump_box $handle $kind [$layer getName] $box {*}$args
}

# Tracks, macros and obstacles
set handle [open $out/obstacles.txt w]
puts $handle "die [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
foreach name {met1 met2 met3 met4} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        puts $handle "tracks $name H [$grid getGridY]"
    } else {
        puts $handle "tracks $name V [$grid getGridX]"
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set transform [$inst getTransform]
    if {[$master isBlock]} {
        dump_box $handle macro - [$inst getBBox] [$inst getName] [$inst getOrient]
        foreach shape [$master getObstructions] {
            dump_shape $handle obstacle $transform $shape
        }
        foreach term [$master getMTerms] {
            foreach mpin [$term getMPins] {
                foreach shape [$mpin getGeometry] {
                    dump_shape $handle obstacle $transform $shape
                }
            }
        }
        continue
    }

    # Cell shapes on met1 other than the rails
    foreach shape [$master getObstructions] {
        if {[[$shape getTechLayer] getName] eq "met1"} {
            dump_shape $handle obstacle $transform $shape
        }
    }
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$term getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "met1"} {
                    dump_shape $handle obstacle $transform $shape
                }
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                dump_box $handle obstacle [[$sbox getTechLayer] getName] $sbox
            }
        }
    }
}
close $handle
puts "congestion_dump: obstacles in $out/obstacles.txt"

# Nets with their pins and the cells' places
set handle [open $out/nets.txt w]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms "[$inst getName]|[[$inst getMaster] getName]|[[$iterm getMTerm] getName]|[$iterm getIoType]"
    }
    foreach bterm [$net getBTerms] {
        lappend terms "PORT|port|[$bterm getName]|[$bterm getIoType]"
    }
    puts $handle "[$net getName]\t[$net getSigType]\t[join $terms { }]"
}
close $handle
set handle [open $out/cells.txt w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $handle "[$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle
puts "congestion_dump: nets and cells in $out"
