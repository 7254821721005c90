# Clock tree repairs, then the spare clusters

source [file join [file dirname [info script]] cts_post.tcl]
source [file join [file dirname [info script]] spares.tcl]

# The tree is built, so the spare flops, which are dont_touch, no longer stop
# the tree builder. The flow sources this file inside a procedure, and the
# procedures of the spare clusters share these.
set ::db [ord::get_db]
set ::block [ord::get_db_block]
set ::micron [$::block getDbUnitsPerMicron]

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "cts_spares: no master $name"
    }
    return $master
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

proc connect {iterm net} {
    $iterm connect $net
}

# Keep the clusters off the foot of the bus channel
# The pass-through bus runs a repeater chain along every row of the channel,
# and its rows next to the tie channel above row C already hold most of the
# router's overflow. A cluster there (the aligner's, in the first trial)
# pushed bus segments into detours of twice their length, past the slew
# limit, and the repeaters are kept from repair.
source [file join [file dirname [info script]] plan.tcl]
set plan [plan_derive]
lassign [dict get $plan core] core_left core_bottom core_right core_top
set foot [lindex [dict get $plan bus_band] 0]
set keep_out [list [list [expr {round($core_left * $::micron)}] [expr {round($foot * $::micron)}] \
    [expr {round($core_right * $::micron)}] [expr {round(($foot + 60.0) * $::micron)}]]]

# Follow the foot down over a row C macro that moved south
lassign [dict get $plan macro] macro_width macro_height
dict for {domain rows} $::plan_row_c_south {
    set x [dict get $plan column_left $domain]
    set low [expr {$foot - [plan_row_c_drop $domain]}]
    lappend keep_out [list [expr {round($x * $::micron)}] [expr {round($low * $::micron)}] \
        [expr {round(($x + $macro_width) * $::micron)}] [expr {round($foot * $::micron)}]]
}

# Choose the leaves and create the clusters
set ::new_places [dict create]
set clocked_registers [spare_clocked_registers]
spare_choose_leaves $clocked_registers $keep_out
spare_all_leaves $clocked_registers
set spare_names [spare_create_clusters]
global_connect

# Put each cell at its aim and legalize around the placed design
foreach name $spare_names {
    set inst [$::block findInst $name]
    lassign [dict get $::new_places $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose

# Check each spare flop's seat against the leaf rule
set seated 0
foreach name $spare_names {
    if {![regexp {_sdfrtp$} $name]} {
        continue
    }
    lassign [inst_center [$::block findInst $name]] x y
    if {![seat_has_leaf $name $x $y]} {
        error "cts_spares: no leaf of its region has room for $name at its seat"
    }
    incr seated
}
puts "cts_spares: [llength $spare_names] spare cells in [dict size $::cluster_places] clusters, $seated flops beside a leaf with room"
