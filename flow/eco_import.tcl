# Functional ECO: database of the spliced layout

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)

# Check the placement, the routes and the antennas
check_placement
if {![design_is_routed]} {
    error "eco_import: the spliced layout has unrouted nets"
}
set report $::env(ECO_OUT)/antennas.rpt
check_antennas -report_file $report
set file [open $report]
set violations [regexp -all {Net: } [read $file]]
close $file
if {$violations} {
    error "eco_import: $violations nets break the antenna rule, see $report"
}

# Record the revision ties and what each one drives
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set file [open $::env(ECO_OUT)/revision.txt w]
puts $file [join {bit tie output value load x_um y_um load_distance_um register_distance_um} "\t"]
for {set bit 0} {$bit < 8} {incr bit} {
    set tie [$block findInst "u_cmd.u_revision.gen_bit\[$bit\].u_tie"]
    if {$tie eq "NULL"} {
        error "eco_import: no revision tie of bit $bit"
    }
    set box [$tie getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set register [$block findInst "u_cmd.resp_data_q\[[expr {$bit + 8}]\]\$_DFF_P_"]
    set register_box [$register getBBox]
    set distance [expr {double(abs(([$register_box xMin] + [$register_box xMax]) / 2 - $x)
        + abs(([$register_box yMin] + [$register_box yMax]) / 2 - $y)) / $micron}]
    set used {}
    foreach output {HI LO} {
        set net [[$tie findITerm $output] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $tie} {
                set load_box [[$iterm getInst] getBBox]
                set load_distance [expr {double(abs(([$load_box xMin] + [$load_box xMax]) / 2 - $x)
                    + abs(([$load_box yMin] + [$load_box yMax]) / 2 - $y)) / $micron}]
                lappend used [list $output [expr {$output eq "HI" ? 1 : 0}] \
                    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $load_distance]
            }
        }
    }
    if {[llength $used] != 1} {
        error "eco_import: revision tie of bit $bit drives [llength $used] pins, not one"
    }
    lassign [lindex $used 0] output value load load_distance
    puts $file [join [list $bit [$tie getName] $output $value $load [format %.1f [expr {double($x) / $micron}]] \
        [format %.1f [expr {double($y) / $micron}]] [format %.1f $load_distance] [format %.1f $distance]] "\t"]
}
close $file

write_db $::env(ECO_DB)
puts "eco_import: $::env(ECO_DEF) written as $::env(ECO_DB), no antenna violation"
