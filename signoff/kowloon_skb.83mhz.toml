# Kowloon-SKB sign-off settings of the 83.3 MHz grade

# modes, with the core clock at 12.0 ns
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The scan chains are idle in functional mode and held to half a core cycle.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Release 1.1 targets: standard-cell power on the workload, cell area and
# setup slack at the slow corner
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 50.0

[[goal]]
figure = "cell_area_um2"
max = 450000

[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.60
