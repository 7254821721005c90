# Kowloon-SKB sign-off of r16-release, the 83.3 MHz grade of release 2.3

include = ["signoff/kowloon_skb.limits.toml", "signoff/kowloon_skb.common.toml", "signoff/kowloon_skb.83mhz.toml"]
name = "kowloon_skb-r16"
design = "build/r16/design.json"

[files]
synth = "build/r16/synth/kowloon_skb.v"
def = "build/flow/results/sky130hd/kowloon_skb/r16/6_final.def"
gds = "build/flow/results/sky130hd/kowloon_skb/r16/6_final.gds"

# The revision drops into a top built for release 1.4: same die, pins and
# pin order as e14-release, which the 83.3 MHz flow rebuilds.
[frozen]
start = "build/flow/results/sky130hd/kowloon_skb/e14/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
