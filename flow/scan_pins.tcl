# Scan port edge

source [file join [file dirname [info script]] plan.tcl]

# The scan ports follow their chains along the middle of the south edge
# Every other port was placed before the first global placement.
set plan [plan_derive]
lassign [dict get $plan third 1] left right
set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
        lappend names [$bterm getName]
    }
}
if {[llength $names] != 32} {
    error "scan_pins: expected 32 scan ports, found [llength $names]"
}
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$left + 20}] [expr {$right - 20}]] -pin_names $names
puts "scan_pins: [llength $names] ports on the bottom edge"
