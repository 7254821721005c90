#!/usr/bin/env tclsh
# SRAM run-time views

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/sram_views.tcl OUTPUT_DIR"
    exit 2
}
set out_dir [lindex $argv 0]
set macro sky130_sram_2kbyte_1rw1r_32x512_8
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set lef_in $kit_dir/lef/$macro.lef
set lib_in $kit_dir/lib/${macro}_TT_1p8V_25C.lib
file mkdir $out_dir

proc read_file {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

proc write_file {path text} {
    set handle [open $path.tmp w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $path.tmp $path
}

# Give every input pin a gate area
# The kit's LEF has no antenna values, so without this the router cannot see
# the long nets that end on the macro's inputs.
set input_pins 0
set lines {}
foreach line [split [read_file $lef_in] "\n"] {
    lappend lines $line
    if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
        lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
        incr input_pins
    }
}
if {$input_pins != 59} {
    puts stderr "sram_views: expected 59 input pins in $lef_in, found $input_pins"
    exit 1
}
write_file $out_dir/$macro.lef [join $lines "\n"]
puts "sram_views: $input_pins input pins given ANTENNAGATEAREA 0.06 in $out_dir/$macro.lef"

# Drop the 0.04 ns slew limit of addr0 and wmask0
# No sky130_fd_sc_hd driver reaches 40 ps at the slow corner, and the limit
# stops repair_design there. The SDC sets its own limit on these pins.
set dropped {}
set bus ""
set lines {}
foreach line [split [read_file $lib_in] "\n"] {
    if {[regexp {^\s*bus\s*\(\s*(\w+)\s*\)} $line -> name]} {
        set bus $name
    } elseif {[regexp {^\s*pin\s*\(\s*(\w+)\s*\)} $line]} {
        set bus ""
    }
    if {$bus in {addr0 wmask0} && [regexp {^\s*max_transition\s*:} $line]} {
        lappend dropped $bus
        continue
    }
    lappend lines $line
}
if {[lsort $dropped] ne {addr0 wmask0}} {
    puts stderr "sram_views: expected one max_transition each on addr0 and wmask0, found {$dropped}"
    exit 1
}
write_file $out_dir/[file tail $lib_in] [join $lines "\n"]
puts "sram_views: max_transition removed from $dropped in $out_dir/[file tail $lib_in]"
