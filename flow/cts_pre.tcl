# Clock tree preparation

source [file join [file dirname [info script]] padding.tcl]

# Take the SRAM clock pins off the clock nets
# The tree builder would give the macros a tree of their own, clocked well
# before their registers. They go back onto the register tree after it.
set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    set clock_pin [$inst findITerm clk0]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        error "cts_pre: [$inst getName] has no clock"
    }
    dict set ::sram_clock_nets [$inst getName] [$net getName]
    $clock_pin disconnect
    puts "cts_pre: [$inst getName] clk0 taken off [$net getName]"
}
