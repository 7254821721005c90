# Pin edges

source [file join [file dirname [info script]] plan.tcl]

set ::pin_plan [plan_derive]
set block [ord::get_db_block]

# Edge of each port, by name
proc pin_region {name} {
    if {[regexp {^link(\d)_} $name -> domain] || [regexp {^drstn_(\d)$} $name -> domain]} {
        lassign [dict get $::pin_plan third $domain] left right
        return [format "top:%.2f-%.2f" $left $right]
    }
    if {[regexp {^(host_|trigger$|core_rst_n$|test_mode$|scan_en$|scan_in\[|scan_out\[)} $name]} {
        return "bottom:*"
    }
    if {[string match {pass_in_*} $name]} {
        return "left:*"
    }
    if {[string match {pass_out_*} $name]} {
        return "right:*"
    }
    error "pins: no edge for port $name"
}

set groups [dict create]
set fixed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] in {FIRM LOCKED COVER}} {
        incr fixed
        continue
    }
    dict lappend groups [pin_region [$bterm getName]] [$bterm getName]
}
dict for {region names} $groups {
    set_io_pin_constraint -region $region -pin_names $names
    puts "pins: [llength $names] ports on $region"
}
puts "pins: $fixed ports fixed before"
