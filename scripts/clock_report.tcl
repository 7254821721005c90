# Clock insertion and skew report

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "clock_report: $name is not set"
        exit 2
    }
    return $default
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "clock_report: cannot read $path"
        exit 2
    }
    return $path
}

set mode [setting CLOCK_MODE]
set corner [setting CLOCK_CORNER]
set database [need_file [setting CLOCK_DB]]
set sdc [need_file [setting CLOCK_SDC]]
set rows_file [setting CLOCK_ROWS]
set spef [setting CLOCK_SPEF none]
set platform [setting CLOCK_PLATFORM $::env(FLOW_HOME)/platforms/sky130hd]

set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set sram_kit $pdk/sky130_sram_macros
set liberty_files [setting CLOCK_LIBS \
    "$pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib $sram_kit/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"]
set lef_files [setting CLOCK_LEFS \
    "$platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef $sram_kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]

# Insertion target on every clock, skew targets by clock name
set insertion_target 3.5
set skew_targets {core_clk 0.6 dclk0 0.5 dclk1 0.5 dclk2 0.5}

# read the layout
foreach file $liberty_files {
    read_liberty [need_file $file]
}
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    foreach file $lef_files {
        read_lef [need_file $file]
    }
    read_def $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "clock_report: $database holds no design"
    exit 2
}

# constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
source [need_file $platform/setRC.tcl]
if {$spef ne "none"} {
    read_spef [need_file $spef]
    set parasitics "SPEF $spef"
} else {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        # Extract the routed wires, since read_spef is the only way to annotate the timer with them.
        set extracted [file rootname $rows_file].spef
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file [need_file $platform/rcx_patterns.rules]
        write_spef $extracted
        read_spef $extracted
        set parasitics "extraction"
    } else {
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
}
puts "clock_report: $mode at $corner, parasitics from $parasitics"

# A net lies on a gated branch when a clock gate drives it or any net ahead of it.
# Registers and ports end the walk, and the result is kept for each net.
array set gated_memo {}

proc net_is_gated {net depth} {
    global gated_memo
    set name [get_full_name $net]
    if {[info exists gated_memo($name)]} {
        return $gated_memo($name)
    }
    set gated_memo($name) 0
    if {$depth > 64} {
        return 0
    }
    set result 0
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[string match *dlclkp* [get_property $cell ref_name]]} {
            set result 1
            break
        }
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        set register 0
        foreach input $inputs {
            if {[get_property $input is_register_clock]} {
                set register 1
            }
        }
        if {$register} {
            continue
        }
        foreach input $inputs {
            set upstream [get_nets -quiet -of_objects $input]
            if {$upstream ne "" && [net_is_gated $upstream [expr {$depth + 1}]]} {
                set result 1
                break
            }
        }
    }
    set gated_memo($name) $result
    return $result
}

proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    return $names
}

# Latency of the sink's active edge, counted from that edge of the clock's waveform.
proc sink_latency {pin clock} {
    set waveform [$clock waveform]
    if {[string match *_N [get_property $pin lib_pin_name]]} {
        set edge [sta::time_sta_ui [lindex $waveform 1]]
        set arrival [get_property $pin arrival_max_fall]
    } else {
        set edge [sta::time_sta_ui [lindex $waveform 0]]
        set arrival [get_property $pin arrival_max_rise]
    }
    # An unreached pin reads as an infinite arrival.
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return [expr {$arrival - $edge}]
}

proc statistics {values} {
    set count [llength $values]
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [list $count $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

# SRAM clock pins, which all_registers may leave out
set macro_clock_pins {}
foreach cell [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[regexp {^clk[0-9]$} [get_property $pin lib_pin_name]]} {
            dict set macro_clock_pins [get_full_name $pin] 1
        }
    }
}

set rows {}
set failures 0

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sources [get_property $clock sources]

    # A clock on an output port has no sinks, so its latency is the arrival at that port.
    if {[get_property $clock is_generated]} {
        set port_sources {}
        foreach source $sources {
            if {[get_ports -quiet [get_full_name $source]] ne ""} {
                lappend port_sources $source
            }
        }
        if {[llength $port_sources] == [llength $sources] && [llength $sources] > 0} {
            set latencies {}
            foreach source $port_sources {
                set arrival [get_property [get_ports [get_full_name $source]] arrival_max_rise]
                if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                    lappend latencies $arrival
                }
            }
            if {[llength $latencies] == 0} {
                puts "clock_report: no arrival at the port of $clock_name"
                incr failures
                continue
            }
            set figures [statistics $latencies]
            set result [expr {[lindex $figures 3] <= $insertion_target ? "PASS" : "FAIL"}]
            if {$result eq "FAIL"} {
                incr failures
            }
            lappend rows [list $clock_name port {*}$figures $insertion_target - $result]
            continue
        }
    }

    # sinks of this clock, by branch
    set sinks [all_registers -clock $clock -clock_pins]
    foreach name [dict keys $macro_clock_pins] {
        lappend sinks [get_pins $name]
    }
    array unset branch_latencies
    array set branch_latencies {free {} gated {} sram {}}
    set unknown 0
    set seen {}
    set earliest {}
    set latest {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        # A register lists every clock pin of its cell, such as the tied second port of an SRAM.
        if {[lsearch -exact [clock_names $pin] $clock_name] < 0} {
            continue
        }
        set latency [sink_latency $pin $clock]
        if {$latency eq ""} {
            incr unknown
            continue
        }
        if {$earliest eq "" || $latency < [lindex $earliest 0]} {
            set earliest [list $latency $name]
        }
        if {$latest eq "" || $latency > [lindex $latest 0]} {
            set latest [list $latency $name]
        }
        if {[dict exists $macro_clock_pins $name]} {
            lappend branch_latencies(sram) $latency
        } elseif {[net_is_gated [get_nets -of_objects $pin] 0]} {
            lappend branch_latencies(gated) $latency
        } else {
            lappend branch_latencies(free) $latency
        }
    }
    if {$unknown > 0} {
        puts "clock_report: $clock_name has $unknown sinks without an arrival"
        incr failures
    }

    set everything [concat $branch_latencies(free) $branch_latencies(gated) $branch_latencies(sram)]
    if {[llength $everything] == 0} {
        puts "clock_report: $clock_name reaches no register or macro"
        incr failures
        lappend rows [list $clock_name all 0 - - - - $insertion_target - FAIL]
        continue
    }
    puts [format "clock_report: %s earliest %.3f ns at %s, latest %.3f ns at %s" $clock_name \
              [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
    foreach branch {free gated sram} {
        if {[llength $branch_latencies($branch)] > 0} {
            lappend rows [list $clock_name $branch {*}[statistics $branch_latencies($branch)] - - -]
        }
    }

    # verdict over every sink of the clock
    set figures [statistics $everything]
    set skew_target -
    if {[dict exists $skew_targets $clock_name]} {
        set skew_target [dict get $skew_targets $clock_name]
    }
    set result PASS
    if {[lindex $figures 3] > $insertion_target} {
        set result FAIL
    }
    if {$skew_target ne "-" && [lindex $figures 4] > $skew_target} {
        set result FAIL
    }
    if {$result eq "FAIL"} {
        incr failures
    }
    lappend rows [list $clock_name all {*}$figures $insertion_target $skew_target $result]
}

# table
set handle [open $rows_file w]
puts [format "%-16s %-6s %7s %8s %8s %8s %8s %7s %6s %s" \
          clock branch sinks min_ns mean_ns max_ns skew_ns max_ins max_skew result]
foreach row $rows {
    lassign $row clock_name branch count minimum mean maximum skew insertion skew_target result
    set numbers {}
    foreach value [list $minimum $mean $maximum $skew] {
        if {[string is double -strict $value]} {
            set value [format %.3f $value]
        }
        lappend numbers $value
    }
    puts [format "%-16s %-6s %7s %8s %8s %8s %8s %7s %6s %s" \
              $clock_name $branch $count {*}$numbers $insertion $skew_target $result]
    puts $handle [join [list $mode $corner $clock_name $branch $count {*}$numbers $insertion $skew_target $result] "\t"]
}
close $handle

if {[llength $rows] == 0} {
    puts "clock_report: no clock in $sdc"
    exit 1
}
if {$failures > 0} {
    puts "clock_report: $mode at $corner FAIL ($failures)"
    exit 1
}
puts "clock_report: $mode at $corner PASS"
exit 0
