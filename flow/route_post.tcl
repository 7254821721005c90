# Repair after detailed routing

# Repair against the routed wires and route the changes
# A few long nets came out over the slew limit on their routed wires where
# the estimate of global routing had met it, and sign-off read 0.754 ns on
# a net that this extraction put at 0.705 ns. The session therefore repairs
# against a slew limit of 0.65 ns in place of 0.75 ns, and slew and load to
# 90% of their limits.
set_max_transition 0.65 [current_design]
repair_routed_timing -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" \
    -design_args "-slew_margin 10 -cap_margin 10"
