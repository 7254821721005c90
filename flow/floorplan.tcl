# Outline check and scan flops

source [file join [file dirname [info script]] plan.tcl]

# Report the outline against the measured area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_width [plan_um [$core dx]]
set core_height [plan_um [$core dy]]
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um (%.3f:1)" \
          $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "floorplan: starting utilization %.2f%% with the macros" \
          [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Check that the bands fit
plan_report [plan_derive]

source [file join [file dirname [info script]] scan_swap.tcl]
