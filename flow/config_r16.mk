# Kowloon-SKB layout configuration of r16-release, the 83.3 MHz grade of
# release 2.3
# It runs release 1.3's flow at 12.0 ns with the revision ties, the spare
# clusters after the tree and the pins of e14-release, and the floorplan
# structures of the release 2.1 trial r15-zones.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# The flow's tie repair runs after this hook.
export FOOTPRINT_TCL = $(FLOW_DIR)/revision_ties.tcl

# clock tree
# The spare clusters are added once the tree is built.
export POST_CTS_TCL = $(FLOW_DIR)/cts_spares.tcl

# pins
# The scan ports take the places that they have in release 1.4's layout,
# which the project's makefile names.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scan_pins_fixed.tcl
export PIN_REFERENCE_DEF ?= $(PROJECT_DIR)/build/flow/results/sky130hd/kowloon_skb/e14/6_final.def

# floorplan structures
# Row C of ring 1 faces north and the turning gcells at the corners of ring
# 1's west edge are kept free. The trial r15-zones left the fewest tracks
# over of all the structures tried on the 83.3 MHz grade.
export PLAN_ROW_C_NORTH = 1
export PLAN_STRUCTURES = corner_zones
export PLAN_CORNER_GCELLS = 3 3 5

# pass-through repeaters
# Row C of ring 1 facing north splits the rows of the bus channel at some
# pass-through heights, so each repeater takes the piece of its row nearest
# its point. Without this, three repeaters of bits 239 and 242 stood at the
# west piece's end, and one inverter drove 1.6 mm of the bus.
export PASS_NEAREST_PIECE = 1

# crowded leaves
# The builder filled one leaf of gclk2 with the 34 write-side control
# registers of domain 2's FIFO, 154 ps at tt once routed against the
# 150 ps limit, while every leaf of 25 registers or fewer met it. Leaves of
# more than 28 registers are split in two.
export CTS_LEAF_MAX_SINKS = 28

# area recovery after the tree
# The routed area lies near the 450,000 um2 goal, so the slack that the
# tree's repair leaves is traded for area. Every path keeps 1.0 ns of it,
# which leaves room for the 0.4 ns that routing has taken. On r16 it gave
# back 0.1% of the area after the tree.
export CTS_RECOVER_PERCENT = 100
export CTS_RECOVER_SETUP_MARGIN = 1.0
