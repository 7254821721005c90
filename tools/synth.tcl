# Kowloon-SKB synthesis

# arguments: output folder, FIFO depth, threads
lassign $argv out_dir fifo_depth threads
if {$out_dir eq "" || $fifo_depth eq ""} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR FIFO_DEPTH ?THREADS?"
}
if {$threads eq ""} {
    set threads 4
}
file mkdir $out_dir
puts "synth: FIFO_DEPTH $fifo_depth, $threads threads, results in $out_dir"
set_thread_count $threads

# libraries, slow corner first so that it sets the units
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set excluded {
    sky130_fd_sc_hd__probe_p_8
    sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
}
read_liberty -dont_use $excluded $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# wire estimate from the technology
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# Keep every register of the RTL under its own name and polarity, so that the
# equivalence check and the sign-off RTL comparison pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer no clock gates
# The RTL gates every enable group through skb_icg. An inferred gate would
# tie its test enable low and stop scan shift behind it.

# sources
set files {}
set list [open rtl/files.f]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    lappend files $line
}
close $list
puts "synth: [llength $files] source files"
read_rtl -top kowloon_skb -parameter FIFO_DEPTH=$fifo_depth {*}$files

# functional constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# build
set start [clock seconds]
synthesize -effort high -stages $out_dir/stages
set seconds [expr {[clock seconds] - $start}]
puts "synth: built in $seconds s"

# netlist and hints for the equivalence check
write_netlist $out_dir/kowloon_skb.v
write_hints $out_dir/hints
write_register_record -flat $out_dir/registers.tsv

# reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Count cells by kind for the size check and the floorplan.
set total 0
set buffers 0
set inverters 0
set macros 0
set ties 0
set gates 0
foreach cell [get_cells *] {
    incr total
    set kind [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[get_property $cell is_inverter]} {
        incr inverters
    } elseif {[string match *__conb_* $kind]} {
        incr ties
    } elseif {[string match *dlclkp* $kind]} {
        incr gates
    }
}
set flops [expr {[llength [all_registers -edge_triggered -cells]] - $macros}]
set logic [expr {$total - $buffers - $ties - $macros}]

set summary [open $out_dir/summary.txt w]
puts $summary "fifo_depth $fifo_depth"
puts $summary "cells $total"
puts $summary "logic_cells $logic"
puts $summary "buffers $buffers"
puts $summary "inverters $inverters"
puts $summary "ties $ties"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary "macros $macros"
puts $summary "seconds $seconds"
close $summary
puts "synth: $total cells, $logic without buffers and ties, $flops flops, $gates clock gates, $macros macros"
