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

