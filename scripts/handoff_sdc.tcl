# Standalone SDC of one mode

foreach variable {VIEW_DB SDC_SOURCE SDC_OUT VIEW_CORNERS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "handoff_sdc: $variable is not set"
    }
}
set source_sdc $::env(SDC_SOURCE)
set corners $::env(VIEW_CORNERS)

# Load the routed layout at every corner
# The port budgets count from a register picked at the mean clock arrival
# over all loaded corners, so every corner is loaded, each with its own
# libraries and parasitics.
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(VIEW_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}

# Record every constraint command that the project's SDC gives itself
# Commands that the budget procedures call on their own are not recorded.
set constraint_commands {
    create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
    set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition
    set_load set_logic_dc set_logic_one set_logic_zero set_max_capacitance set_max_delay
    set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance set_min_delay
    set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock set_sense
    set_timing_derate set_units set_wire_load_model set_wire_load_mode
}
# exceptions, whose reason goes above each copy that a loop makes
set exception_commands {
    group_path set_case_analysis set_clock_groups set_clock_sense set_data_check set_disable_timing
    set_false_path set_logic_dc set_logic_one set_logic_zero set_max_delay set_min_delay
    set_multicycle_path set_sense set_timing_derate
}
set source_path [file normalize $source_sdc]
set records {}
foreach command $constraint_commands {
    if {[info commands ::$command] eq ""} {
        continue
    }
    set original [namespace origin ::$command]
    rename ::$command {}
    proc ::$command {args} [string map [list COMMAND $command ORIGINAL $original] {
        set frame [info frame -1]
        if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $::source_path} {
            lappend ::records [list COMMAND [dict get $frame line] $args]
        }
        uplevel 1 [list ORIGINAL {*}$args]
    }]
}

# Refuse a constraint command that the recorder does not know
set channel [open $source_sdc]
set source_lines [split [read $channel] "\n"]
close $channel
set number 0
foreach line $source_lines {
    incr number
    if {[regexp {^\s*((?:set|create|remove|reset|unset|group)_\w+)} $line -> word]
        && $word ni $constraint_commands} {
        error "handoff_sdc: $source_sdc:$number: $word is not handled"
    }
}

# Run the project's SDC on the routed layout
set ::clock_tree_built 1
uplevel #0 [list source $source_sdc]
puts "handoff_sdc: [llength $records] constraint commands from $source_sdc"

# Name objects as plain SDC does
set design [current_design]
set bus_widths {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> base]} {
        dict incr bus_widths $base
    }
}

# Compare two sets of objects by name
proc same_set {objects reference} {
    expr {[lsort [lmap object $objects {get_full_name $object}]]
        eq [lsort [lmap object $reference {get_full_name $object}]]}
}

# Name ports, a whole bus by its pattern
proc port_patterns {ports} {
    set members {}
    set patterns {}
    foreach port $ports {
        set name [get_full_name $port]
        if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
            dict lappend members $base $name
        } else {
            lappend patterns $name
        }
    }
    dict for {base names} $members {
        if {[llength $names] == [dict get $::bus_widths $base]} {
            lappend patterns "$base\[*\]"
        } else {
            lappend patterns {*}$names
        }
    }
    return [lsort -dictionary $patterns]
}

# Write one argument of a command in plain SDC
proc render_argument {value} {
    if {$value eq $::design} {
        return {[current_design]}
    }
    set types [lsort -unique [lmap word $value {
        expr {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type] ? $type : ""}
    }]]
    if {[llength $value] == 0 || [llength $types] != 1 || [lindex $types 0] eq ""} {
        return [list $value]
    }
    switch $types {
        Port {
            if {[same_set $value [all_inputs]]} {
                return {[all_inputs]}
            }
            if {[same_set $value [all_outputs]]} {
                return {[all_outputs]}
            }
            return "\[get_ports {[join [port_patterns $value]]}\]"
        }
        Clock {
            if {[same_set $value [all_clocks]]} {
                return {[all_clocks]}
            }
            return "\[get_clocks {[join [lsort -dictionary [lmap clock $value {get_name $clock}]]]}\]"
        }
        Pin {
            return "\[get_pins {[join [lsort -dictionary [lmap pin $value {get_full_name $pin}]]]}\]"
        }
        Instance {
            return "\[get_cells {[join [lsort -dictionary [lmap cell $value {get_full_name $cell}]]]}\]"
        }
        Net {
            return "\[get_nets {[join [lsort -dictionary [lmap net $value {get_full_name $net}]]]}\]"
        }
        LibertyCell {
            return "\[get_lib_cells {[join [lsort -unique -dictionary [lmap cell $value {string cat */ [get_name $cell]}]]]}\]"
        }
    }
    error "handoff_sdc: no plain SDC form for objects of type $types"
}

# Find the comment blocks of the source
# Each block is {first last text}, with the code line that follows it.
set blocks {}
set first 0
set text {}
set number 0
foreach line [concat $source_lines [list ""]] {
    incr number
    if {[regexp {^\s*#} $line]} {
        if {!$first} {
            set first $number
        }
        lappend text [string trim $line]
        continue
    }
    if {$first} {
        lappend blocks [list $first [expr {$number - 1}] $text [string trim $line]]
        set first 0
        set text {}
    }
}

# Say where the budgets of a clock count from
proc arrival_note {clock pin} {
    set means {}
    foreach corner $::corners {
        lappend means [format "%.3f ns at %s" [mean_clock_arrival $clock $corner] $corner]
    }
    return [list \
        "# Budgets on $clock count from the clock arrival at [get_full_name $pin]," \
        "# the register clock pin nearest the mean arrival of $clock at every corner:" \
        "# [join $means {, }]."]
}

# Write the standalone SDC
set output {}
set emitted_until 0
set budget_clocks {}
set budgets 0
foreach record $records {
    lassign $record command line arguments

    # copy the comments up to this command, once
    foreach block $blocks {
        lassign $block block_first block_last block_text block_code
        if {$block_first <= $emitted_until || $block_last >= $line} {
            continue
        }
        if {[string match "source *" $block_code]} {
            continue
        }
        if {[llength $output] && [lindex $output end] ne ""} {
            lappend output ""
        }
        lappend output {*}$block_text
    }

    # repeat the reason of an exception when a loop goes round
    if {$line <= $emitted_until && $command in $exception_commands} {
        foreach block $blocks {
            if {[lindex $block 1] == $line - 1} {
                if {[lindex $output end] ne ""} {
                    lappend output ""
                }
                lappend output {*}[lindex $block 2]
            }
        }
    }
    set emitted_until [expr {max($emitted_until, $line)}]

    # note where the budgets of each clock count from
    set reference [lsearch -exact $arguments -reference_pin]
    if {$reference >= 0} {
        set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
        set pin [lindex $arguments $reference+1]
        if {![dict exists $budget_clocks $clock]} {
            dict set budget_clocks $clock [get_full_name $pin]
            if {[lindex $output end] ne ""} {
                lappend output ""
            }
            lappend output {*}[arrival_note $clock $pin]
        }
        incr budgets
    }

    lappend output [join [concat $command [lmap argument $arguments {render_argument $argument}]]]
}

# Name the script under the title
set header [list "# Standalone constraints, written by scripts/handoff_sdc.tcl from $source_sdc" \
    "# and the routed layout."]
set output [linsert $output [expr {[string match "#*" [lindex $output 0]] ? 1 : 0}] {*}$header]

# Refuse any trace of this machine or of Tcl beyond plain commands
set number 0
foreach line $output {
    incr number
    if {[regexp {(^|[\s\{\["])/(opt|work|var|tmp|home|usr|root)\M} $line]
        || [regexp {^\s*(source|set|foreach|for|if|proc)\M} $line]} {
        error "handoff_sdc: line $number of the output is not plain SDC: $line"
    }
}
set channel [open $::env(SDC_OUT) w]
puts $channel [join $output "\n"]
close $channel
dict for {clock pin} $budget_clocks {
    puts "handoff_sdc: budgets on $clock count from $pin"
}
puts "handoff_sdc: $budgets budgets resolved, $::env(SDC_OUT) written"
