# Hand-off views of one corner

foreach variable {HANDOFF_DB HANDOFF_SDC HANDOFF_CORNER HANDOFF_LIBS HANDOFF_RULES HANDOFF_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "handoff: $variable is not set"
    }
}
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# Read only this corner's libraries, so that no view mixes corners
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Extract with the corner's rules, write the parasitics and time with them
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $out/kowloon_skb_$corner.spef
read_spef $out/kowloon_skb_$corner.spef
puts "handoff: $out/kowloon_skb_$corner.spef"

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
# The model holds the tree's own delay. The source latency stays the top's.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name kowloon_skb_$corner -cell_name kowloon_skb $out/kowloon_skb_$corner.lib
puts "handoff: $out/kowloon_skb_$corner.lib"

# Abstract and netlist, once
if {[info exists ::env(HANDOFF_ABSTRACT)] && $::env(HANDOFF_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $out/kowloon_skb.lef
    write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_ef_sc_hd__decap_*} \
        $out/kowloon_skb.v
    puts "handoff: $out/kowloon_skb.lef and kowloon_skb.v"
}
