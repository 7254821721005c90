# Global route clean-up

# Size up pass-through repeaters that drive long pieces
# Rows are cut in front of the macros' port-0 pins, and a repeater that the
# pass-through placement pushed along its row past such a cut drives a
# piece longer than an inv_2 holds to the slew limit at ss (about 320 um).
# Those drivers take an inv_4, and the legalizer finds them room nearby.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strong [[ord::get_db] findMaster sky130_fd_sc_hd__inv_4]
set reach [expr {300 * $dbu}]
set sized {}
foreach inst [$block getInsts] {
    if {![string match pass_repeat_* [$inst getName]] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__inv_2"} {
        continue
    }
    lassign [[$inst findITerm Y] getAvgXY] found x y
    set longest 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found load_x load_y
            set longest [expr {max($longest, abs($load_x - $x) + abs($load_y - $y))}]
        }
    }
    if {$longest > $reach} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
        $inst swapMaster $strong
        $inst setDoNotTouch 1
        lappend sized $inst
        puts [format "global_route_post: %s drives %.1f um, now an inv_4" [$inst getName] [expr {$longest / double($dbu)}]]
    }
}
if {[llength $sized] > 0} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    foreach inst $sized {
        $inst setPlacementStatus FIRM
    }
}
puts "global_route_post: [llength $sized] pass-through repeaters sized up"

# Antenna repair
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
