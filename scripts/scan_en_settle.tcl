# Settle time of scan_en

foreach variable {SETTLE_DB SETTLE_LIBS SETTLE_SPEF} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "scan_en_settle: $variable is not set"
    }
}

# Read the routed layout at one corner
foreach lib $::env(SETTLE_LIBS) {
    read_liberty $lib
}
read_db $::env(SETTLE_DB)
read_spef $::env(SETTLE_SPEF)
puts "scan_en_settle: parasitics from $::env(SETTLE_SPEF)"

# Time scan_en alone
# Both modes hold scan_en by case analysis, so neither SDC times its tree.
# A virtual clock launches it at 0 ns, with the port driver and the late
# derate that the modes give every input.
create_clock -name scan_en_change -period 100.0
set_input_delay 0.0 -clock scan_en_change [get_ports scan_en]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports scan_en]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Collect the select pins of the scan flops and the test enables of the gates
# A spare flop's SCE is tied low until an ECO stitches it into a chain, so
# it is counted and left out.
set flop_pins {}
set gate_pins {}
set spares 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match spare_* [get_full_name $cell]]} {
        incr spares
    } elseif {[string match sky130_fd_sc_hd__sdf* $master]} {
        lappend flop_pins [get_pins [get_full_name $cell]/SCE]
    } elseif {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
        lappend gate_pins [get_pins [get_full_name $cell]/SCE]
    }
}
puts "scan_en_settle: [llength $flop_pins] scan flop SCE pins, [llength $gate_pins] clock gate SCE pins, $spares spare cells left out"
if {![llength $flop_pins] || ![llength $gate_pins]} {
    error "scan_en_settle: no scan flop or no clock gate found"
}

# Find the latest arrival of either edge in each group
proc latest {label pins} {
    set worst_time -1.0
    set worst_pin ""
    set worst_edge ""
    set missing {}
    foreach pin $pins {
        set reached 0
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_max_$edge]
            if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
                continue
            }
            set reached 1
            if {$arrival > $worst_time} {
                set worst_time $arrival
                set worst_pin [get_full_name $pin]
                set worst_edge $edge
            }
        }
        if {!$reached} {
            lappend missing [get_full_name $pin]
        }
    }
    if {[llength $missing]} {
        error "scan_en_settle: [llength $missing] $label pins get no arrival from scan_en: [lrange $missing 0 4]"
    }
    puts [format "scan_en_settle: %s latest %.3f ns at %s (%s)" $label $worst_time $worst_pin $worst_edge]
    return [list $worst_time $worst_pin $worst_edge]
}

# Take the later of the two groups
set worst [latest "scan flop" $flop_pins]
set gates [latest "clock gate" $gate_pins]
if {[lindex $gates 0] > [lindex $worst 0]} {
    set worst $gates
}
lassign $worst settle pin edge

# Print the latest path in full
report_checks -from [get_ports scan_en] -${edge}_to [get_pins $pin] -unconstrained -path_delay max \
    -format full -fields {fanout capacitance slew} -digits 3
puts [format "scan_en_settle: settle time %.3f ns, latest at %s" $settle $pin]
