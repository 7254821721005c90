# Routed repair

# Repair slew, load, setup and hold against wires extracted from the routes,
# then route the changed nets. The place-and-route tool does both in one
# command of its own.
proc routed_repair {rules slew_margin cap_margin setup_margin hold_margin} {
    repair_routed_timing -extract_args "-ext_model_file $rules -exact" -setup_margin $setup_margin \
        -hold_margin $hold_margin \
        -design_args "-slew_margin $slew_margin -cap_margin $cap_margin"
}
