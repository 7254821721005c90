# Clock pins and root cells

source [file join [file dirname [info script]] plan.tcl]

set plan [plan_derive]
set block [ord::get_db_block]
lassign [dict get $plan die] die_left die_bottom die_right die_top
lassign [dict get $plan core] core_left core_bottom core_right core_top
set centre [expr {($die_left + $die_right) / 2.0}]

# Pin places along the north edge
# dclk1's third is centred on the core clocks, so its pins sit 40 um east
# of them.
set pin_x [dict create core_clk $centre scan_clk [expr {$centre - 20}]]
foreach domain {0 1 2} {
    lassign [dict get $plan third $domain] third_left third_right
    set x [expr {($third_left + $third_right) / 2.0}]
    if {$domain == 1} {
        set x [expr {$x + 40}]
    }
    dict set pin_x dclk$domain $x
    dict set pin_x gclk$domain [expr {$x + 10}]
}
dict for {port x} $pin_x {
    if {[$block findBTerm $port] eq "NULL"} {
        error "clock_roots: no port $port"
    }
    place_pin -pin_name $port -layer $::env(IO_PLACER_V) -location [list $x $die_top] -force_to_die_boundary
    puts [format "clock_roots: pin %-8s at x %.2f um" $port $x]
}

# Find a free legal place near the top of the core
# Only taps are placed so far, so the search needs nothing but their boxes.
set band_low [plan_dbu [expr {$core_top - 30}]]
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] > $band_low} {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set top_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $band_low} {
        lappend top_rows [list [[$row getBBox] yMin] $row]
    }
}
set top_rows [lsort -integer -decreasing -index 0 $top_rows]

proc root_spot {inst x_um} {
    upvar taken taken top_rows top_rows
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set want [plan_dbu $x_um]
    foreach entry $top_rows {
        set row [lindex $entry 1]
        set site_width [[$row getSite] getWidth]
        set row_box [$row getBBox]
        set origin [$row_box xMin]
        set y [$row_box yMin]
        set base [expr {round(double($want - $width / 2 - $origin) / $site_width)}]
        for {set step 0} {$step < 400} {incr step} {
            set offset [expr {($step % 2) ? -(($step + 1) / 2) : ($step / 2)}]
            set x [expr {$origin + ($base + $offset) * $site_width}]
            if {$x < $origin || $x + $width > [$row_box xMax]} {
                continue
            }
            set free 1
            foreach box $taken {
                lassign $box left bottom right top
                if {$x < $right && $x + $width > $left && $y < $top && $y + $height > $bottom} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
                return
            }
        }
    }
    error "clock_roots: no room for [$inst getName] near x $x_um um"
}

# Loads of a net whose master matches a pattern, on a given pin
proc root_loads {net master_pattern pin} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match $master_pattern [[$inst getMaster] getName]]
            && [[$iterm getMTerm] getName] eq $pin} {
            lappend found $inst
        }
    }
    return $found
}

# Put each clock mux, and each domain's root gate, under its pin
foreach port {core_clk dclk0 dclk1 dclk2} {
    set muxes [root_loads [[$block findBTerm $port] getNet] *mux2* A0]
    if {[llength $muxes] != 1} {
        error "clock_roots: expected one clock mux on $port, found [llength $muxes]"
    }
    set mux [lindex $muxes 0]
    set x [dict get $pin_x $port]
    root_spot $mux $x
    set_dont_touch [get_cells [$mux getName]]
    puts "clock_roots: [$mux getName] under $port"
    if {$port eq "core_clk"} {
        continue
    }
    set gates [root_loads [[$mux findITerm X] getNet] *dlclkp* CLK]
    if {[llength $gates] != 1} {
        error "clock_roots: expected one root gate behind the $port mux, found [llength $gates]"
    }
    set gate [lindex $gates 0]
    root_spot $gate [expr {$x + 10}]
    set_dont_touch [get_cells [$gate getName]]
    puts "clock_roots: [$gate getName] under $port"
}
