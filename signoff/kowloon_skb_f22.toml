# Kowloon-SKB sign-off of f22-release, the 100 MHz grade of release 2.3

include = ["signoff/kowloon_skb_f100.limits.toml", "signoff/kowloon_skb.common.toml"]
name = "kowloon_skb_f22"
design = "build/f22/design.json"

[files]
synth = "build/f22/synth/kowloon_skb.v"
def = "build/flow/results/sky130hd/kowloon_skb/f22/6_final.def"
gds = "build/flow/results/sky130hd/kowloon_skb/f22/6_final.gds"

# modes, with the core clock at 10.0 ns
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The scan chains are idle in functional mode and held to half a core cycle.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The revision drops into a top built for release 1.4: same die, pins and pin
# order as e14-release, which the 83.3 MHz flow rebuilds.
[frozen]
start = "build/flow/results/sky130hd/kowloon_skb/e14/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Release 2.0 targets: standard-cell power on the workload at 100 MHz, cell
# area and setup slack at the slow corner
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 60.0

[[goal]]
figure = "cell_area_um2"
max = 470000

[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.30
