# Timestamp crossing window

proc fail {message} {
    puts "timestamp_window: FAIL: $message"
    exit 1
}

# Read the inputs from the environment
foreach name {WINDOW_CORNER WINDOW_LIBS WINDOW_DB WINDOW_SPEF WINDOW_SDC WINDOW_LAYOUT_SDC FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(WINDOW_CORNER)
foreach file [list {*}$::env(WINDOW_LIBS) $::env(WINDOW_DB) $::env(WINDOW_SPEF) \
                  $::env(WINDOW_SDC) $::env(WINDOW_LAYOUT_SDC)] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "corner $corner: no file $file"
    }
}
set source_pattern {u_timestamp.gray_q\[*}
if {[info exists ::env(WINDOW_SOURCE)] && $::env(WINDOW_SOURCE) ne ""} {
    set source_pattern $::env(WINDOW_SOURCE)
}
set entry_pattern {u_fifo%d.gen_entry\[*\].entry_q\[*}
if {[info exists ::env(WINDOW_ENTRY)] && $::env(WINDOW_ENTRY) ne ""} {
    set entry_pattern $::env(WINDOW_ENTRY)
}

# Load one corner only
# Several corners in one session were seen to mix their delays.
define_corners $corner
foreach lib $::env(WINDOW_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(WINDOW_DB)

# Read the routed parasitics and the constraints behind the tree
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
read_spef -corner $corner $::env(WINDOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WINDOW_SDC)
set_propagated_clock [all_clocks]
puts "timestamp_window: corner $corner layout $::env(WINDOW_DB)"
puts "timestamp_window: corner $corner parasitics $::env(WINDOW_SPEF)"
puts "timestamp_window: corner $corner constraints $::env(WINDOW_SDC)"

# Check the core period against the layout's own constraints
set core_clock [get_clocks -quiet core_clk]
if {[llength $core_clock] != 1} {
    fail "corner $corner: no clock core_clk"
}
set period [get_property $core_clock period]
set layout_sdc [open $::env(WINDOW_LAYOUT_SDC)]
set layout_text [read $layout_sdc]
close $layout_sdc
if {![regexp {create_clock -name core_clk -period ([0-9.]+)} $layout_text -> layout_period]} {
    fail "corner $corner: no core_clk period in $::env(WINDOW_LAYOUT_SDC)"
}
if {abs($period - $layout_period) > 1e-6} {
    fail "corner $corner: core_clk period $period differs from the layout's $layout_period (set CORE_PERIOD_NS)"
}
puts "timestamp_window: corner $corner period [format %.3f $period]"

# Arrivals at a pin by clock and edge, as rise min, rise max, fall min and
# fall max, with "---" for a transition that does not arrive
proc clock_arrivals {pin} {
    with_output_to_variable text {
        report_arrival -digits 4 $pin
    }
    set result {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} $line \
                  -> clock edge rise_min rise_max fall_min fall_max]} {
            fail "unparsed arrival line at [get_full_name $pin]: $line"
        }
        foreach value [list $rise_min $rise_max $fall_min $fall_max] {
            if {$value ne "---" && ![string is double -strict $value]} {
                fail "unparsed arrival at [get_full_name $pin]: $line"
            }
        }
        dict set result "$clock $edge" [list $rise_min $rise_max $fall_min $fall_max]
    }
    return $result
}

# Earliest and latest data arrival at a pin from the rising edge of one clock
proc data_arrival {pin clock} {
    set arrivals [clock_arrivals $pin]
    if {[dict keys $arrivals] ne [list "$clock ^"]} {
        fail "[get_full_name $pin] has arrivals of \{[dict keys $arrivals]\}, not of $clock ^ alone"
    }
    lassign [dict get $arrivals "$clock ^"] rise_min rise_max fall_min fall_max
    if {"---" in [list $rise_min $rise_max $fall_min $fall_max]} {
        fail "[get_full_name $pin] lacks a rising or a falling arrival"
    }
    return [list [expr {min($rise_min, $fall_min)}] [expr {max($rise_max, $fall_max)}]]
}

# Earliest and latest rise at a clock pin from the rising edge of its clock
proc clock_arrival {pin clock} {
    set arrivals [clock_arrivals $pin]
    foreach key [dict keys $arrivals] {
        if {[lindex $key 0] ne $clock} {
            fail "[get_full_name $pin] is reached by [lindex $key 0] as well as $clock"
        }
    }
    if {![dict exists $arrivals "$clock ^"]} {
        fail "[get_full_name $pin] has no arrival of the rising edge of $clock"
    }
    lassign [dict get $arrivals "$clock ^"] rise_min rise_max fall_min fall_max
    if {$rise_min eq "---" || $fall_min ne "---"} {
        fail "[get_full_name $pin] does not rise at the rising edge of $clock"
    }
    return [list $rise_min $rise_max]
}

# Find the Gray count registers and their clock arrivals
set source_clocks {}
set launch_early ""
set launch_late ""
foreach cell [get_cells *] {
    if {![string match $source_pattern [get_full_name $cell]]} {
        continue
    }
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] != 1} {
        fail "corner $corner: source register [get_full_name $cell] has no CLK pin"
    }
    lassign [clock_arrival $pin core_clk] early late
    if {$launch_early eq "" || $early < $launch_early} {
        set launch_early $early
    }
    if {$launch_late eq "" || $late > $launch_late} {
        set launch_late $late
    }
    dict set source_clocks [get_full_name $pin] 1
}
if {[dict size $source_clocks] == 0} {
    fail "corner $corner: no source register matches $source_pattern"
}
puts [format "timestamp_window: corner %s sources %d launch_clock %.3f %.3f" \
          $corner [dict size $source_clocks] $launch_early $launch_late]

# Measure each domain's entry registers that sample the count
foreach domain {0 1 2} {
    set pattern [format $entry_pattern $domain]
    set capture_clock dclk$domain
    set endpoints 0
    set entries {}
    set masters {}
    set data_early ""
    set data_late ""
    set clock_early ""
    set clock_late ""
    set setup_low ""
    set setup_high ""
    set hold_low ""
    set hold_high ""
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {![string match $pattern $name]} {
            continue
        }
        set data_pin [get_pins -quiet $name/D]
        set clock_pin [get_pins -quiet $name/CLK]
        if {[llength $data_pin] != 1 || [llength $clock_pin] != 1} {
            continue
        }

        # keep the registers fed by the count alone
        set fed 0
        set other {}
        foreach start [get_fanin -to $data_pin -startpoints_only] {
            if {[dict exists $source_clocks [get_full_name $start]]} {
                set fed 1
            } else {
                lappend other [get_full_name $start]
            }
        }
        if {!$fed} {
            continue
        }
        if {[llength $other] > 0} {
            fail "corner $corner: $name/D is fed by [lindex $other 0] as well as the count"
        }
        incr endpoints
        if {![regexp {gen_entry\[([0-9]+)\]} $name -> entry]} {
            set entry $name
        }
        dict set entries $entry 1
        dict set masters [get_property $cell ref_name] 1

        # take the data and capture clock arrivals
        lassign [data_arrival $data_pin core_clk] early late
        if {$data_early eq "" || $early < $data_early} {
            set data_early $early
            set data_early_pin $name/D
        }
        if {$data_late eq "" || $late > $data_late} {
            set data_late $late
            set data_late_pin $name/D
        }
        lassign [clock_arrival $clock_pin $capture_clock] early late
        if {$clock_early eq "" || $early < $clock_early} {
            set clock_early $early
        }
        if {$clock_late eq "" || $late > $clock_late} {
            set clock_late $late
        }

        # take setup and hold of both data transitions
        set checks {}
        foreach edge [get_timing_edges -from $clock_pin -to $data_pin] {
            set role [lindex [get_property $edge full_name] end]
            if {$role ne "setup" && $role ne "hold"} {
                continue
            }
            foreach property {delay_max_rise delay_max_fall} {
                set value [get_property $edge $property]
                if {![string is double -strict $value]} {
                    fail "corner $corner: $role of $name has no value for $property"
                }
                lappend checks $role $value
            }
        }
        foreach role {setup hold} {
            if {[lsearch -exact $checks $role] < 0} {
                fail "corner $corner: $name has no $role check from CLK to D"
            }
        }
        foreach {role value} $checks {
            set low ${role}_low
            set high ${role}_high
            if {[set $low] eq "" || $value < [set $low]} {
                set $low $value
            }
            if {[set $high] eq "" || $value > [set $high]} {
                set $high $value
            }
        }
    }
    if {$endpoints == 0} {
        fail "corner $corner domain $domain: no entry register matching $pattern samples the count"
    }

    # arrival of the forwarded clock at its port
    lassign [clock_arrival [get_ports gclk$domain] ${capture_clock}_gclk] port_early port_late

    # Bound the window with the largest setup and the largest hold of any
    # register and transition, which is no narrower than the window of any
    # one register.
    set start [expr {$data_early - $clock_late - $hold_high}]
    set end [expr {$data_late - $clock_early + $setup_high}]
    set clean_end [expr {$period + $start}]
    puts [format "timestamp_window: corner %s domain %d endpoints %d entries %d cells %s" \
              $corner $domain $endpoints [dict size $entries] [join [lsort [dict keys $masters]] ,]]
    puts [format "timestamp_window: corner %s domain %d earliest data at %s, latest at %s" \
              $corner $domain $data_early_pin $data_late_pin]
    puts [format "timestamp_window: corner %s domain %d data %.3f %.3f clock %.3f %.3f setup %.3f %.3f hold %.3f %.3f window %.3f %.3f" \
              $corner $domain $data_early $data_late $clock_early $clock_late \
              $setup_low $setup_high $hold_low $hold_high $start $end]
    # shift the window to the edge at the gclk port
    puts [format "timestamp_window: corner %s domain %d gclk_port %.3f %.3f gclk_window %.3f %.3f" \
              $corner $domain $port_early $port_late [expr {$start + $port_early}] [expr {$end + $port_late}]]
    if {$end >= $clean_end} {
        fail [format "corner %s domain %d: the window %.3f to %.3f ns is a core period or wider" \
                  $corner $domain $start $end]
    }
    puts [format "timestamp_window: corner %s domain %d carries k-3 at a dclk edge from E(k) + %.3f to E(k+1) + %.3f, and k-4 or k-3 from E(k) + %.3f to E(k) + %.3f" \
              $corner $domain $end $start $start $end]
}
puts "timestamp_window: corner $corner done"
