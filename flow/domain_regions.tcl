# Design clock domain regions

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set plan [plan_derive]

# Registers and clock gates behind a clock net
# The walk passes buffers and clock gates and stops at registers and ports.
proc region_clock_members {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {__s?dlclkp_} $master] && $pin eq "CLK"} {
            lappend found $inst
            lappend found {*}[region_clock_members [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {__(clk)?(buf|inv)_\d+$} $master]} {
            lappend found {*}[region_clock_members [[$inst findITerm X] getNet]]
        } elseif {$pin in {CLK CLK_N}} {
            lappend found $inst
        }
    }
    return $found
}

# Put each domain's registers and gates into its region
foreach domain {0 1 2} {
    set port [$block findBTerm dclk$domain]
    set muxes {}
    foreach iterm [[$port getNet] getITerms] {
        if {[regexp {__mux2_} [[[$iterm getInst] getMaster] getName]]} {
            lappend muxes [$iterm getInst]
        }
    }
    if {[llength $muxes] != 1} {
        error "domain_regions: expected one clock mux on dclk$domain, found [llength $muxes]"
    }
    set free_net [[lindex $muxes 0] findITerm X]
    set free_net [$free_net getNet]
    set members [region_clock_members $free_net]

    # The root gate stays out, since it is placed by hand under its pin first.
    set root_gates {}
    foreach iterm [$free_net getITerms] {
        if {[regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]]} {
            lappend root_gates [$iterm getInst]
        }
    }
    if {[llength $root_gates] != 1} {
        error "domain_regions: expected one root gate in domain $domain, found [llength $root_gates]"
    }
    set members [lsearch -all -inline -not -exact [lsort -unique $members] [lindex $root_gates 0]]

    set region [odb::dbRegion_create $block domain$domain]
    $region setRegionType EXCLUSIVE
    foreach box [plan_domain_boxes $plan $domain] {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [plan_dbu $x1] [plan_dbu $y1] [plan_dbu $x2] [plan_dbu $y2]
        puts [format "domain_regions: domain %d box %.2f %.2f %.2f %.2f" $domain {*}$box]
    }
    set group [odb::dbGroup_create $region domain$domain]
    set area 0.0
    foreach inst $members {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
    }
    puts [format "domain_regions: domain %d holds %d registers and gates, %.0f um2" $domain [llength $members] $area]
}
