# Scan flop swap

set block [ord::get_db_block]
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
    error "scan_swap: no net on port scan_en"
}
set scan_en_net [$scan_en_port getNet]

set swapped 0
set twin_count [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $name -> kind drive]} {
        continue
    }
    set twin_name sky130_fd_sc_hd__s${kind}_$drive
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: [$inst getName] ($name) has no scan twin $twin_name"
    }

    # Rebuild the instance on the twin
    # swapMaster refuses masters with other pins, so the flop is made again
    # under its own name with the same connections.
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }

    # Hold the flop in its own state until the chains are stitched
    [$flop findITerm SCE] connect $scan_en_net
    set q_net [[$flop findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block scan_q_$swapped]
        [$flop findITerm Q] connect $q_net
    }
    [$flop findITerm SCD] connect $q_net

    dict incr twin_count $twin_name
    incr swapped
}

dict for {twin count} $twin_count {
    puts "scan_swap: $count x $twin"
}
puts "scan_swap: $swapped flops swapped for their scan twins"
if {$swapped == 0} {
    error "scan_swap: no flop found"
}
