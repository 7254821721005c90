# SRAM placement

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set plan [plan_derive]
plan_report $plan

# Place the nine slices
set srams [plan_sram_insts]
if {[llength $srams] != 9} {
    error "macro_place: expected 9 instances of $::plan_sram_master, found [llength $srams]"
}
foreach inst $srams {
    lassign [plan_macro_place $inst] domain slice
    set box [plan_macro_box $plan $domain $slice]
    set orient [plan_orientation $domain $slice]
    place_macro -macro_name [$inst getName] -location [lrange $box 0 1] -orientation $orient -exact
    set bbox [$inst getBBox]
    if {[$bbox xMin] != [plan_dbu [lindex $box 0]] || [$bbox yMin] != [plan_dbu [lindex $box 1]]
        || [$inst getOrient] ne $orient} {
        error "macro_place: [$inst getName] landed at [$bbox xMin] [$bbox yMin] [$inst getOrient]"
    }
    $inst setPlacementStatus FIRM
    puts [format "macro_place: %-28s ring %d slice %d %-4s at %.3f %.3f" \
              [$inst getName] $domain $slice $orient {*}[lrange $box 0 1]]
}

# Keep logic out of the channels between macros
# The placer otherwise fills them, and global routing overflows where they
# open into the bands. Tie cells still go there, because only global
# placement heeds a soft blockage.
lassign [dict get $plan macro] macro_width macro_height
set blocked {}
foreach slice {0 2} {
    set top [dict get $plan row_top $slice]
    if {$slice == 0} {
        set y_low [dict get $plan row_top 1]
        set y_high [expr {$top - $macro_height}]
    } else {
        set y_low $top
        set y_high [expr {$top + $::plan_tie_channel}]
    }
    foreach domain {0 1 2} {
        set x [dict get $plan column_left $domain]
        lappend blocked [list $x $y_low [expr {$x + $macro_width}] $y_high]
    }
}
set gap_left [expr {[dict get $plan column_left 1] + $macro_width}]
set gap_right [dict get $plan column_left 2]
lappend blocked [list $gap_left [expr {[dict get $plan row_top 1] - $macro_height}] \
                     $gap_right [dict get $plan row_top 0]]
lappend blocked [list $gap_left [expr {[dict get $plan row_top 2] - $macro_height}] \
                     $gap_right [expr {[dict get $plan row_top 2] + $::plan_tie_channel}]]
foreach region $blocked {
    create_blockage -region $region -soft
    puts [format "macro_place: soft blockage %.2f %.2f %.2f %.2f" {*}$region]
}

# Hold the bus channel to 40% and the strip between columns 0 and 1 to 30%
# The rings, the core logic and the pass-through stages meet where these two
# cross, and at the placer's 50% the 257 wires of the pass-through bus and
# the ring buses overflowed global routing there. The strip also carries
# the read sides of FIFOs 0 and 1 down to their rings, and ring 1's wires
# to the west edges of its macros.
lassign [dict get $plan core] core_left core_bottom core_right core_top
lassign [dict get $plan bus_band] channel_low channel_high
set strip_left [expr {[dict get $plan column_left 0] + $macro_width}]
set strip_right [dict get $plan column_left 1]
foreach {region cap} [list [list $core_left $channel_low $core_right $channel_high] 40 \
                          [list $strip_left $core_bottom $strip_right [dict get $plan row_top 0]] 30] {
    create_blockage -region $region -max_density $cap
    puts [format "macro_place: density held to %d%% in %.2f %.2f %.2f %.2f" $cap {*}$region]
}

# Regions of the design clock domains
source [file join [file dirname [info script]] domain_regions.tcl]
