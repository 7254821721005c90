# Buffer count by cause

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "buffer_count: $name is not set"
        exit 2
    }
    return $::env($name)
}

set database [setting BUFFER_DB]
if {![file readable $database]} {
    puts "buffer_count: cannot read $database"
    exit 2
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$block eq "NULL"} {
    puts "buffer_count: $database holds no design"
    exit 2
}

# Write the instance names of an earlier stage
if {[info exists ::env(BUFFER_LIST)] && $::env(BUFFER_LIST) ne ""} {
    set handle [open $::env(BUFFER_LIST) w]
    foreach inst [$block getInsts] {
        puts $handle [$inst getName]
    }
    close $handle
    puts "buffer_count: [llength [$block getInsts]] names of $database in $::env(BUFFER_LIST)"
    exit 0
}

# Stage at which each name first stands
# BUFFER_STAGES lists label=file pairs in the order of the flow.
array set first_stage {}
set labels {}
foreach entry [setting BUFFER_STAGES] {
    lassign [split $entry =] label file
    if {![file readable $file]} {
        puts "buffer_count: cannot read the names of stage $label ($file)"
        exit 2
    }
    lappend labels $label
    set handle [open $file]
    foreach name [split [read -nonewline $handle] "\n"] {
        if {![info exists first_stage($name)]} {
            set first_stage($name) $label
        }
    }
    close $handle
}
set pre_shift [expr {[lsearch -exact $labels grt_func] >= 0}]

# Clock port at the root of a clock cell
# The trace passes buffers, inverters and clock gates, and at a mux takes
# its functional input, A0. A trunk ahead of the muxes reaches scan_clk.
array set root_memo {}

proc clock_root {net depth} {
    global root_memo
    set name [$net getName]
    if {[info exists root_memo($name)]} {
        return $root_memo($name)
    }
    if {$depth > 100} {
        error "no clock port within 100 cells of $name"
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$root ne "" || ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__mux2_\d+$} $master]} {
            set pin A0
        } elseif {[regexp {__s?dlclkp_\d+$} $master]} {
            set pin CLK
        } elseif {[regexp {__(clk)?(buf|inv)_\d+$|__clkinvlp_\d+$|__bufbuf_\d+$|__clkdlybuf4s\d+_\d+$} $master]} {
            set pin A
        } else {
            error "[$inst getName] ($master) stands in a clock path"
        }
        set input_net [[$inst findITerm $pin] getNet]
        if {$input_net eq "NULL"} {
            error "[$inst getName] has no net on $pin"
        }
        set root [clock_root $input_net [expr {$depth + 1}]]
    }
    if {$root eq ""} {
        error "$name has no driver"
    }
    set root_memo($name) $root
    return $root
}

# Class of a buffer, inverter, delay or tie cell
proc cell_class {inst} {
    global first_stage pre_shift
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set stage final
    if {[info exists first_stage($name)]} {
        set stage $first_stage($name)
    }
    if {[string match *__conb_* $master]} {
        return "tie cells"
    }
    if {[regexp {^(clkbuf_|core_region_|scan_trunk_|gclk\d+_drive$)} $name]} {
        set input_net [[$inst findITerm A] getNet]
        if {$input_net eq "NULL"} {
            error "$name has no input net"
        }
        return "clock tree, [clock_root $input_net 0]"
    }
    if {[regexp {^core_leaf_\d+$} $name]} {
        return "clock tree, core_clk last level"
    }
    if {[regexp {^_\d+_$} $name]} {
        switch -- $stage {
            floorplan { return "synthesis netlist" }
            place { return "timing-driven placement" }
            default { return "setup repair" }
        }
    }
    if {[regexp {^pass_repeat_} $name]} {
        return "pass-through middle repeaters"
    }
    if {[regexp {^((input|output)\d+|port_mend_\d+)$} $name]} {
        return "port buffers"
    }
    if {[regexp {^shift_hold\d+$} $name]} {
        return "hold repair, shift"
    }
    if {[regexp {^shift_(load_slew|max_cap|wire)\d+$} $name]} {
        return "scan enable repair, shift"
    }
    if {[regexp {^hold\d+$} $name]} {
        if {$pre_shift && $stage eq "grt"} {
            return "hold repair, shift"
        }
        return "hold repair, func"
    }
    if {[regexp {^(load_slew|max_cap|wire)\d+$} $name]} {
        if {$pre_shift && $stage eq "grt"} {
            return "scan enable repair, shift"
        }
        return "slew, load and wire repair"
    }
    if {[regexp {^(rebuffer|split|remap)\d+$} $name]} {
        switch -- $stage {
            floorplan { return "setup repair at the floorplan" }
            place { return "timing-driven placement" }
            default { return "setup repair" }
        }
    }
    if {[regexp {^(antbuf|antload)\d+$} $name]} {
        return "antenna repair"
    }
    return ""
}

# Count the cells of the final stage
set buffer_pattern {__(buf|clkbuf|bufbuf|bufinv|inv|clkinv|clkinvlp|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|conb)_\d+$}
array set counts {}
array set areas {}
set placed 0
set buffers 0
set unknown 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_ANTENNACELL} || [regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} {
        continue
    }
    incr placed
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]

    # Clock gates count on their own, by the clock that reaches them
    if {[regexp {__s?dlclkp_\d+$} [$master getName]]} {
        set class "clock gates and copies, [clock_root [[$inst findITerm CLK] getNet] 0]"
        incr counts($class)
        set areas($class) [expr {[info exists areas($class)] ? $areas($class) + $area : $area}]
        continue
    }
    if {![regexp $buffer_pattern [$master getName]]} {
        continue
    }
    set class [cell_class $inst]
    if {$class eq ""} {
        puts "buffer_count: cannot classify [$inst getName] ([$master getName])"
        incr unknown
        continue
    }
    if {$class ne "tie cells"} {
        incr buffers
    }
    incr counts($class)
    set areas($class) [expr {[info exists areas($class)] ? $areas($class) + $area : $area}]
}

# table
set handle [open [setting BUFFER_TABLE] w]
puts [format "%-40s %7s %10s" class cells um2]
foreach class [lsort [array names counts]] {
    puts [format "%-40s %7d %10.1f" $class $counts($class) $areas($class)]
    puts $handle "$class\t$counts($class)\t[format %.1f $areas($class)]"
}
puts [format "%-34s %7d" "buffers, inverters, delay cells" $buffers]
puts [format "%-34s %7d" "placed cells" $placed]
puts $handle "buffers, inverters, delay cells\t$buffers"
puts $handle "placed cells\t$placed"
close $handle

if {$unknown > 0} {
    puts "buffer_count: FAIL, $unknown cells without a class"
    exit 1
}
puts "buffer_count: PASS"
exit 0
