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
    }
    foreach domain {0 1 2} {
        if {$slice == 2} {
            set y_low [expr {$top - [plan_row_c_drop $domain]}]
            set y_high [expr {$y_low + $::plan_tie_channel}]
        }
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

# Keep cells out of the gcells in front of the port-0 pins
# Each keep-out holds one routing track for every pin of its edge at the
# routing reserves, in whole gcells out to a grid line. Side pins leave
# sideways and turn onto vertical tracks, data pins turn onto horizontal
# ones. It ends at the last port-0 data pin, so that the tie cells of
# addr1[8:7] stand beside their pins.
set gcell $::plan_top_grid
set side_tracks [plan_gcell_tracks VERTICAL]
set data_tracks [plan_gcell_tracks HORIZONTAL]
foreach inst $srams {
    set box [$inst getBBox]
    dict for {edge pins} [plan_port0_pins $inst] {
        set count [llength $pins]
        set along {}
        foreach pin $pins {
            lassign $pin name x1 y1 x2 y2
            if {[string match addr1* $name]} {
                continue
            }
            if {$edge in {west east}} {
                lappend along [plan_um $y1] [plan_um $y2]
            } else {
                lappend along [plan_um $x1] [plan_um $x2]
            }
        }
        set along [lsort -real $along]
        set low [expr {[lindex $along 0] - $gcell}]
        set high [expr {[lindex $along end] + $gcell}]
        set tracks [expr {$edge in {west east} ? $side_tracks : $data_tracks}]
        set depth [expr {int(ceil(double($count) / $tracks)) * $gcell - $::plan_top_offset}]
        switch $edge {
            west  { set x [plan_um [$box xMin]]; set region [list [expr {$x - $depth}] $low $x $high] }
            east  { set x [plan_um [$box xMax]]; set region [list $x $low [expr {$x + $depth}] $high] }
            south { set y [plan_um [$box yMin]]; set region [list $low [expr {$y - $depth}] $high $y] }
            north { set y [plan_um [$box yMax]]; set region [list $low $y $high [expr {$y + $depth}]] }
        }
        set rows [plan_cut_rows $region]
        puts [format "macro_place: keep-out %-28s %-5s %2d pins, %.2f um deep, %3d rows cut, %.2f %.2f %.2f %.2f" \
                  [$inst getName] $edge $count $depth $rows {*}$region]
    }
}

# Layout structures of release 2.1's layout revisions, none in the layouts
# released before them
if {[info exists ::env(PLAN_STRUCTURES)]} {
    foreach structure $::env(PLAN_STRUCTURES) {
        source [file join [file dirname [info script]] $structure.tcl]
    }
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
set caps [list [list $core_left $channel_low $core_right $channel_high] 40 \
              [list $strip_left $core_bottom $strip_right [dict get $plan row_top 0]] 30]

# Hold the rows that a moved row C gives the bus channel to the channel's cap
dict for {domain rows} $::plan_row_c_south {
    set x [dict get $plan column_left $domain]
    lappend caps [list $x [expr {$channel_low - [plan_row_c_drop $domain]}] [expr {$x + $macro_width}] $channel_low] 40
}
foreach {region cap} $caps {
    create_blockage -region $region -max_density $cap
    puts [format "macro_place: density held to %d%% in %.2f %.2f %.2f %.2f" $cap {*}$region]
}


# Regions of the design clock domains
source [file join [file dirname [info script]] domain_regions.tcl]
