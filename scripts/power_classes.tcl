# Power by cell class

proc fail {message} {
    puts "power_classes: $message"
    puts "POWER CLASSES FAIL"
    exit 1
}

proc plain {name} {
    string map {\\ {}} $name
}

# Find the run and its files
if {![info exists ::env(POWER_RUN)] || $::env(POWER_RUN) eq ""} {
    fail "POWER_RUN must name the folder of a whole sign-off run"
}
set run [file normalize $::env(POWER_RUN)]
set layout $run/layout/final.odb
set instances $run/power/instances.tsv
set report $run/report.json
foreach file [list $layout $instances $report] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
set table_file $run/power_classes.rst
if {[info exists ::env(POWER_TABLE)] && $::env(POWER_TABLE) ne ""} {
    set table_file [file normalize $::env(POWER_TABLE)]
}

# Read the figures of the power check
set handle [open $report]
set text [read $handle]
close $handle
foreach figure {power_mw macro_power_mw} {
    if {![regexp "\"$figure\":\\s*(\[-+0-9.eE\]+)" $text -> value] || ![string is double -strict $value]} {
        fail "$report holds no figure $figure, so the power check did not finish"
    }
    set reported($figure) $value
}
set cells_expected [expr {$reported(power_mw) - $reported(macro_power_mw)}]
puts "power_classes: report gives [format %.3f $reported(power_mw)] mW, macros [format %.3f $reported(macro_power_mw)] mW"

# Read the power of each instance
set handle [open $instances]
set header [gets $handle]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$instances does not begin with the expected header"
}
array set watts {}
array set master_of_row {}
set line_number 1
while {[gets $handle line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "$instances line $line_number has [llength $fields] fields, not 6"
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
            fail "$instances line $line_number holds '$value' where a power is expected"
        }
    }
    if {[info exists watts($name)]} {
        fail "$instances names $name twice"
    }
    set watts($name) $total
    set master_of_row($name) $cell
}
close $handle
puts "power_classes: [array size watts] instances in $instances"

# Read the layout
read_db $layout
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$layout holds no design"
}
set insts [$block getInsts]
puts "power_classes: [llength $insts] instances in $layout"

# Match the layout to the table
set missing {}
foreach inst $insts {
    set name [plain [$inst getName]]
    if {![info exists watts($name)]} {
        lappend missing $name
    } elseif {$master_of_row($name) ne [[$inst getMaster] getName]} {
        fail "$name is [[$inst getMaster] getName] in the layout and $master_of_row($name) in the table"
    }
}
if {[llength $missing] > 0} {
    fail "[llength $missing] instances of the layout have no power in the table, among them [lrange $missing 0 2]"
}
if {[llength $insts] != [array size watts]} {
    fail "the table has [array size watts] instances and the layout [llength $insts]"
}

# Sort the masters into kinds
set physical_pattern {__(tapvpwrvgnd|fill|decap|diode|fakediode)_\d+$}
set gate_pattern {__s?dlclkp_\d+$}
set register_pattern {__(s?e?df|dl[xr])[a-z]*_\d+$}
set repeater_pattern {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$}
set mux_pattern {__mux2i?_\d+$}

proc kind {inst} {
    global physical_pattern gate_pattern register_pattern repeater_pattern mux_pattern
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp $physical_pattern $name]} {
        return physical
    }
    if {[regexp $gate_pattern $name]} {
        return gate
    }
    if {[regexp $register_pattern $name]} {
        return register
    }
    if {[regexp $repeater_pattern $name]} {
        return repeater
    }
    if {[regexp $mux_pattern $name]} {
        return mux
    }
    return logic
}

array set kind_of {}
foreach inst $insts {
    set kind_of([$inst getName]) [kind $inst]
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[plain [$inst getName]] has no net on $pin"
    }
    return [$iterm getNet]
}

# Trace a clock net back to its port
# At a mux the trace takes the functional input, A0. It returns the port and
# the nearest clock gate on the way, and marks every net and cell it passes.
array set trace_memo {}
array set clock_net {}
array set clock_cell {}
set test_roots {}

proc trace_back {net depth} {
    global trace_memo clock_net clock_cell kind_of test_roots
    set name [$net getName]
    if {[info exists trace_memo($name)]} {
        return $trace_memo($name)
    }
    if {$depth > 200} {
        error "no clock port within 200 cells of [plain $name]"
    }
    set clock_net($name) 1
    set result ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result [list [$bterm getName] ""]
        }
    }
    if {$result eq ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [plain $name] has no driver"
        }
        set driver_name [$driver getName]
        switch -- $kind_of($driver_name) {
            repeater {
                set clock_cell($driver_name) 1
                set result [trace_back [input_net $driver A] [expr {$depth + 1}]]
            }
            mux {
                set clock_cell($driver_name) 1
                lappend test_roots [lindex [trace_back [input_net $driver A1] [expr {$depth + 1}]] 0]
                set result [trace_back [input_net $driver A0] [expr {$depth + 1}]]
            }
            gate {
                set upstream [trace_back [input_net $driver CLK] [expr {$depth + 1}]]
                set result [list [lindex $upstream 0] $driver_name]
            }
            default {
                set result [list "" ""]
            }
        }
    }
    set trace_memo($name) $result
    return $result
}

# Trace the clock of every register and gate
array set register_root {}
array set register_gate {}
set roots {}
set logic_clocked {}
foreach inst $insts {
    set name [$inst getName]
    if {$kind_of($name) ni {register gate}} {
        continue
    }
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            set clock_pin $iterm
        }
    }
    if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
        fail "[plain $name] has no clock pin with a net"
    }
    lassign [trace_back [$clock_pin getNet] 0] root gate
    if {$root eq ""} {
        lappend logic_clocked [plain $name]
    } elseif {$root ni $roots} {
        lappend roots $root
    }
    set register_root($name) $root
    set register_gate($name) $gate
}
puts "power_classes: functional clock ports [lsort $roots]"
foreach root [lsort -unique $test_roots] {
    if {$root ne "" && $root ni $roots} {
        puts "power_classes: test clock port $root"
        lappend roots $root
    }
}
if {[llength $logic_clocked] > 0} {
    puts "power_classes: [llength $logic_clocked] registers are clocked by logic, among them [lrange $logic_clocked 0 2]"
}

# Follow the clock nets forward from the ports and gate outputs
set pending {}
foreach root $roots {
    set bterm [$block findBTerm $root]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
    }
}
foreach inst $insts {
    if {$kind_of([$inst getName]) eq "gate"} {
        lappend pending [[$inst findITerm GCLK] getNet]
    }
}
array set visited {}
for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    if {$net eq "NULL" || [info exists visited([$net getName])]} {
        continue
    }
    set visited([$net getName]) 1
    set clock_net([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin [[$iterm getMTerm] getName]
        set follow 0
        switch -- $kind_of($name) {
            repeater { set follow 1 }
            mux { set follow [expr {$pin in {A0 A1}}] }
            gate { set follow [expr {$pin eq "CLK"}] }
        }
        if {!$follow} {
            continue
        }
        if {$kind_of($name) ne "gate"} {
            set clock_cell($name) 1
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# Compare the clock cells with their names
set clock_name_pattern {^(clkbuf|clkload)}
set unnamed {}
set untraced {}
foreach inst $insts {
    set name [$inst getName]
    set traced [info exists clock_cell($name)]
    set named [regexp $clock_name_pattern $name]
    if {$traced && !$named} {
        lappend unnamed [plain $name]
    } elseif {$named && !$traced} {
        lappend untraced [plain $name]
    }
}
puts "power_classes: [array size clock_cell] clock tree cells traced"
puts "power_classes: [llength $unnamed] of them not named clkbuf* or clkload*"
foreach name [lsort $unnamed] {
    puts "  $name"
}
puts "power_classes: [llength $untraced] cells named clkbuf* or clkload* off the clock nets"
foreach name [lrange [lsort $untraced] 0 19] {
    puts "  $name"
}

# Collect the forward cone of a register up to the next register or port
proc cone {registers} {
    global kind_of
    set found {}
    set pending {}
    array set visited {}
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    for {set index 0} {$index < [llength $pending]} {incr index} {
        set net [lindex $pending $index]
        if {[info exists visited([$net getName])]} {
            continue
        }
        set visited([$net getName]) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {$kind_of($name) in {register gate macro physical}} {
                continue
            }
            if {[info exists seen($name)]} {
                continue
            }
            set seen($name) 1
            if {$kind_of($name) eq "repeater"} {
                lappend found $name
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# Repeaters behind the pass-through stages
array set stage_of {}
foreach stage {1 2} {
    set registers {}
    foreach inst $insts {
        set name [plain [$inst getName]]
        if {$kind_of([$inst getName]) eq "register" && [string match "u_pass.stage${stage}_*" $name]} {
            lappend registers $inst
        }
    }
    if {[llength $registers] == 0} {
        fail "no register of pass-through stage $stage found"
    }
    set count 0
    set shared 0
    foreach name [cone $registers] {
        if {[info exists clock_cell($name)]} {
            continue
        }
        if {[info exists stage_of($name)]} {
            incr shared
            continue
        }
        set stage_of($name) $stage
        incr count
    }
    puts "power_classes: pass-through stage $stage, [llength $registers] registers, $count repeaters in their cone"
    if {$shared > 0} {
        puts "power_classes: $shared repeaters lie behind both stages and count with stage 1"
    }
}

# Classify every cell
set core_units {
    u_ring   {^u_ring\d+\.}
    u_cmd    {^u_cmd\.}
    u_aligner {^u_aligner\.}
    u_framer {^u_framer\.}
    u_timestamp {^u_timestamp\.}
    u_pass   {^u_pass\.}
}
set core_clock core_clk
if {[info exists ::env(POWER_CORE_CLOCK)] && $::env(POWER_CORE_CLOCK) ne ""} {
    set core_clock $::env(POWER_CORE_CLOCK)
}
if {$core_clock ni $roots} {
    fail "no register is clocked from $core_clock"
}

proc register_class {inst} {
    global register_root register_gate core_units core_clock
    set key [$inst getName]
    set name [plain $key]
    set gate [plain $register_gate($key)]
    if {[regexp {^(u_fifo\d+\.gen_entry\[\d+\]\.)} $name -> entry]
            && [string equal -length [string length ${entry}u_gate.] ${entry}u_gate. $gate]} {
        return fifo_entries
    }
    if {$register_root($key) ne $core_clock} {
        return other_registers
    }
    if {$gate ne ""} {
        return core_gated
    }
    foreach {unit pattern} $core_units {
        if {[regexp $pattern $name]} {
            return core_$unit
        }
    }
    return other_registers
}

set classes {
    core_u_ring     "core_clk registers without a clock gate, rings (u_ring*)"
    core_u_cmd      "core_clk registers without a clock gate, command (u_cmd)"
    core_u_aligner  "core_clk registers without a clock gate, aligner (u_aligner)"
    core_u_framer   "core_clk registers without a clock gate, framer (u_framer)"
    core_u_timestamp "core_clk registers without a clock gate, timestamp (u_timestamp)"
    core_u_pass     "core_clk registers without a clock gate, pass-through (u_pass)"
    core_gated      "core_clk registers behind a clock gate"
    fifo_entries    "FIFO entries behind their entry gates"
    other_registers "Other registers (domain side, synchronizers, FIFO pointers)"
    gates           "Clock gates"
    clock_tree      "Clock tree cells"
    stage1          "Repeaters behind pass-through stage 1"
    stage2          "Repeaters behind pass-through stage 2"
    repeaters       "Other buffers, inverters and delay cells"
    logic           "Other logic"
    physical        "Taps, fill and diodes"
}
foreach {class label} $classes {
    set cells($class) 0
    set power($class) 0.0
}
set macro_cells 0
set macro_power 0.0
set fifo_outside {}
array set other_cells {}
array set other_power {}

foreach inst $insts {
    set key [$inst getName]
    set name [plain $key]
    switch -- $kind_of($key) {
        macro {
            incr macro_cells
            set macro_power [expr {$macro_power + $watts($name)}]
            continue
        }
        physical { set class physical }
        gate { set class gates }
        register {
            set class [register_class $inst]
            if {$class ne "fifo_entries" && [regexp {^u_fifo\d+\.gen_entry} $name]} {
                lappend fifo_outside $name
            }
            if {$class eq "other_registers"} {
                set group "[lindex [split $name .] 0], clock $register_root($key)"
                incr other_cells($group)
                if {![info exists other_power($group)]} {
                    set other_power($group) 0.0
                }
                set other_power($group) [expr {$other_power($group) + $watts($name)}]
            }
        }
        default {
            if {[info exists clock_cell($key)]} {
                set class clock_tree
            } elseif {[info exists stage_of($key)]} {
                set class stage$stage_of($key)
            } elseif {$kind_of($key) eq "repeater"} {
                set class repeaters
            } else {
                set class logic
            }
        }
    }
    incr cells($class)
    set power($class) [expr {$power($class) + $watts($name)}]
}
puts "power_classes: other registers by unit and clock port"
foreach group [lsort [array names other_cells]] {
    puts [format "  %-36s %6d %9.3f mW" $group $other_cells($group) [expr {$other_power($group) * 1e3}]]
}
if {[llength $fifo_outside] > 0} {
    puts "power_classes: [llength $fifo_outside] FIFO entry registers are not behind their entry gate, among them [lrange $fifo_outside 0 2]"
}

# Add up the classes
set total_cells 0
set total_power 0.0
foreach {class label} $classes {
    incr total_cells $cells($class)
    set total_power [expr {$total_power + $power($class)}]
}
set total_mw [expr {$total_power * 1e3}]
set macro_mw [expr {$macro_power * 1e3}]
set difference [expr {$total_mw - $cells_expected}]
set agrees [expr {abs($difference) <= 0.001 * abs($cells_expected)}]

# Write the table
set width 64
set rule "[string repeat = $width]  [string repeat = 7]  [string repeat = 8]  [string repeat = 6]"
set rows {}
lappend rows $rule
lappend rows [format "%-${width}s  %7s  %8s  %6s" Class Cells mW Share]
lappend rows $rule
foreach {class label} $classes {
    set milliwatts [expr {$power($class) * 1e3}]
    set share [expr {$total_mw > 0 ? 100.0 * $milliwatts / $total_mw : 0.0}]
    lappend rows [format "%-${width}s  %7d  %8.3f  %5.1f%%" $label $cells($class) $milliwatts $share]
}
lappend rows $rule
lappend rows [format "%-${width}s  %7d  %8.3f  %6s" "Standard cells" $total_cells $total_mw ""]
lappend rows [format "%-${width}s  %7d  %8.3f  %6s" "SRAM macros, as the timer gives them" $macro_cells $macro_mw ""]
lappend rows $rule

set lines [list "Power by cell class" [string repeat = 19] ""]
set run_label [expr {[info exists ::env(POWER_RUN_NAME)] && $::env(POWER_RUN_NAME) ne "" ? $::env(POWER_RUN_NAME) : $run}]
lappend lines "Generated by scripts/power_classes.tcl (make power-classes) from the whole sign-off run of ``$run_label``." \
    "The table splits its standard-cell power by cell class, at the corner and workload of its power check." ""
lappend lines {*}$rows ""
lappend lines [format "The standard cells add up to %.3f mW. The report gives %.3f mW in all and %.3f mW for the macros, which leaves %.3f mW, so the difference is %+.4f mW (%+.3f%%)." \
    $total_mw $reported(power_mw) $reported(macro_power_mw) $cells_expected $difference \
    [expr {$cells_expected != 0 ? 100.0 * $difference / $cells_expected : 0.0}]]
lappend lines [format "The macro figure of the report is %.3f mW above the table's, because the sign-off configuration adds a fixed power to each SRAM on top of its Liberty figures." \
    [expr {$reported(macro_power_mw) - $macro_mw}]]

file mkdir [file dirname $table_file]
set handle [open $table_file w]
puts $handle [join $lines \n]
close $handle
puts [join $rows \n]
puts "power_classes: table in $table_file"

if {!$agrees} {
    fail [format "the classes add up to %.3f mW, not the %.3f mW of the report" $total_mw $cells_expected]
}
puts [format "power_classes: the classes add up to %.3f mW, within 0.1%% of the report" $total_mw]
puts "POWER CLASSES PASS"
exit 0
