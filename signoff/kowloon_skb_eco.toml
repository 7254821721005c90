# Kowloon-SKB sign-off of the release 1.4 ECO

include = ["signoff/kowloon_skb.limits.toml", "signoff/kowloon_skb.common.toml", "signoff/kowloon_skb.83mhz.toml"]
name = "kowloon_skb-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/kowloon_skb.v"
def = "build/flow/results/sky130hd/kowloon_skb/e14/6_final.def"
gds = "build/flow/results/sky130hd/kowloon_skb/e14/6_final.gds"

# The ECO starts from the routed layout of release 1.3, which the base flow
# rebuilds.
[frozen]
start = "build/flow/results/sky130hd/kowloon_skb/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates of the old read path of ID[15:8], which the patch leaves without
# loads, and the spare flops, which count as clock sinks although their
# clock pins are tied.
except = [
    "spare_*_sdfrtp",
    "_12061_", "_13493_", "_13560_", "_13562_", "_13564_", "_13565_", "_13566_", "_13568_",
    "_13569_", "_13570_", "_13571_", "_13572_", "_13574_", "_13576_", "_13577_", "_13578_",
    "_13580_", "_13581_", "_13582_", "_13583_", "_13584_", "_13585_", "_13586_", "_13587_",
    "_13589_", "_13590_", "_13591_", "_13592_", "_13593_", "_13594_", "_13595_", "_13596_",
    "_13597_", "_13598_", "_13599_", "_13600_", "rebuffer10950", "rebuffer10951", "rebuffer10996",
    "rebuffer10997", "rebuffer11065", "rebuffer11066", "rebuffer12609", "rebuffer12610",
    "rebuffer7950", "rebuffer7952", "rebuffer7953", "rebuffer8149", "rebuffer8150", "rebuffer8151",
    "rebuffer8153", "rebuffer8154", "rebuffer8155", "rebuffer8156", "rebuffer8157", "rebuffer8158",
    "rebuffer8317", "rebuffer8318", "rebuffer8319", "rebuffer8320", "rebuffer8321", "rebuffer8398",
    "rebuffer8400", "rebuffer8401"
]
reason = "the ECO removes the 64 gates of the ID[15:8] read path that the patched cone replaces, and adds one spare sdfrtp flop per cluster, whose clock pin is tied low through the cluster's tie cell, so that it is no clock sink"
