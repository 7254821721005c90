# Kowloon-SKB sign-off

include = ["signoff/kowloon_skb.limits.toml", "signoff/kowloon_skb.common.toml", "signoff/kowloon_skb.83mhz.toml"]
design = "design.json"

[files]
synth = "build/synth/kowloon_skb.v"
def = "build/flow/results/sky130hd/kowloon_skb/base/6_final.def"
gds = "build/flow/results/sky130hd/kowloon_skb/base/6_final.gds"
