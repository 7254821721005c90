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
set split_file [setting CLOCK_SPLIT_ROWS [file rootname $rows_file].split.tsv]
set spef [setting CLOCK_SPEF none]
set platform [setting CLOCK_PLATFORM $::env(FLOW_HOME)/platforms/sky130hd]

set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set sram_kit $pdk/sky130_sram_macros
set liberty_files [setting CLOCK_LIBS \
    "$pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib $sram_kit/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"]
set lef_files [setting CLOCK_LEFS \
    "$platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef $sram_kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]

# The specification's limits decide the result, on insertion for every
# clock and on skew by clock name. The aims of the release are reported
# beside them and decide nothing.
set insertion_target 3.5
set skew_targets {core_clk 0.6 dclk0 0.5 dclk1 0.5 dclk2 0.5}
set insertion_aim 3.2
set skew_aims {core_clk 0.5}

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
array set sink_latencies {}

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
        lappend sink_latencies($clock_name) [list $name $latency]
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
    puts [format "aim %-10s insertion %.3f ns against %.1f, %s" $clock_name [lindex $figures 3] $insertion_aim \
              [expr {[lindex $figures 3] <= $insertion_aim ? "met" : "missed"}]]
    if {[dict exists $skew_aims $clock_name]} {
        set aim [dict get $skew_aims $clock_name]
        puts [format "aim %-10s skew %.3f ns against %.1f, %s" $clock_name [lindex $figures 4] $aim \
                  [expr {[lindex $figures 4] <= $aim ? "met" : "missed"}]]
    }
}

# Split of the latest path
# Each sink is traced back to its clock port, and the latest sink behind
# each clock mux is split at the mux, at the root (the first clock gate
# after the mux, else the mux itself) and at the first net of the path
# that has more than one load. The time below the last kept cell, such as
# an entry gate copy, is given too, from a database that keeps dont_touch.
# A cell that is no buffer, inverter, mux or clock gate fails the report,
# since the split would not hold.
proc clock_cell_kind {ref} {
    if {[regexp {__mux2_\d+$} $ref]} {
        return mux
    } elseif {[regexp {__mux2i_\d+$} $ref]} {
        return inverting_mux
    } elseif {[regexp {__s?dlclkp_\d+$} $ref]} {
        return gate
    } elseif {[regexp {__(clk)?inv_\d+$|__clkinvlp_\d+$|__bufinv_\d+$} $ref]} {
        return inverter
    } elseif {[regexp {__(clk)?buf_\d+$|__bufbuf_\d+$|__clkdlybuf4s\d+_\d+$|__dlygate4sd\d_\d+$|__dlymetal6s\ds_\d+$} $ref]} {
        return buffer
    }
    return ""
}

# Input pin of a cell that carries the clock
proc clock_input {cell clock_name} {
    set found {}
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[lsearch -exact [clock_names $input] $clock_name] >= 0} {
            lappend found $input
        }
    }
    if {[llength $found] != 1} {
        error "[get_full_name $cell] has [llength $found] inputs that carry $clock_name"
    }
    return [lindex $found 0]
}

proc net_loads {net} {
    return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                  + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}

# Clock mux ahead of a net, kept for each net
array set mux_memo {}

proc mux_ahead {net clock_name depth} {
    global mux_memo
    set name [get_full_name $net]
    if {[info exists mux_memo($clock_name,$name)]} {
        return $mux_memo($clock_name,$name)
    }
    if {$depth > 100} {
        error "no clock port within 100 cells of $name"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
        set result ""
    } elseif {[llength $drivers] > 1} {
        error "$name has [llength $drivers] drivers"
    } else {
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set kind [clock_cell_kind [get_property $cell ref_name]]
        if {$kind eq ""} {
            error "[get_full_name $cell] ([get_property $cell ref_name]) stands in the path of $clock_name"
        }
        if {[string match *mux $kind]} {
            set result [get_full_name $cell]
        } else {
            set input [clock_input $cell $clock_name]
            set result [mux_ahead [get_nets -of_objects $input] $clock_name [expr {$depth + 1}]]
        }
    }
    set mux_memo($clock_name,$name) $result
    return $result
}

# Pins from the clock port to a sink, with the edge that each one sees
proc clock_path {sink clock_name} {
    set pin [get_pins $sink]
    set edge [expr {[string match *_N [get_property $pin lib_pin_name]] ? "fall" : "rise"}]
    set stops [list [list $pin $edge sink ""]]
    for {set depth 0} {$depth <= 100} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            error "[get_full_name $pin] is on no net"
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 0} {
            set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
            if {[llength $ports] != 1} {
                error "[get_full_name $net] has no driver and no input port"
            }
            return [linsert $stops 0 [list [lindex $ports 0] $edge port ""]]
        }
        set driver [lindex $drivers 0]
        set cell [get_cells -of_objects $driver]
        set kind [clock_cell_kind [get_property $cell ref_name]]
        if {$kind eq ""} {
            error "[get_full_name $cell] ([get_property $cell ref_name]) stands in the path of $clock_name"
        }
        set stops [linsert $stops 0 [list $driver $edge $kind [get_full_name $cell]]]
        if {$kind in {inverter inverting_mux}} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set pin [clock_input $cell $clock_name]
        set stops [linsert $stops 0 [list $pin $edge $kind [get_full_name $cell]]]
    }
    error "no clock port within 100 cells of $sink"
}

proc stop_arrival {object edge} {
    set arrival [get_property $object arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no arrival at [get_full_name $object]"
    }
    return $arrival
}

# Split one path into its four parts
proc split_path {stops clock} {
    lassign [lindex $stops 0] port edge
    set waveform [$clock waveform]
    set origin [sta::time_sta_ui [lindex $waveform [expr {$edge eq "fall"}]]]

    # cells of the path, each with its arrivals and its output's loads
    set cells {}
    foreach {input output} [lrange $stops 1 end-1] {
        lassign $input input_pin input_edge kind name
        lassign $output output_pin output_edge
        lappend cells [list $kind $name [stop_arrival $input_pin $input_edge] \
                           [stop_arrival $output_pin $output_edge] [net_loads [get_nets -of_objects $output_pin]]]
    }
    lassign [lindex $stops end] sink sink_edge
    set sink_arrival [stop_arrival $sink $sink_edge]

    # mux, root and first branch
    set mux -1
    for {set index 0} {$index < [llength $cells]} {incr index} {
        if {[string match *mux [lindex $cells $index 0]]} {
            set mux $index
            break
        }
    }
    if {$mux < 0} {
        error "no clock mux on the path to [get_full_name $sink]"
    }
    set root $mux
    if {[lindex $cells [expr {$mux + 1}] 0] eq "gate"} {
        set root [expr {$mux + 1}]
    }
    set branch [expr {[llength $cells] - 1}]
    for {set index $root} {$index < [llength $cells]} {incr index} {
        if {[lindex $cells $index 4] > 1} {
            set branch $index
            break
        }
    }

    # last kept cell below the branch, such as a region buffer or a gate copy
    set kept_leaf -
    set block [ord::get_db_block]
    for {set index [expr {[llength $cells] - 1}]} {$index > $branch} {incr index -1} {
        set inst [$block findInst [lindex $cells $index 1]]
        if {$inst ne "NULL" && [$inst isDoNotTouch]} {
            set kept_leaf [expr {$sink_arrival - [lindex $cells $index 2]}]
            break
        }
    }

    set mux_in [lindex $cells $mux 2]
    set root_out [lindex $cells $root 3]
    set branch_out [lindex $cells $branch 3]
    return [list [lindex $cells $mux 1] [lindex $cells $root 1] \
                [expr {$mux_in - $origin}] [expr {$root_out - $mux_in}] [expr {$branch_out - $root_out}] \
                [expr {$sink_arrival - $branch_out}] $kept_leaf [expr {$sink_arrival - $origin}] \
                [expr {$branch - $root}] [expr {[llength $cells] - 1 - $branch}]]
}

# Write one path pin by pin to the log
proc print_path {stops clock_name} {
    foreach stop $stops {
        lassign $stop object edge kind name
        set ref ""
        if {$name ne ""} {
            set ref [get_property [get_cells $name] ref_name]
        }
        puts [format "path %-64s %-4s %8.3f  %s" [get_full_name $object] $edge [stop_arrival $object $edge] $ref]
    }

    # one line for each cell: its delay and the loads of its output
    set level 0
    foreach {input output} [lrange $stops 1 end-1] {
        lassign $input input_pin input_edge kind name
        lassign $output output_pin output_edge
        set delay [expr {[stop_arrival $output_pin $output_edge] - [stop_arrival $input_pin $input_edge]}]
        set wire [expr {[stop_arrival [lindex $stops [expr {2 * $level + 3}] 0] [lindex $stops [expr {2 * $level + 3}] 1]]
                        - [stop_arrival $output_pin $output_edge]}]
        puts [format "level %-10s %2d %-44s %-28s %-9s %7.3f %7.3f %5d" $clock_name $level $name \
                  [get_property [get_cells $name] ref_name] $kind $delay $wire [net_loads [get_nets -of_objects $output_pin]]]
        incr level
    }
}

set split_rows {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![info exists sink_latencies($clock_name)]} {
        continue
    }

    # latest sink behind each clock mux
    array unset latest_behind
    if {[catch {
        foreach entry $sink_latencies($clock_name) {
            lassign $entry name latency
            set mux [mux_ahead [get_nets -of_objects [get_pins $name]] $clock_name 0]
            if {![info exists latest_behind($mux)] || $latency > [lindex $latest_behind($mux) 1]} {
                set latest_behind($mux) $entry
            }
        }
    } message]} {
        puts "clock_report: split of $clock_name failed: $message"
        incr failures
        continue
    }

    foreach mux [lsort [array names latest_behind]] {
        set sink [lindex $latest_behind($mux) 0]
        if {[catch {
            set stops [clock_path $sink $clock_name]
            set parts [split_path $stops $clock]
        } message]} {
            puts "clock_report: split of $clock_name at $sink failed: $message"
            incr failures
            continue
        }
        puts "path $clock_name, latest sink behind [lindex $parts 0]"
        print_path $stops $clock_name
        lappend split_rows [list $clock_name $sink {*}$parts]
    }
}

# Arrival at the pass-through registers, for the neighbour's end of the bus
foreach {stage pattern} {first u_pass.stage1_* second u_pass.stage2_*} {
    if {![info exists sink_latencies(core_clk)]} {
        break
    }
    set arrivals {}
    foreach entry $sink_latencies(core_clk) {
        if {[string match $pattern [lindex $entry 0]]} {
            lappend arrivals [lindex $entry 1]
        }
    }
    if {[llength $arrivals] == 0} {
        puts "clock_report: no pass-through register of the $stage stage"
        incr failures
        continue
    }
    lassign [statistics $arrivals] count low mean high
    puts [format "pass %-6s stage %4d registers, core_clk %.3f to %.3f ns, mean %.3f" $stage $count $low $high $mean]
}

# Free against gated registers on each net of the level above the last
# A gated register counts on the net at the clock pin of the nearest gate
# above it, a free one on the net at the input of the cell that drives it.
# Each net that carries both sides gives the difference of their mean
# arrivals, free minus gated.
proc upper_side {pin clock_name} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 100} {incr depth} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return ""
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set kind [clock_cell_kind [get_property $cell ref_name]]
        if {$kind eq "gate"} {
            return [list gated [get_full_name [get_nets -of_objects [clock_input $cell $clock_name]]]]
        }
        if {$kind ni {buffer inverter}} {
            return ""
        }
        set upstream [get_nets -of_objects [clock_input $cell $clock_name]]
        if {$depth == 0} {
            set free_net [get_full_name $upstream]
        }
        if {![net_is_gated $upstream 0]} {
            return [list free $free_net]
        }
        set net $upstream
    }
    return ""
}

set upper_file [file rootname $rows_file].upper.tsv
set handle [open $upper_file w]
foreach clock_name [lsort [array names sink_latencies]] {
    array unset side_arrivals
    foreach entry $sink_latencies($clock_name) {
        lassign $entry name latency
        if {[dict exists $macro_clock_pins $name]} {
            continue
        }
        if {[catch {upper_side [get_pins $name] $clock_name} side] || $side eq ""} {
            continue
        }
        lappend side_arrivals([lindex $side 1],[lindex $side 0]) $latency
    }
    set nets [lsort -unique [lmap key [array names side_arrivals] {lindex [split $key ,] 0}]]
    set differences {}
    set shared 0
    foreach net $nets {
        set counts {}
        set means {}
        foreach side {gated free} {
            if {[info exists side_arrivals($net,$side)]} {
                lassign [statistics $side_arrivals($net,$side)] count - mean
                lappend counts $count
                lappend means $mean
            } else {
                lappend counts 0
                lappend means -
            }
        }
        set difference -
        if {[lindex $counts 0] > 0 && [lindex $counts 1] > 0} {
            set difference [format %.3f [expr {[lindex $means 1] - [lindex $means 0]}]]
            lappend differences $difference
            incr shared
        }
        puts $handle [join [list $mode $corner $clock_name $net {*}$counts \
                                {*}[lmap value $means {expr {$value eq "-" ? "-" : [format %.3f $value]}}] $difference] "\t"]
    }
    if {$shared > 0} {
        lassign [statistics $differences] - low mean high
        puts [format "upper %-10s %4d nets, %4d with both sides, free minus gated %.3f to %.3f ns, mean %.3f" \
                  $clock_name [llength $nets] $shared $low $high $mean]
    } else {
        puts [format "upper %-10s %4d nets, none with both sides" $clock_name [llength $nets]]
    }
}
close $handle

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

# split table
set handle [open $split_file w]
puts [format "%-5s %-10s %-26s %8s %8s %8s %8s %9s %8s %5s %4s" \
          split clock mux pin_mux mux_root root_br br_leaf kept_leaf total trunk tree]
foreach row $split_rows {
    lassign $row clock_name sink mux root pin_mux mux_root root_branch branch_leaf kept_leaf total trunk tree
    set numbers {}
    foreach value [list $pin_mux $mux_root $root_branch $branch_leaf $kept_leaf $total] {
        if {[string is double -strict $value]} {
            set value [format %.3f $value]
        }
        lappend numbers $value
    }
    puts [format "%-5s %-10s %-26s %8s %8s %8s %8s %9s %8s %5d %4d" split $clock_name $mux {*}$numbers $trunk $tree]
    puts $handle [join [list $mode $corner $clock_name $mux $root $sink {*}$numbers $trunk $tree] "\t"]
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
