# Repair after detailed routing

# Repair against the routed wires and route the changes
# A few long nets came out over the slew limit on their routed wires where
# the estimate of global routing had met it. Slew and load are repaired to
# 90% of their limits, because the final extraction reads a little higher
# than this one.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -extract_args "-ext_model_file $rules" \
    -design_args "-slew_margin 10 -cap_margin 10"

# Repair shift mode hold on the routed wires
# The repair after global routing left port paths into the core domain up
# to 0.06 ns short of its margin once routed, and sign-off read one of them
# 0.1 ns lower still, so hold is repaired again in the shift constraints.
# set_mode drops the functional constraints of this session only, and the
# later stages read their own.
set_mode shift
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
repair_routed_timing -extract_args "-ext_model_file $rules" \
    -hold_margin $::env(SHIFT_HOLD_MARGIN) -skip_design
report_worst_slack -min
