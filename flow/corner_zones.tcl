# Corner zones of ring 1's west edge

# Wires that run along the east side of the strip between columns 0 and 1
# turn east round each corner of column 1 into the bands and channels, and
# there the cells' met1 pins took up to seven of the eleven met1 tracks that
# the reserve leaves a gcell. PLAN_CORNER_GCELLS gives the zone in gcells:
# west of the column edge, east of it along the band, and out of the band
# from the corner. No row and so no cell of any later stage stands there.
lassign $::env(PLAN_CORNER_GCELLS) west east out
set gcell $::plan_top_grid
foreach inst $srams {
    lassign [plan_macro_place $inst] domain slice
    if {$domain != 1} {
        continue
    }
    set box [$inst getBBox]
    set edge [plan_um [$box xMin]]
    set x1 [expr {(floor($edge / $gcell) - $west + 1) * $gcell}]
    set x2 [expr {$edge + $east * $gcell}]
    foreach y [list [plan_um [$box yMin]] [plan_um [$box yMax]]] direction {-1 1} {
        set y_far [expr {$y + $direction * $out * $gcell}]
        set region [list $x1 [expr {min($y, $y_far)}] $x2 [expr {max($y, $y_far)}]]
        set rows [plan_cut_rows $region]
        puts [format "macro_place: corner zone %-28s %3d rows cut, %.2f %.2f %.2f %.2f" \
                  [$inst getName] $rows {*}$region]
    }
}
