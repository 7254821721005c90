# Region of the aligner and framer

# The aligner and the framer's entry sit where the three rings' read data
# meet, and the placer put them at the west end of column 1 in the bus
# channel, where every wire between the strip and column 1 already crosses.
# Their registers go to the east part of the channel above column 1, from
# PLAN_HUB_WEST_UM east of the column's west edge to its east edge, so that
# the framer's wires to the host pins can leave by the gap between columns
# 1 and 2. The framer's output registers stay free, beside their pins.
set hub_west [expr {[dict get $plan column_left 1] + $::env(PLAN_HUB_WEST_UM)}]
set hub_east [expr {[dict get $plan column_left 1] + $macro_width}]
lassign [dict get $plan bus_band] hub_low hub_high
set region [odb::dbRegion_create $block hub]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [plan_dbu $hub_west] [plan_dbu $hub_low] [plan_dbu $hub_east] [plan_dbu $hub_high]
set group [odb::dbGroup_create $region hub]
set members 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_aligner.*" $name] || ([string match "u_framer.*" $name]
                                               && ![string match "u_framer.out_*" $name])} {
        $group addInst $inst
        incr members
    }
}
puts [format "hub_region: %d cells in %.2f %.2f %.2f %.2f" $members $hub_west $hub_low $hub_east $hub_high]
