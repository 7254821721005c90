# Changed cone of the patched netlist

# Read the patched netlist
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design kowloon_skb
set block [ord::get_db_block]

# Collect the fan-in of every changed register input
# The cone stops at registers, latches, macros and ports. Its cells are the
# combinational cells and ties on the way, and its leaves are the pins and
# ports that drive into it.
proc is_storage {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {__(s?e?df|s?dl|dlx)} [$master getName]]}]
}

set cone_cells {}
set endpoints {}
set queue {}
foreach endpoint $::env(ECO_ENDPOINTS) {
    set iterm [$block findITerm $endpoint]
    if {$iterm eq "NULL"} {
        error "eco_cone: no pin $endpoint"
    }
    lappend endpoints [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    lappend queue [$iterm getNet]
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        if {[is_storage $inst] || [dict exists $cone_cells [$inst getName]]} {
            continue
        }
        dict set cone_cells [$inst getName] 1
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {[$input isInputSignal] && $input_net ne "NULL"} {
                lappend queue $input_net
            }
        }
    }
}

# Describe each cone cell and the drivers of the nets that enter the cone
set cells {}
set leaves {}
foreach name [lsort [dict keys $cone_cells]] {
    set inst [$block findInst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins [[$iterm getMTerm] getName] [$net getName]
        if {[$iterm isOutputSignal]} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [list [[$other getInst] getName] [[$other getMTerm] getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            set driver [list port [$bterm getName]]
        }
        if {$driver eq ""} {
            error "eco_cone: net [$net getName] into $name has no driver"
        }
        if {[lindex $driver 0] ne "port" && [dict exists $cone_cells [lindex $driver 0]]} {
            continue
        }
        dict set leaves [$net getName] $driver
    }
    lappend cells [list $name [[$inst getMaster] getName] $pins]
}

# Add the endpoints whose input comes straight from a leaf
foreach endpoint $endpoints {
    set net [$block findNet [lindex $endpoint 2]]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![dict exists $cone_cells [[$other getInst] getName]]} {
            dict set leaves [$net getName] [list [[$other getInst] getName] [[$other getMTerm] getName]]
        }
    }
}

set out [open $::env(ECO_CONE) w]
puts $out "set cone_cells [list $cells]"
puts $out "set cone_leaves [list $leaves]"
puts $out "set cone_endpoints [list $endpoints]"
close $out
puts "eco_cone: [llength $cells] cells, [dict size $leaves] leaf nets, [llength $endpoints] endpoints in $::env(ECO_CONE)"
