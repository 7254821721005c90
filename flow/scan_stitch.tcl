# Scan chain stitching

# Place the pass-through stages first
# The chains follow the places of the flops, and a chain stitched before
# the stages part would run between the west and east edges.
source [file join [file dirname [info script]] pass_place.tcl]

set block [ord::get_db_block]
set domains {core_clk dclk0 dclk1 dclk2}
set chain_counts {core_clk 7 dclk0 3 dclk1 3 dclk2 3}
set chain_limit 1000

# Clock pin of a scan flop, and whether it fires on the falling edge
proc stitch_clock_pin {inst} {
    foreach pin {CLK CLK_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [list $iterm [expr {$pin eq "CLK_N"}]]
        }
    }
    error "scan_stitch: [$inst getName] has no clock pin"
}

# Functional clock ports behind a net
# The trace passes buffers, inverters, clock gates and the root muxes, and
# drops scan_clk, which every root mux also selects.
proc stitch_clock_inputs {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
        return {CLK}
    } elseif {[regexp {__mux2_} $master]} {
        return {A0 A1}
    } elseif {[regexp {__(clk)?(buf|inv|bufbuf|bufinv|invlp|dlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master]} {
        return {A}
    }
    error "scan_stitch: [$inst getName] ($master) stands in a clock path"
}

proc stitch_roots {net} {
    global stitch_root_memo
    if {[info exists stitch_root_memo($net)]} {
        return $stitch_root_memo($net)
    }
    set stitch_root_memo($net) {}
    set roots {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend roots [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        foreach pin [stitch_clock_inputs $inst] {
            set input_net [[$inst findITerm $pin] getNet]
            if {$input_net ne "NULL"} {
                lappend roots {*}[stitch_roots $input_net]
            }
        }
    }
    set roots [lsort -unique $roots]
    set stitch_root_memo($net) $roots
    return $roots
}

# Position of a point along a Hilbert curve over the die
proc stitch_hilbert {x y order} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            set swap $x
            set x $y
            set y $swap
        }
    }
    return $index
}

# Sort the scan flops into their domains
array unset stitch_root_memo
set die [$block getDieArea]
set cell_size [expr {max([$die dx], [$die dy]) / 1024.0}]
foreach domain $domains {
    set members($domain) {}
}
set skipped_roots {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [stitch_clock_pin $inst] clock_iterm falling
    set roots [lsearch -all -inline -not -exact [stitch_roots [$clock_iterm getNet]] scan_clk]
    if {[llength $roots] != 1 || [lsearch -exact $domains [lindex $roots 0]] < 0} {
        error "scan_stitch: [$inst getName] is clocked from {$roots}, not from one of {$domains}"
    }
    if {![$inst isPlaced]} {
        error "scan_stitch: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set hx [expr {int(([$box xCenter] - [$die xMin]) / $cell_size)}]
    set hy [expr {int(([$box yCenter] - [$die yMin]) / $cell_size)}]
    lappend members([lindex $roots 0]) [list [expr {!$falling}] [stitch_hilbert $hx $hy 10] $inst]
}

# Find the ports of chain k
proc stitch_port {name index} {
    set bterm [[ord::get_db_block] findBTerm "$name\[$index\]"]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name\[$index\]"
    }
    return $bterm
}

# Net on an output pin, made if there is none
proc stitch_output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "scan_net_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

# Remove the cells that drove a scan output before stitching
proc stitch_sweep {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"
            || ![regexp {__(buf|clkbuf|conb)_} [[$driver getMaster] getName]]} {
            return
        }
        set next "NULL"
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
            set next [$input getNet]
        }
        puts "scan_stitch: removed [$driver getName], which drove a scan output"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Cut each domain into its chains along the curve and stitch them
set chain 0
set longest 0
foreach domain $domains {
    set flops [lsort -integer -index 1 $members($domain)]
    set total [llength $flops]
    set parts [dict get $chain_counts $domain]
    if {$total < $parts} {
        error "scan_stitch: $domain has only $total scan flops"
    }
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $total / $parts}]
        set last [expr {($part + 1) * $total / $parts - 1}]

        # Falling-edge flops lead (lsort keeps the curve order among equals), so
        # that no bit passes two flops in one cycle
        set order {}
        foreach entry [lsort -integer -index 0 [lrange $flops $first $last]] {
            lappend order [lindex $entry 2]
        }

        # Never end on the first stage of a synchronizer
        set end [expr {[llength $order] - 1}]
        while {$end >= 0 && [string match *stage1_q* [[lindex $order $end] getName]]} {
            incr end -1
        }
        if {$end < 0} {
            error "scan_stitch: chain $chain holds only synchronizer first stages"
        }
        set tail [lindex $order $end]
        set order [lreplace $order $end $end]
        lappend order $tail

        # scan_in -> SCD ... Q -> SCD ... Q -> scan_out
        set source_net [[stitch_port scan_in $chain] getNet]
        if {$source_net eq "NULL"} {
            set source_net [odb::dbNet_create $block "scan_in_net_$chain"]
            [stitch_port scan_in $chain] connect $source_net
        }
        foreach flop $order {
            set scd [$flop findITerm SCD]
            $scd disconnect
            $scd connect $source_net
            set source_net [stitch_output_net [$flop findITerm Q]]
        }
        set out_port [stitch_port scan_out $chain]
        set old_net [$out_port getNet]
        $out_port disconnect
        $out_port connect $source_net
        stitch_sweep $old_net

        set length [llength $order]
        set longest [expr {max($longest, $length)}]
        puts [format "scan_stitch: chain %2d  %-8s %5d flops, ends at %s" \
                  $chain $domain $length [$tail getName]]
        incr chain
    }
}
puts "scan_stitch: $chain chains, longest $longest flops"
if {$longest > $chain_limit} {
    error "scan_stitch: the longest chain has $longest flops, over the limit of $chain_limit"
}
