# Repair after detailed routing

# Repair against the routed wires and route the changes
# A few long nets came out over the slew limit on their routed wires where
# the estimate of global routing had met it. Slew and load are repaired to
# 90% of their limits, because the final extraction reads a little higher
# than this one.
repair_routed_timing -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" \
    -design_args "-slew_margin 10 -cap_margin 10"
