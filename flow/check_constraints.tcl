# Constraint check of the placed design

set passed 0
set failed 0

proc verdict {ok item detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $item: $detail"
    } else {
        incr failed
        puts "FAIL $item: $detail"
    }
}

proc finish {} {
    global passed failed
    puts "check_constraints: $passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

foreach name {PLACED_DB CHECK_SDC CHECK_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        verdict 0 inputs "$name is not set"
        finish
    }
}
foreach path [concat $::env(PLACED_DB) $::env(CHECK_SDC) $::env(CHECK_LIBS)] {
    if {![file readable $path]} {
        verdict 0 inputs "cannot read $path"
        finish
    }
}
set mode [file rootname [file tail $::env(CHECK_SDC)]]

# Read the design and the constraints
puts "check_constraints: $mode, reading $::env(PLACED_DB)"
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED_DB)
set ::clock_tree_built 0
puts "check_constraints: $mode, reading $::env(CHECK_SDC)"
with_output_to_variable sdc_log {read_sdc $::env(CHECK_SDC)}
set messages {}
foreach line [split $sdc_log "\n"] {
    if {[regexp {\[(WARNING|ERROR)\s} $line] || [regexp {^(Warning|Error)} $line]} {
        lappend messages [string trim $line]
    }
}
verdict [expr {[llength $messages] == 0}] "$mode read" \
    "[llength $messages] warnings or errors while reading: [lrange $messages 0 4]"

# Ports that are the source of a generated clock
# A forwarded clock leaves on its own port, which is a clock source and
# carries no data check, so the timer lists it as an open output.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_ports -quiet [get_full_name $source]] ne ""} {
            lappend clock_ports [get_full_name $source]
        }
    }
}
puts "check_constraints: $mode, clock source ports {[lsort $clock_ports]}"

# Clock pins held at a constant
# The second port of every SRAM is tied off, so its clock pin is constant.
proc tied_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match *__conb_* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}

# Run the timer's own check and sort what it lists
with_output_to_variable setup_log {check_setup -verbose}
set kind ""
set unparsed {}
array set listed {}
foreach line [split $setup_log "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Warning: There (?:are|is) (\d+) (.*?)\.?$} $line -> count what]} {
        set kind $what
        set listed($kind) {}
        continue
    }
    if {$kind ne "" && [regexp {^\s+(\S+)} $line -> name]} {
        lappend listed($kind) $name
        continue
    }
    lappend unparsed $line
}
verdict [expr {[llength $unparsed] == 0}] "$mode check_setup output" \
    "[llength $unparsed] lines not understood: [lrange $unparsed 0 2]"

set open_ports {}
set open_pins {}
set tied {}
set other {}
foreach kind [array names listed] {
    foreach name $listed($kind) {
        if {[regexp {output ports? missing|unconstrained endpoint} $kind] && $name in $clock_ports} {
            lappend open_ports $name
        } elseif {[regexp {unclocked} $kind] && [tied_pin $name]} {
            lappend tied $name
        } elseif {[regexp {unconstrained endpoint} $kind]} {
            lappend open_pins $name
        } else {
            lappend other "$kind: $name"
        }
    }
}
puts "check_constraints: $mode, [llength [lsort -unique $open_ports]] forwarded clock ports and [llength $tied] tied clock pins set aside"
verdict [expr {[llength $open_pins] == 0}] "$mode endpoints" \
    "[llength $open_pins] unconstrained endpoints: [lrange $open_pins 0 9]"
verdict [expr {[llength $other] == 0}] "$mode ports and clocks" \
    "[llength $other] other findings: [lrange $other 0 9]"

finish
