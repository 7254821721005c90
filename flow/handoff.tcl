# Hand-off views of one corner and mode

foreach variable {HANDOFF_DB HANDOFF_SDC HANDOFF_CORNER HANDOFF_MODE HANDOFF_LIBS HANDOFF_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "handoff: $variable is not set"
    }
}
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set spef $out/kowloon_skb_$corner.spef

# Read only this corner's libraries, so that no view mixes corners
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Extract with the corner's rules once, and time every mode with that SPEF
if {[info exists ::env(HANDOFF_RULES)] && $::env(HANDOFF_RULES) ne ""} {
    extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
    write_spef $spef
    puts "handoff: $spef"
} elseif {![file exists $spef]} {
    error "handoff: $spef is not written yet"
}
read_spef $spef

# Time the mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
# The model holds the tree's own delay. The source latency stays the top's.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the mode's timing model
# The functional views keep the names of the earlier releases.
set view kowloon_skb_$corner
if {$mode ne "func"} {
    append view _$mode
}
write_timing_model -library_name $view -cell_name kowloon_skb $out/$view.lib
puts "handoff: $out/$view.lib"

# Abstract and netlist, once
if {[info exists ::env(HANDOFF_ABSTRACT)] && $::env(HANDOFF_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $out/kowloon_skb.lef
    write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_ef_sc_hd__decap_*} \
        $out/kowloon_skb.v
    puts "handoff: $out/kowloon_skb.lef and kowloon_skb.v"

    # Report the rows of the pass-through pins
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set bottom [[$block getDieArea] yMin]
    set heights {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^pass_(in|out)_(valid|data\[\d+\])$} [$bterm getName] -> side bit]} {
            dict set heights $side $bit [expr {([[$bterm getBBox] yCenter] - $bottom) / $micron}]
        }
    }
    set rows [lsort -real [dict values [dict get $heights in]]]
    set gaps [lsort -real [lmap low [lrange $rows 0 end-1] high [lrange $rows 1 end] {expr {$high - $low}}]]
    set offset 0.0
    dict for {bit height} [dict get $heights in] {
        set offset [expr {max($offset, abs([dict get $heights out $bit] - $height))}]
    }
    puts [format "handoff: %d pass_in pins at %.2f to %.2f um, %.2f to %.2f um apart; pass_out within %.2f um of its pass_in" \
        [llength $rows] [lindex $rows 0] [lindex $rows end] [lindex $gaps 0] [lindex $gaps end] $offset]
}
