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

# Antenna diodes at the SRAM clock pins
# The run-time LEF gives each SRAM input 0.06 um2 of gate area, so some
# 15 um of met3 into a clock pin breaks the side-area rule. Sign-off found
# 1,042 against 400 at one clk0 pin whose wire the flow's own check passed,
# and the last level's nets are dont_touch, so the repair never reaches them.
# Each SRAM clock pin gets a diode beside it.
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set cell [odb::dbInst_create $block $diode "sram_clock_diode_$diodes"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$cell findITerm DIODE] connect $net
        $net setDoNotTouch $kept
        incr diodes
    }
}
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental
puts "global_route_post: $diodes diodes at SRAM clock pins"

# Antenna repair
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
