# Read-back of the hand-off views

foreach variable {CHECK_KIND CHECK_CORNER CHECK_MODE CHECK_VIEWS CHECK_WORK CHECK_LEFS CHECK_LIBS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "check_views: $variable is not set"
    }
}
set kind $::env(CHECK_KIND)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set label "$corner $mode $kind"

# Name a view, which must be there and hold something
proc view {name} {
    set path [file join $::env(CHECK_VIEWS) $name]
    if {![file exists $path]} {
        error "check_views: $name is missing"
    }
    if {[file size $path] == 0} {
        error "check_views: $name is empty"
    }
    return $path
}

# Check that the SDC stands alone
# Every line is a comment or a plain constraint command, and none names a
# file of this machine.
set sdc [view $mode.sdc]
set sdc_commands {
    all_clocks all_inputs all_outputs create_clock create_generated_clock current_design group_path
    set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
    set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive
    set_driving_cell set_false_path set_fanout_load set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc set_logic_one
    set_logic_zero set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
    set_max_transition set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path
    set_output_delay set_propagated_clock set_sense set_timing_derate set_units set_wire_load_model
    set_wire_load_mode
}
set channel [open $sdc]
set sdc_lines [split [read $channel] "\n"]
close $channel
set number 0
foreach line $sdc_lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[lindex [split $line] 0] ni $sdc_commands} {
        error "check_views: $mode.sdc:$number is no plain constraint: $line"
    }
    if {[regexp {(^|[\s\{\["])/(opt|work|var|tmp|home|usr|root)\M} $line]} {
        error "check_views: $mode.sdc:$number names a file of this machine: $line"
    }
}
puts "check_views: $label: $mode.sdc has [llength $sdc_lines] lines of plain SDC"

# Read the technology and the cells
puts "check_views: $label: reading"
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

if {$kind eq "macro"} {
    # Read the block as a macro
    read_lef [view kowloon_skb.lef]
    set master [[ord::get_db] findMaster kowloon_skb]
    if {$master eq "NULL" || ![$master isBlock]} {
        error "check_views: kowloon_skb.lef has no block named kowloon_skb"
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$mterm getName]
        }
    }
    # Read the mode's own timing model
    set model kowloon_skb_$corner
    if {$mode ne "func"} {
        append model _$mode
    }
    read_liberty [view $model.lib]
    set cell [get_lib_cells -quiet $model/kowloon_skb]
    if {[llength $cell] != 1} {
        error "check_views: $model.lib has no cell kowloon_skb in a library $model"
    }
    set arc_sets [$cell timing_arc_sets]
    set arcs [llength $arc_sets]
    if {$arcs == 0} {
        error "check_views: $model.lib holds no timing arcs"
    }

    # The pins that the mode holds by case analysis have no arc
    set timed_pins {}
    foreach arc_set $arc_sets {
        dict set timed_pins [[$arc_set from] bus_name] 1
        dict set timed_pins [[$arc_set to] bus_name] 1
    }
    set held {}
    foreach line $sdc_lines {
        if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]*)\}\]} $line -> ports]} {
            lappend held {*}$ports
        }
    }
    if {![llength $held]} {
        error "check_views: $mode.sdc holds no pin by case analysis"
    }
    foreach pin $held {
        if {[dict exists $timed_pins $pin]} {
            error "check_views: $model.lib has arcs on $pin, which $mode.sdc holds by case analysis"
        }
    }

    # Place it in a top of its own, with the netlist's ports
    set channel [open [view kowloon_skb.v]]
    set netlist [read $channel]
    close $channel
    set names {}
    set declarations {}
    set connections {}
    foreach {- direction range name} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $netlist] {
        lappend names $name
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    if {![llength $names]} {
        error "check_views: kowloon_skb.v declares no ports"
    }
    set top [file join $::env(CHECK_WORK) kowloon_skb_top_$corner.v]
    set channel [open $top w]
    puts $channel "module kowloon_skb_top ([join $names {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  kowloon_skb u_kowloon_skb ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $top
    link_design kowloon_skb_top
    set instance_pins [lmap pin [get_pins u_kowloon_skb/*] {regsub {^u_kowloon_skb/} [get_full_name $pin] ""}]
    if {[lsort $instance_pins] ne [lsort $lef_pins]} {
        error "check_views: the pins of kowloon_skb.lef and $model.lib differ from the netlist's ports"
    }
    set untimed {}
    foreach pin $lef_pins {
        if {![dict exists $timed_pins $pin] && $pin ni $held} {
            lappend untimed [regsub {\[\d+\]$} $pin {[*]}]
        }
    }
    puts "check_views: $label: static pins [join [lsort $held] {, }],\
        other pins without an arc: [join [lsort -unique $untimed] {, }]"

    # Move the budgets to the clock pins
    # The reference registers lie inside the model, whose arcs hold the
    # tree. A copy of the SDC is read in which each budget takes the clock
    # arrival at its reference pin that the netlist session measured, late
    # for input maxima and output minima and early for the others.
    set channel [open [file join $::env(CHECK_WORK) ${mode}_${corner}_arrivals.txt]]
    set arrivals [read $channel]
    close $channel
    set boundary [file join $::env(CHECK_WORK) ${mode}_${corner}_boundary.sdc]
    set channel [open $boundary w]
    foreach line $sdc_lines {
        if {[regexp {^(set_(input|output)_delay) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] -(max|min) (\S+) (.*)$} \
                $line -> command direction before pin side delay after]} {
            lassign [dict get $arrivals $pin] early late
            set arrival [expr {($direction eq "input") == ($side eq "max") ? $late : $early}]
            set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
            set line [format "%s %s -%s %.4f %s" $command $before $side $delay $after]
        }
        puts $channel $line
    }
    close $channel
    read_sdc $boundary
    set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts [format "check_views: %s: read a block of %.2f x %.2f um with %d pins and %d timing arc sets" \
        $label [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}] \
        [llength $lef_pins] $arcs]
} else {
    # Read the netlist with the corner's parasitics
    read_verilog [view kowloon_skb.v]
    link_design kowloon_skb
    read_spef [view kowloon_skb_$corner.spef]
    read_sdc $sdc
    puts "check_views: $label: read [llength [get_cells *]] cells"

    # Every driver with a load has its parasitics
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
        error "check_views: kowloon_skb_$corner.spef leaves drivers partly unannotated"
    }
    set unloaded 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
            set driver [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
            set net [get_nets -quiet -of_objects $driver]
            if {$net ne "" && $net ne "NULL"
                && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                error "check_views: kowloon_skb_$corner.spef has no parasitics for $name, which drives a load"
            }
            incr unloaded
        }
    }
    puts "check_views: $label: every loaded net annotated, $unloaded drivers without a load left out"

    # Measure the clock arrival at each reference pin, for the macro session
    set arrivals {}
    foreach pin [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [join $sdc_lines "\n"]]] {
        regexp {\{([^\}]*)\}} $pin -> name
        dict set arrivals $name [list [get_property [get_pins $name] arrival_min_rise] \
            [get_property [get_pins $name] arrival_max_rise]]
    }
    set channel [open [file join $::env(CHECK_WORK) ${mode}_${corner}_arrivals.txt] w]
    puts $channel $arrivals
    close $channel
}
puts "check_views: $label: read"

# Time the views
puts "check_views: $label: check_setup"
check_setup -verbose
with_output_to_variable setup {
    report_worst_slack -max -digits 4
}
with_output_to_variable hold {
    report_worst_slack -min -digits 4
}
if {![regexp {worst slack max (\S+)} $setup -> setup_slack]
    || ![regexp {worst slack min (\S+)} $hold -> hold_slack]} {
    error "check_views: $label: no worst slack in the report"
}

if {$setup_slack eq "INF" || $hold_slack eq "INF"} {
    error "check_views: $label: no path is timed, setup $setup_slack, hold $hold_slack"
}
puts "check_views: $label: worst setup slack $setup_slack, worst hold slack $hold_slack"

# The netlist, its parasitics and the SDC repeat the slack of the layout
if {$kind eq "netlist" && [info exists ::env(CHECK_SLACK_TABLE)] && $::env(CHECK_SLACK_TABLE) ne ""} {
    set channel [open $::env(CHECK_SLACK_TABLE)]
    set setup_worst {}
    set hold_worst {}
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 1] eq $corner} {
            foreach {column variable} {3 setup_worst 5 hold_worst} {
                set value [lindex $line $column]
                if {$value ne "-" && ([set $variable] eq "" || $value < [set $variable])} {
                    set $variable $value
                }
            }
        }
    }
    close $channel
    # Both reports round to 0.1 ps, so they may part by one in the last digit.
    if {$setup_worst eq "" || abs($setup_worst - $setup_slack) > 0.00015
        || abs($hold_worst - $hold_slack) > 0.00015} {
        error "check_views: $label: the layout has setup $setup_worst and hold $hold_worst, the views\
            $setup_slack and $hold_slack"
    }
    puts "check_views: $label: the layout has the same worst slack"
}
puts "check_views: $label: pass"
